#!/usr/bin/env python3
"""Clock gate hold checker generator."""

import argparse
import json
import os
import re
import sys

# Unit clock gates under check, by instance path from the top, with the name of their register macros
GATES = [
    ("BIST", "u_mbist.u_gate"),
    ("BIST_STAGE", "u_bist_stage_gate"),
    ("SCHED_JOB", "u_sched.u_job_gate"),
    ("SCHED_EVAL", "u_sched.u_eval_gate"),
    ("XBAR_SELECT", "u_xbar.u_select_gate"),
    ("VSTORE_REQUEST", "u_vstore.u_request_gate"),
    ("LOAD_CONTROL", "u_load.u_control_gate"),
]

# Nets that the reference takes as they were before the data isolation: gate, unit, net and its value there.
# Every register loaded in a block that reads the net is compared along with that gate's registers.
FORCED = []

TOP = "wre_top"
DUT = "wre_top_tb.dut"
GATE_MODULE = "wre_clock_gate"
GATE_CLOCK = "clock"
GATE_ENABLE = "enable"
GATE_OUTPUT = "gated_clock"
OUTPUT = "tb/wre_gate_hold_checks.sv"
COMMAND = "python3 scripts/gate_hold_checks.py --output " + OUTPUT


class RtlError(Exception):
    """An RTL construct that the generator cannot follow."""


def fail(message):
    print(f"gate_hold_checks: FAIL, {message}")
    sys.exit(1)


# Tokens
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d[\d_]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|'[01xXzZ]\b
      |\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<directive>`\w+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<operator><<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|\+:|-:|::|\+\+|--|\+=|-=|\*\*|.)
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class Token:
    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line

    def __repr__(self):
        return self.text


def tokenize(text, path):
    # Keep the line count of each comment, so that messages give true line numbers
    text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            line += match.group(0).count("\n")
            continue
        if kind == "directive":
            raise RtlError(f"{path}:{line}: compiler directive {match.group(0)} is not followed")
        tokens.append(Token(kind, match.group(0), line))
    return tokens


# Constant expressions
def number_value(text):
    text = text.replace("_", "").replace(" ", "")
    if "'" not in text:
        return int(text)
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    if len(rest) < 2:
        raise RtlError(f"fill literal {text} has no width here")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:]
    if re.search(r"[xXzZ?]", digits):
        raise RtlError(f"literal {text} has unknown bits")
    return int(digits, base)


def clog2(value):
    return max(0, (int(value) - 1).bit_length())


def evaluate(tokens, env):
    """Return the integer value of a constant expression."""
    parts = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        text = token.text
        if token.kind == "number":
            parts.append(str(number_value(text)))
        elif token.kind == "name" and text == "$clog2":
            parts.append("clog2")
        elif token.kind == "name" and index + 2 < len(tokens) and tokens[index + 1].text == "::":
            # Package scope: the packages' names are merged into one table
            index += 2
            continue
        elif token.kind == "name":
            if env.get(text) is None:
                raise RtlError(f"line {token.line}: {text} has no constant value")
            parts.append(str(env[text]))
        elif text in ("&&", "||"):
            parts.append(" and " if text == "&&" else " or ")
        elif text == "/":
            parts.append("//")
        elif text in ("+", "-", "*", "%", "(", ")", "<", ">", "<=", ">=", "==", "!=", "<<", ">>", ",", "**"):
            parts.append(text)
        else:
            raise RtlError(f"line {token.line}: cannot evaluate '{text}' in a constant expression")
        index += 1
    try:
        value = eval("".join(parts), {"__builtins__": {}}, {"clog2": clog2})
    except Exception as error:
        raise RtlError(f"cannot evaluate {' '.join(t.text for t in tokens)}: {error}") from None
    return int(value)


# Source parsing
def matching(tokens, index, opening, closing):
    """Return the index of the token that closes the group opened at tokens[index]."""
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position].text == opening:
            depth += 1
        elif tokens[position].text == closing:
            depth -= 1
            if depth == 0:
                return position
    raise RtlError(f"line {tokens[index].line}: '{opening}' is never closed")


def skip_to(tokens, index, text):
    """Return the index of the next token `text` outside parentheses, brackets and braces."""
    depth = 0
    for position in range(index, len(tokens)):
        current = tokens[position].text
        if current in "([{":
            depth += 1
        elif current in ")]}":
            depth -= 1
        elif current == text and depth == 0:
            return position
    raise RtlError(f"line {tokens[index].line}: no '{text}' follows")


def split_top(tokens, separator):
    """Split a token list at separators outside parentheses, brackets and braces."""
    groups = [[]]
    depth = 0
    for token in tokens:
        if token.text in "([{":
            depth += 1
        elif token.text in ")]}":
            depth -= 1
        if token.text == separator and depth == 0:
            groups.append([])
        else:
            groups[-1].append(token)
    return groups


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.parameters = []
        self.items = []


def parse_port_list(tokens, start, end, module):
    for group in split_top(tokens[start + 1:end], ","):
        names = [token.text for token in group if token.kind == "name"]
        if names:
            module.ports.append(names[-1])


def parse_parameter_list(tokens, start, end, module):
    for group in split_top(tokens[start + 1:end], ","):
        equals = [i for i, token in enumerate(group) if token.text == "="]
        if not equals:
            raise RtlError(f"{module.path}:{group[0].line}: parameter without a default")
        module.parameters.append((group[equals[0] - 1].text, group[equals[0] + 1:]))


def parse_block_body(tokens, index, path):
    """Parse `begin [: label] items end`; return (label, items, index after end)."""
    if tokens[index].text != "begin":
        raise RtlError(f"{path}:{tokens[index].line}: a generate body without begin and end is not followed")
    index += 1
    label = None
    if tokens[index].text == ":":
        label = tokens[index + 1].text
        index += 2
    items, index = parse_items(tokens, index, path)
    index += 1
    if index < len(tokens) and tokens[index].text == ":":
        index += 2
    return label, items, index


def parse_statement_end(tokens, index, path):
    """Return the index after one procedural statement."""
    text = tokens[index].text
    if text == "begin":
        depth = 0
        for position in range(index, len(tokens)):
            if tokens[position].text == "begin":
                depth += 1
            elif tokens[position].text == "end":
                depth -= 1
                if depth == 0:
                    return position + 1
        raise RtlError(f"{path}:{tokens[index].line}: begin is never ended")
    if text in ("if", "for", "case", "casez", "unique", "priority"):
        raise RtlError(f"{path}:{tokens[index].line}: a process body without begin and end is not followed")
    return skip_to(tokens, index, ";") + 1


def parse_items(tokens, index, path):
    """Parse module items up to `end` or `endmodule`; return (items, index of that token)."""
    items = []
    while index < len(tokens):
        token = tokens[index]
        text = token.text
        if text in ("end", "endmodule"):
            return items, index

        if text in ("always_ff", "always", "always_comb", "always_latch", "initial", "final"):
            index += 1
            sensitivity = []
            if tokens[index].text == "@":
                close = matching(tokens, index + 1, "(", ")")
                sensitivity = tokens[index + 2:close]
                index = close + 1
            end = parse_statement_end(tokens, index, path)
            items.append(("process", text, sensitivity, tokens[index:end], token.line))
            index = end

        elif text == "assign":
            end = skip_to(tokens, index, ";")
            statement = tokens[index + 1:end]
            equals = skip_to(statement, 0, "=")
            items.append(("assign", statement[:equals], statement[equals + 1:], token.line))
            index = end + 1

        elif text in ("localparam", "parameter"):
            end = skip_to(tokens, index, ";")
            statement = tokens[index + 1:end]
            equals = skip_to(statement, 0, "=")
            items.append(("parameter", statement[equals - 1].text, statement[equals + 1:], token.line))
            index = end + 1

        elif text in ("function", "task"):
            closing = "end" + text
            while tokens[index].text != closing:
                index += 1
            index += 1
            if index < len(tokens) and tokens[index].text == ":":
                index += 2

        elif text in ("typedef", "genvar", "import"):
            index = skip_to(tokens, index, ";") + 1

        elif text == "for":
            close = matching(tokens, index + 1, "(", ")")
            header = split_top(tokens[index + 2:close], ";")
            if len(header) != 3:
                raise RtlError(f"{path}:{token.line}: generate loop header not understood")
            initial, condition, step = header
            if initial and initial[0].text == "genvar":
                initial = initial[1:]
            if len(initial) < 3 or initial[1].text != "=":
                raise RtlError(f"{path}:{token.line}: generate loop start not understood")
            label, body, index = parse_block_body(tokens, close + 1, path)
            if label is None:
                raise RtlError(f"{path}:{token.line}: unnamed generate loop")
            items.append(("for", initial[0].text, initial[2:], condition, step, label, body, token.line))

        elif text == "if":
            close = matching(tokens, index + 1, "(", ")")
            condition = tokens[index + 2:close]
            label, body, index = parse_block_body(tokens, close + 1, path)
            other = []
            other_label = None
            if index < len(tokens) and tokens[index].text == "else":
                if tokens[index + 1].text == "if":
                    other, index = parse_items_one(tokens, index + 1, path)
                else:
                    other_label, other, index = parse_block_body(tokens, index + 1, path)
            items.append(("if", condition, label, body, other_label, other, token.line))

        elif text == "begin":
            label, body, index = parse_block_body(tokens, index, path)
            items.append(("if", [Token("number", "1", token.line)], label, body, None, [], token.line))

        elif token.kind == "name" and (tokens[index + 1].text == "#" or
                                       (tokens[index + 1].kind == "name" and tokens[index + 2].text == "(")):
            items.append(parse_instance(tokens, index, path))
            index = skip_to(tokens, index, ";") + 1

        elif token.kind == "name":
            end = skip_to(tokens, index, ";")
            names = declared_names(tokens[index:end + 1])
            if not names:
                raise RtlError(f"{path}:{token.line}: declaration not understood")
            items.append(("declare", names, token.line))
            index = end + 1

        elif text == ";":
            index += 1

        else:
            raise RtlError(f"{path}:{token.line}: module item '{text}' not understood")
    raise RtlError(f"{path}: module is never ended")


def parse_items_one(tokens, index, path):
    """Parse the `if` of an `else if` chain as a list of one item; return (items, index after it)."""
    close = matching(tokens, index + 1, "(", ")")
    condition = tokens[index + 2:close]
    label, body, after = parse_block_body(tokens, close + 1, path)
    other = []
    other_label = None
    if after < len(tokens) and tokens[after].text == "else":
        if tokens[after + 1].text == "if":
            other, after = parse_items_one(tokens, after + 1, path)
        else:
            other_label, other, after = parse_block_body(tokens, after + 1, path)
    return [("if", condition, label, body, other_label, other, tokens[index].line)], after


def declared_names(statement):
    """Return the names that a declaration statement, ending with its semicolon, declares."""
    names = []
    depth = 0
    initializer = False
    for position, token in enumerate(statement[:-1]):
        following = statement[position + 1].text
        if token.text in "([{":
            depth += 1
        elif token.text in ")]}":
            depth -= 1
        elif depth == 0 and token.text == "=":
            initializer = True
        elif depth == 0 and token.text == ",":
            initializer = False
        elif depth == 0 and not initializer and token.kind == "name" and position > 0 and \
                following in (",", ";", "=", "["):
            names.append(token.text)
    return names


def parse_instance(tokens, index, path):
    module = tokens[index].text
    line = tokens[index].line
    index += 1
    overrides = {}
    if tokens[index].text == "#":
        close = matching(tokens, index + 1, "(", ")")
        for group in split_top(tokens[index + 2:close], ","):
            if len(group) < 4 or group[0].text != "." or group[2].text != "(":
                raise RtlError(f"{path}:{line}: parameter override of {module} not understood")
            overrides[group[1].text] = group[3:-1]
        index = close + 1
    name = tokens[index].text
    close = matching(tokens, index + 1, "(", ")")
    connections = {}
    for group in split_top(tokens[index + 2:close], ","):
        if not group:
            continue
        if group[0].text != "." or len(group) < 2:
            connections = None
            break
        if group[1].text == "*":
            connections = None
            break
        if len(group) == 2:
            connections[group[1].text] = [group[1]]
        else:
            connections[group[1].text] = group[3:-1]
    return ("instance", module, name, overrides, connections, line)


def parse_file(path, modules, packages):
    text = open(path).read()
    tokens = tokenize(text, path)
    index = 0
    while index < len(tokens):
        text = tokens[index].text
        if text == "package":
            name = tokens[index + 1].text
            end = index
            while tokens[end].text != "endpackage":
                end += 1
            items, _ = parse_items(tokens[index + 3:end] + [Token("name", "endmodule", 0)], 0, path)
            packages[name] = items
            index = end + 1
        elif text == "module":
            module = Module(tokens[index + 1].text, path)
            index += 2
            while tokens[index].text == "import":
                module.items.append(("import", tokens[index + 1].text, tokens[index].line))
                index = skip_to(tokens, index, ";") + 1
            if tokens[index].text == "#":
                close = matching(tokens, index + 1, "(", ")")
                parse_parameter_list(tokens, index + 1, close, module)
                index = close + 1
            if tokens[index].text == "(":
                close = matching(tokens, index, "(", ")")
                parse_port_list(tokens, index, close, module)
                index = close + 1
            index = skip_to(tokens, index, ";") + 1
            items, index = parse_items(tokens, index, path)
            module.items.extend(items)
            modules[module.name] = module
            index += 1
            if index < len(tokens) and tokens[index].text == ":":
                index += 2
        else:
            raise RtlError(f"{path}:{tokens[index].line}: '{text}' outside a module or package")


# Elaboration of one module instance
def expression_text(tokens, env):
    """Return an expression as text, with genvars and constant indices replaced by their values."""
    parts = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token.text == "[":
            close = matching(tokens, index, "[", "]")
            inner = tokens[index + 1:close]
            try:
                parts.append(f"[{evaluate(inner, env)}]")
            except RtlError:
                parts.append("[" + expression_text(inner, env) + "]")
            index = close + 1
            continue
        if token.kind == "name" and token.text in env.get("__genvars__", ()):
            parts.append(str(env[token.text]))
        else:
            parts.append(token.text)
        index += 1
    return "".join(parts)


NET = re.compile(r"^([A-Za-z_]\w*)(?:\[(\d+)\])?$")


def relation(reference, net):
    """Compare a net reference with a traced net: 'same', 'other' or 'unclear'."""
    base = net.split("[")[0]
    if not re.search(r"\b" + re.escape(base) + r"\b", reference):
        return "other"
    match = NET.match(reference)
    if not match:
        return "unclear"
    if match.group(0) == net:
        return "same"
    if match.group(1) != base:
        return "other"
    if match.group(2) is not None and "[" in net:
        return "other"
    return "unclear"


STATEMENT_KEYWORDS = ("begin", "end", "endcase", "else")
HEADER_KEYWORDS = ("if", "for", "while", "repeat", "case", "casez", "casex")


def assigned_registers(body, path, line):
    """Return the names loaded by nonblocking assignments in a process body, in order."""
    names = []
    index = 0
    while index < len(body):
        text = body[index].text
        if text in ("unique", "priority"):
            index += 1
            continue
        if text in STATEMENT_KEYWORDS:
            index += 1
            if text == "begin" and index < len(body) and body[index].text == ":":
                index += 2
            continue
        if text in HEADER_KEYWORDS:
            index = matching(body, index + 1, "(", ")") + 1
            continue

        # Find what ends the statement: a case label, an assignment or the semicolon
        depth = 0
        position = index
        while position < len(body):
            current = body[position].text
            if current in "([{":
                depth += 1
            elif current in ")]}":
                depth -= 1
            elif depth == 0 and current in (":", "<=", "=", ";"):
                break
            position += 1
        if position == len(body):
            raise RtlError(f"{path}:{line}: process statement not understood")
        current = body[position].text
        if current == ":":
            index = position + 1
            continue
        if current == "=":
            raise RtlError(f"{path}:{body[index].line}: blocking assignment in a clocked process")
        if current == "<=":
            target = body[index:position]
            for element in split_top(target[1:-1], ",") if target[0].text == "{" else [target]:
                if not element or element[0].kind != "name" or \
                        (len(element) > 1 and element[1].text not in ("[", ".")):
                    raise RtlError(f"{path}:{body[index].line}: assignment target not understood")
                if element[0].text not in names:
                    names.append(element[0].text)
        index = skip_to(body, position, ";") + 1
    return names


class Elaboration:
    """The registers, gates and instances of one module instance, with generate blocks expanded."""

    def __init__(self, module, packages, parameters):
        self.module = module
        self.packages = packages
        self.processes = []
        self.instances = []
        self.assigns = []

        # Package constants, then the module's parameters
        env = {"__genvars__": ()}
        for item in module.items:
            if item[0] == "import":
                self.import_package(item[1], env, item[2])
        for name, default in module.parameters:
            env[name] = parameters[name] if name in parameters else evaluate(default, env)

        self.walk(module.items, env, "", [(set(module.ports), "")])

    def import_package(self, name, env, line):
        if name not in self.packages:
            raise RtlError(f"{self.module.path}:{line}: package {name} has no source among the RTL files")
        for item in self.packages[name]:
            if item[0] == "parameter":
                try:
                    env[item[1]] = evaluate(item[2], env)
                except RtlError:
                    env[item[1]] = None

    def walk(self, items, env, prefix, scopes):
        """Add the items of one block, whose own declarations join the scopes."""
        names = set()
        for item in items:
            if item[0] == "declare":
                names.update(item[1])
        scopes = scopes + [(names, prefix)]

        for item in items:
            kind = item[0]
            if kind == "parameter":
                try:
                    env[item[1]] = evaluate(item[2], env)
                except RtlError:
                    env[item[1]] = None
            elif kind == "assign":
                self.assigns.append((expression_text(item[1], env), expression_text(item[2], env), item[3]))
            elif kind == "process":
                self.add_process(item, env, prefix, scopes)
            elif kind == "instance":
                self.add_instance(item, env, prefix)
            elif kind == "for":
                self.walk_loop(item, env, prefix, scopes)
            elif kind == "if":
                _, condition, label, body, other_label, other, line = item
                if evaluate(condition, env):
                    chosen, chosen_label = body, label
                else:
                    chosen, chosen_label = other, other_label
                if chosen and chosen is other and other_label is None and chosen[0][0] == "if":
                    self.walk(chosen, env, prefix, scopes)
                elif chosen and chosen_label is None:
                    raise RtlError(f"{self.module.path}:{line}: unnamed generate block")
                elif chosen:
                    self.walk(chosen, dict(env), f"{prefix}{chosen_label}.", scopes)

    def walk_loop(self, item, env, prefix, scopes):
        _, variable, start, condition, step, label, body, line = item
        value = evaluate(start, env)
        for _ in range(100000):
            local = dict(env, **{variable: value, "__genvars__": env["__genvars__"] + (variable,)})
            if not evaluate(condition, local):
                return
            self.walk(body, local, f"{prefix}{label}[{value}].", scopes)
            value = self.step(step, local, variable, line)
        raise RtlError(f"{self.module.path}:{line}: generate loop does not end")

    def step(self, step, env, variable, line):
        texts = [token.text for token in step]
        if texts in ([variable, "++"], ["++", variable]):
            return env[variable] + 1
        if texts in ([variable, "--"], ["--", variable]):
            return env[variable] - 1
        if len(texts) > 2 and texts[0] == variable and texts[1] == "=":
            return evaluate(step[2:], env)
        if len(texts) > 2 and texts[0] == variable and texts[1] in ("+=", "-="):
            change = evaluate(step[2:], env)
            return env[variable] + (change if texts[1] == "+=" else -change)
        raise RtlError(f"{self.module.path}:{line}: generate loop step not understood")

    def add_process(self, item, env, prefix, scopes):
        _, kind, sensitivity, body, line = item
        edges = []
        for group in split_top(sensitivity, "or"):
            for event in split_top(group, ","):
                if event and event[0].text in ("posedge", "negedge"):
                    edges.append((event[0].text, expression_text(event[1:], env)))
                elif event:
                    edges.append(("level", expression_text(event, env)))
        registers = []
        if kind in ("always_ff", "always") and any(edge != "level" for edge, _ in edges):
            for name in assigned_registers(body, self.module.path, line):
                registers.append(self.resolve(name, scopes, line))
        reads = {token.text for token in body if token.kind == "name"}
        self.processes.append({"kind": kind, "edges": edges, "registers": registers, "reads": reads, "line": line})

    def resolve(self, name, scopes, line):
        """Return a register's path in the module, from the block that declares it."""
        for names, prefix in reversed(scopes):
            if name in names:
                return prefix + name
        raise RtlError(f"{self.module.path}:{line}: register {name} is not declared")

    def add_instance(self, item, env, prefix):
        _, module, name, overrides, connections, line = item
        path = prefix + name
        if connections is None:
            raise RtlError(f"{self.module.path}:{line}: {path} is connected by position or by .*")
        self.instances.append({
            "module": module,
            "path": path,
            "ports": {port: expression_text(tokens, env) for port, tokens in connections.items()},
            "overrides": overrides,
            "env": env,
            "line": line,
        })


class Design:
    def __init__(self, files):
        self.modules = {}
        self.packages = {}
        for path in files:
            parse_file(path, self.modules, self.packages)
        self.cache = {}

    def elaborate(self, name, overrides=None, parent_env=None):
        if name not in self.modules:
            raise RtlError(f"module {name} has no source among the RTL files")
        parameters = {key: evaluate(tokens, parent_env) for key, tokens in (overrides or {}).items()}
        key = (name, tuple(sorted(parameters.items())))
        if key not in self.cache:
            self.cache[key] = Elaboration(self.modules[name], self.packages, parameters)
        return self.cache[key]

    def elaborate_instance(self, entry):
        return self.elaborate(entry["module"], entry["overrides"], entry["env"])

    def find(self, path):
        """Return the instance at a path from the top, the elaboration that holds it and that one's path."""
        elaboration = self.elaborate(TOP)
        prefix = ""
        names = path.split(".")
        for depth, name in enumerate(names):
            entry = next((entry for entry in elaboration.instances if entry["path"] == name), None)
            if entry is None:
                raise RtlError(f"no instance {prefix}{name} in {elaboration.module.name} (or it sits in a "
                               "generate block)")
            if depth == len(names) - 1:
                return entry, elaboration, prefix
            elaboration = self.elaborate_instance(entry)
            prefix += name + "."
        raise RtlError(f"no instance {path}")


def trace(design, elaboration, prefix, net, where):
    """Return the registers on a clock net, and those behind gates that it feeds, in source order."""
    own = []
    below = []
    module = elaboration.module

    # Registers clocked by the net
    for process in elaboration.processes:
        for edge, reference in process["edges"]:
            state = relation(reference, net)
            if state == "same" and edge == "posedge" and process["kind"] in ("always_ff", "always"):
                own.extend(prefix + register for register in process["registers"] if prefix + register not in own)
            elif state != "other":
                raise RtlError(f"{module.path}:{process['line']}: clock {where} appears as '{edge} {reference}'")

    # Gates and units fed by the net
    units = []
    for entry in elaboration.instances:
        for port, reference in entry["ports"].items():
            state = relation(reference, net)
            if state == "other" or (state == "same" and entry["module"] == GATE_MODULE and port == GATE_OUTPUT):
                continue
            if state == "unclear":
                raise RtlError(f"{module.path}:{entry['line']}: clock {where} reaches {entry['path']}.{port} "
                               f"as '{reference}'")
            if entry["module"] == GATE_MODULE and port == GATE_CLOCK:
                gated = entry["ports"].get(GATE_OUTPUT)
                if not gated:
                    raise RtlError(f"{module.path}:{entry['line']}: {entry['path']} has no {GATE_OUTPUT}")
                mine, theirs = trace(design, elaboration, prefix, gated, prefix + gated)
                below.extend(mine + theirs)
            elif entry["module"] == GATE_MODULE:
                raise RtlError(f"{module.path}:{entry['line']}: clock {where} drives {entry['path']}.{port}")
            else:
                units.append((entry, port))
    for entry, port in units:
        child = design.elaborate_instance(entry)
        mine, theirs = trace(design, child, prefix + entry["path"] + ".", port, f"{prefix}{entry['path']}.{port}")
        own.extend(mine)
        below.extend(theirs)

    # Stop where the clock reaches logic other than clock pins
    base = net.split("[")[0]
    for target, source, line in elaboration.assigns:
        if relation(source, net) != "other":
            raise RtlError(f"{module.path}:{line}: clock {where} is assigned to {target}")
    for process in elaboration.processes:
        if base in process["reads"]:
            raise RtlError(f"{module.path}:{process['line']}: clock {where} is read as data")
    return own, below


def forced_registers(design, unit, net):
    """Return the registers loaded in processes that read a net of a unit."""
    entry, _, _ = design.find(unit)
    elaboration = design.elaborate_instance(entry)
    registers = []
    for process in elaboration.processes:
        if net in process["reads"]:
            registers.extend(f"{unit}.{register}" for register in process["registers"])
    if not registers:
        raise RtlError(f"no register of {unit} loads from {net}")
    return registers


def derive(design):
    """Return, for each gate: label, instance, enable, registers on its clock and registers below it."""
    gates = []
    for label, path in GATES:
        entry, elaboration, prefix = design.find(path)
        if entry["module"] != GATE_MODULE:
            raise RtlError(f"{path} is a {entry['module']}, not a {GATE_MODULE}")
        enable = entry["ports"].get(GATE_ENABLE, "")
        gated = entry["ports"].get(GATE_OUTPUT, "")
        if not NET.match(enable) or "[" in enable:
            raise RtlError(f"the enable of {path} is '{enable}', not a net that the reference can hold")

        # Follow the gated clock, then add the registers that read a forced net
        own, below = trace(design, elaboration, prefix, gated, prefix + gated)
        for forced_label, unit, net, _ in FORCED:
            if forced_label == label:
                below.extend(register for register in forced_registers(design, unit, net) if register not in below)
        if not own:
            raise RtlError(f"no register is clocked by {prefix}{gated}, the output of {path}")
        print(f"gate_hold_checks: {path} ({prefix}{gated}): {len(own)} registers on its clock, {len(below)} behind "
              "gates below it or loaded from a forced net")
        gates.append((label, path, prefix + enable, own, below))
    return gates


# Checker text
PORTS = """\
module wre_gate_hold_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         ld_valid,
  input logic [255:0] ld_data,
  input logic         ld_last,
  input logic         ld_ready,
  input logic         wf_valid,
  input logic [255:0] wf_data,
  input logic         wf_last,
  input logic         wf_ready,
  input logic         hclk,
  input logic         hresetn,
  input logic         ahb_hsel,
  input logic [11:0]  ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [2:0]   ahb_hsize,
  input logic [2:0]   ahb_hburst,
  input logic [3:0]   ahb_hprot,
  input logic         ahb_hmastlock,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hready,
  input logic         ahb_hreadyout,
  input logic         ahb_hresp,
  input logic [31:0]  ahb_hrdata,
  input logic         ahb_irq,
  input logic         scan_clk_g0,
  input logic         scan_clk_g1,
  input logic         scan_clk_g2,
  input logic         scan_clk_g3,
  input logic         scan_clk_g4,
  input logic         test_mode,
  input logic         scan_en,
  input logic [35:0]  scan_in,
  input logic [35:0]  scan_out
);
"""

REFERENCE = """\
  logic         reference_ld_ready;
  logic         reference_wf_valid;
  logic [255:0] reference_wf_data;
  logic         reference_wf_last;
  logic         reference_hreadyout;
  logic         reference_hresp;
  logic [31:0]  reference_hrdata;
  logic         reference_irq;
  logic [35:0]  reference_scan_out;

  // Reference copy on the same inputs
  // From the end of the first reset its new gates are held open, so its registers load as they did before the
  // gates were added. The isolated buffer input of the reference is the store's data as before.
  wre_top u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .ld_last       (ld_last),
    .ld_ready      (reference_ld_ready),
    .wf_valid      (reference_wf_valid),
    .wf_data       (reference_wf_data),
    .wf_last       (reference_wf_last),
    .wf_ready      (wf_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (reference_hreadyout),
    .ahb_hresp     (reference_hresp),
    .ahb_hrdata    (reference_hrdata),
    .ahb_irq       (reference_irq),
    .scan_clk_g0   (scan_clk_g0),
    .scan_clk_g1   (scan_clk_g1),
    .scan_clk_g2   (scan_clk_g2),
    .scan_clk_g3   (scan_clk_g3),
    .scan_clk_g4   (scan_clk_g4),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  string gate_name [GATES];
  int    gate_flops [GATES];
  logic  [GATES-1:0] enable;
  logic  [GATES-1:0] closed_at_edge;
  logic  [GATES-1:0] differs;
  longint closed_cycles [GATES];
  longint closed_checked [GATES];
  int    failures [GATES];
  int    output_failures = 0;
  longint root_cycles = 0;
  bit    root_edge = 1'b0;
  bit    checking = 1'b0;
  real   count_from_ns = 0.0;
  real   count_to_ns = 1.0e12;

  // Name the gates and count the flip-flops that each takes off the root clock
  // The closed shares are counted between +gate_hold_from_ns and +gate_hold_to_ns, by default over the whole run.
  initial begin
    void'($value$plusargs("gate_hold_from_ns=%f", count_from_ns));
    void'($value$plusargs("gate_hold_to_ns=%f", count_to_ns));
"""

SAMPLE = """\
  // Note which gates were closed at each edge of the root-gated clock
  always @(posedge DUT.core_clock_gated) begin
    root_edge = 1'b1;
    for (int gate = 0; gate < GATES; gate++) begin
      closed_at_edge[gate] = (enable[gate] === 1'b0) && (scan_en === 1'b0);
    end
    if (checking && $realtime >= count_from_ns && $realtime < count_to_ns) begin
      root_cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        if (closed_at_edge[gate]) begin
          closed_cycles[gate]++;
        end
      end
    end
  end

  // Compare each gate's registers with the reference after every edge
  // A register whose gate was closed at the edge must hold what the reference, clocked, computed: its D was its Q.
  always @(negedge DUT.core_clock) begin
    if (checking) begin
"""

VERDICT = """\
      for (int gate = 0; gate < GATES; gate++) begin
        if (root_edge && closed_at_edge[gate]) begin
          closed_checked[gate]++;
        end
        if (differs[gate]) begin
          failures[gate]++;
          if (failures[gate] <= REPORTS) begin
            $error("%0.3f ns: gate hold: FAIL, a register behind %s differs from the reference (gate %s at the edge)",
                   $realtime, gate_name[gate], closed_at_edge[gate] ? "closed" : "open");
          end
        end
      end
    end
    root_edge = 1'b0;
  end

  // Compare the outputs as well
  always @(negedge clk or negedge hclk) begin
    if (checking && ({ld_ready, wf_valid, wf_data, wf_last, ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq, scan_out}
        !== {reference_ld_ready, reference_wf_valid, reference_wf_data, reference_wf_last, reference_hreadyout,
             reference_hresp, reference_hrdata, reference_irq, reference_scan_out})) begin
      output_failures++;
      if (output_failures <= REPORTS) begin
        $error("%0.3f ns: gate hold: FAIL, an output differs from the reference", $realtime);
      end
    end
  end

  // Report the closed share of each gate and the verdict
  final begin
    int total;
    total = output_failures;
    if (!checking) begin
      $error("gate hold: FAIL, the first reset never ended, so nothing was checked");
    end
    for (int gate = 0; gate < GATES; gate++) begin
      $display("gate hold: %s, %0d flip-flops, closed in %0d of %0d root-gate cycles (%0.3f)", gate_name[gate],
               gate_flops[gate], closed_cycles[gate], root_cycles,
               root_cycles > 0 ? real'(closed_cycles[gate]) / real'(root_cycles) : 0.0);
      $display("gate hold: %s, %0d closed edges checked, %0d failures", gate_name[gate], closed_checked[gate],
               failures[gate]);
      total += failures[gate];
    end
    if (checking && total == 0) begin
      $display("gate hold: PASS, %0d root-gate cycles checked", root_cycles);
    end else if (checking) begin
      $error("gate hold: FAIL, %0d cycles with a difference", total);
    end
  end

endmodule

bind wre_top_tb wre_gate_hold_checks u_gate_hold_checks (.*);
"""


def macro(name, registers):
    lines = [f"`define {name}(top) {{ \\"]
    for index, register in enumerate(registers):
        separator = ", \\" if index < len(registers) - 1 else " \\"
        lines.append(f"  top.{register}{separator}")
    lines.append("}")
    return lines


def checker_text(gates):
    lines = [
        "// Clock gate hold checks",
        "// Generated file, written by scripts/gate_hold_checks.py from the RTL files of designs/wre_top.json with",
        f"// {COMMAND} (make gate-hold-checks)",
        "// Edit the script, not this file.",
        "",
        "`timescale 1ns/1ps",
        "",
        "// Registers behind each gate: first those that the gate takes off the root clock, then those already",
        "// behind a gate of their own that now sits below it, and those loaded from a net that the reference forces",
    ]
    for label, _, _, own, below in gates:
        lines.extend(macro(f"GATE_HOLD_{label}", own))
        if below:
            lines.extend(macro(f"GATE_HOLD_{label}_NESTED", below))
        lines.append("")
    lines.append(PORTS.rstrip("\n"))
    lines.append(f"  localparam int GATES = {len(gates)};")
    lines.append("  localparam int REPORTS = 5;")
    lines.append("")
    lines.append(REFERENCE.rstrip("\n"))
    for index, (label, path, _, _, _) in enumerate(gates):
        lines.append(f"    gate_name[{index}] = \"{path}\";")
        lines.append(f"    gate_flops[{index}] = $bits(`GATE_HOLD_{label}(u_reference));")
    lines.append("  end")
    lines.append("")

    # Enables of the checked design, last gate first
    lines.append("  // Sample the enables of the checked design")
    lines.append("  assign enable = {")
    for index in range(len(gates) - 1, -1, -1):
        separator = "," if index > 0 else ""
        lines.append(f"    {DUT}.{gates[index][2]}{separator}")
    lines.append("  };")
    lines.append("")

    # Hold of the reference's gates
    lines.append("  // Hold the reference's gates open once the first reset has ended, while both copies are still "
                 "equal")
    lines.append("  initial begin")
    lines.append(f"    wait ({DUT}.core_rst === 1'b1);")
    lines.append(f"    wait ({DUT}.core_rst === 1'b0);")
    lines.append(f"    @(negedge {DUT}.core_clock);")
    for _, _, enable, _, _ in gates:
        lines.append(f"    force u_reference.{enable} = 1'b1;")
    for _, unit, net, value in FORCED:
        lines.append(f"    force u_reference.{unit}.{net} = u_reference.{unit}.{value};")
    lines.append("    checking = 1'b1;")
    lines.append("    $display(\"%0.3f ns: gate hold: reference gates held open, checking starts\", $realtime);")
    lines.append("  end")
    lines.append("")

    # Comparison of each gate's registers
    lines.append(SAMPLE.replace("DUT", DUT).rstrip("\n"))
    for index, (label, _, _, _, below) in enumerate(gates):
        expression = f"(`GATE_HOLD_{label}({DUT}) !== `GATE_HOLD_{label}(u_reference))"
        if below:
            nested = f"GATE_HOLD_{label}_NESTED"
            expression += f"\n          || (`{nested}({DUT}) !== `{nested}(u_reference))"
        lines.append(f"      differs[{index}] = {expression};")
    lines.append(VERDICT.rstrip("\n"))
    return "\n".join(lines) + "\n"


# Comparison with the committed checker
MACRO_LINE = re.compile(r"^`define GATE_HOLD_(\w+)\(top\)")
REGISTER_LINE = re.compile(r"^  top\.(\S+?)(?:,)? \\$")


def listed_registers(text):
    """Return the registers of each macro in a checker's text."""
    lists = {}
    current = None
    for line in text.splitlines():
        match = MACRO_LINE.match(line)
        if match:
            current = lists.setdefault(match.group(1), [])
            continue
        match = REGISTER_LINE.match(line)
        if match and current is not None:
            current.append(match.group(1))
        elif line.startswith("}"):
            current = None
    return lists


def compare(path, expected, gates):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    actual = open(path).read()
    if actual == expected:
        print(f"gate_hold_checks: PASS, {path} holds every register on the gated clocks")
        return
    listed = listed_registers(actual)
    missing = 0
    for label, gate, _, own, below in gates:
        present = set(listed.get(label, [])) | set(listed.get(label + "_NESTED", []))
        for register in own + below:
            if register not in present:
                print(f"gate_hold_checks: FAIL, {register} is behind {gate} in the RTL but not in {path}")
                missing += 1
        for register in sorted(present - set(own) - set(below)):
            print(f"gate_hold_checks: FAIL, {path} checks {register} behind {gate}, which the RTL does not")
            missing += 1
    actual_lines = actual.splitlines()
    expected_lines = expected.splitlines()
    for number, (old, new) in enumerate(zip(actual_lines, expected_lines), 1):
        if old != new:
            print(f"gate_hold_checks: first difference at line {number}:")
            print(f"    committed: {old}")
            print(f"    generated: {new}")
            break
    else:
        print(f"gate_hold_checks: {path} has {len(actual_lines)} lines, the generated text {len(expected_lines)}")
    fail(f"{path} is stale, with {missing} register{'' if missing == 1 else 's'} not as in the RTL. "
         f"Run {COMMAND}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/wre_top.json", help="design file with the RTL file list")
    parser.add_argument("--replace", nargs="*", default=[],
                        help="RTL files in place of the listed files of the same name")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--output", help="write the checker here")
    action.add_argument("--check", help="fail unless this checker equals the one generated from the RTL")
    arguments = parser.parse_args()

    # Read the RTL
    try:
        design_files = json.load(open(arguments.design))["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the RTL file list from {arguments.design}: {error}")
    replace = {os.path.basename(path): path for path in arguments.replace}
    unused = set(replace) - {os.path.basename(path) for path in design_files}
    if unused:
        fail(f"no RTL file of the design is named {', '.join(sorted(unused))}")
    files = [replace.get(os.path.basename(path), path) for path in design_files]
    print(f"gate_hold_checks: reading {len(files)} RTL files ({len(replace)} replaced)")

    # Follow each gate's clock
    try:
        design = Design(files)
        gates = derive(design)
    except (OSError, RtlError) as error:
        fail(str(error))
    except IndexError:
        fail("an RTL file ends inside a construct that the generator reads")

    text = checker_text(gates)
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
        print(f"gate_hold_checks: wrote {arguments.output}")
    else:
        compare(arguments.check, text, gates)


if __name__ == "__main__":
    main()
