#!/usr/bin/env python3
"""Scan chains of a stitched netlist, the top's root gate and the captures that open its unit gates, written as
testbench includes."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_netlist import InputError, module_bus_ranges, read_netlist  # noqa: E402
from measure_scan import (BUFFERS, CLOCK_GATES, INVERTERS, TILE_CHAINS, TILES, TOP_CHAINS, Level,  # noqa: E402
                          spare_count)

# The top's root clock gate, after the core clock mux
ROOT_GATE = "u_core_gate.u_gate.u_cell"


def trace(netlist, chain_count, tile=None, tile_module="wre_tile"):
    """Follow each chain from scan_in[i] to scan_out[i] and return its length and polarity, or its fault.

    Each chain also lists its own flip-flops as (position from scan_in, instance, inversions from scan_in to SI).
    """
    level = Level(netlist, tile_module)
    chains = []
    used = set()
    for chain in range(chain_count):
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        parity = 0
        members = []
        fault = "scan_in has no net" if net is None else None
        while fault is None:
            reached = level.loads(net, parity)
            steps = [(inst, pin, parity) for inst, pin, parity in reached
                     if (pin == "SI" and inst in level.scan_flops)
                     or (inst in level.tiles and pin.startswith("scan_in["))]
            ends = [(pin, parity) for inst, pin, parity in reached if inst == "PIN" and pin.startswith("scan_out[")]
            if len(steps) + len(ends) > 1:
                fault = f"branches after {length} flip-flops"
            elif ends:
                parity = ends[0][1]
                if ends[0][0] != f"scan_out[{chain}]":
                    fault = f"ends on {ends[0][0]}"
                break
            elif not steps:
                fault = f"stops after {length} flip-flops"
            else:
                inst, pin, parity = steps[0]
                element = (inst, pin)
                if element in used:
                    fault = f"meets {inst} a second time"
                    break
                used.add(element)
                if inst in level.tiles:
                    index = int(pin[len("scan_in["):-1])
                    if tile is None or tile[index].get("fault"):
                        fault = f"passes through {inst}, whose chain {index} is not traced"
                        break
                    length += tile[index]["length"]
                    parity ^= tile[index]["inverts"]
                    net = netlist.net_of.get((inst, f"scan_out[{index}]"))
                else:
                    members.append((length, inst, parity))
                    length += 1
                    parity ^= 1
                    net = netlist.net_of.get((inst, "QN"))
                if net is None:
                    fault = f"{inst} has no scan output net"
        if fault is None and length == 0:
            fault = "holds no flip-flop"
        chains.append({"length": length, "inverts": parity, "fault": fault, "members": members})
    return chains


def clock_source(level, net, gate, memo):
    """Tell whether a clock net is driven from the gate's GCLK through buffers, inverters and other clock gates."""
    path = []
    behind = False
    while net is not None and net not in memo and len(path) < 256:
        path.append(net)
        drivers = [(inst, pin) for inst, pin in level.netlist.nets.get(net, []) if level.is_driver(inst, pin)]
        if len(drivers) != 1:
            break
        inst, pin = drivers[0]
        master = level.masters.get(inst, "")
        if inst == gate and pin == "GCLK":
            behind = True
            break
        if pin == "Y" and (BUFFERS.match(master) or INVERTERS.match(master)):
            net = level.netlist.net_of.get((inst, "A"))
        elif pin == "GCLK" and CLOCK_GATES.match(master):
            net = level.netlist.net_of.get((inst, "CLK"))
        else:
            break
    if net in memo:
        behind = memo[net]
    for step in path:
        memo[step] = behind
    return behind


def root_gate(netlist, chains, gate=ROOT_GATE):
    """Find the flip-flops clocked through the root gate and the register that drives its enable.

    Positions count from the flip-flop next to scan_out, as the testbench unloads them. The enable's open bit is the
    bit that must be shifted in at scan_in to leave a 1 on the gate's ENA pin.
    """
    level = Level(netlist, "wre_tile")
    found = {"gate": gate, "gated": [set() for _ in chains], "enable": None, "fault": None}
    if not CLOCK_GATES.match(level.masters.get(gate, "")):
        found["fault"] = f"no clock gate {gate}"
        return found

    # Sort each chain's flip-flops by their clock
    memo = {}
    positions = {}
    for chain, entry in enumerate(chains):
        if entry["fault"]:
            continue
        for index, inst, parity in entry["members"]:
            position = entry["length"] - 1 - index
            positions[inst] = (chain, position, parity)
            if clock_source(level, netlist.net_of.get((inst, "CLK")), gate, memo):
                found["gated"][chain].add(position)

    # Walk back from ENA to its register
    net = netlist.net_of.get((gate, "ENA"))
    inversions = 0
    for _ in range(64):
        if net is not None and net.startswith("1'b"):
            found["fault"] = f"the enable of {gate} is tied to {net}"
            break
        drivers = [(inst, pin) for inst, pin in netlist.nets.get(net, []) if level.is_driver(inst, pin)]
        if len(drivers) != 1:
            found["fault"] = f"the enable net {net} of {gate} has {len(drivers)} drivers"
            break
        inst, pin = drivers[0]
        master = level.masters.get(inst, "")
        if pin == "Y" and (BUFFERS.match(master) or INVERTERS.match(master)):
            inversions ^= bool(INVERTERS.match(master))
            net = netlist.net_of.get((inst, "A"))
        elif pin == "QN" and inst in positions:
            chain, position, parity = positions[inst]
            if position in found["gated"][chain]:
                found["fault"] = f"the enable register {inst} is clocked through its own gate"
            else:
                # QN inverts the stored bit, so the gate opens when the stored bit equals the path's inversions.
                found["enable"] = {"inst": inst, "chain": chain, "position": position, "open": inversions ^ parity}
            break
        else:
            found["fault"] = f"the enable of {gate} comes from {inst}/{pin}, not from a scan flip-flop of a chain"
            break
    else:
        found["fault"] = f"the enable of {gate} passes more than 64 buffers"
    return found


# ==== Unit gates

# Inputs of the top in the unit gates' capture, as their testbench drives them. The fixed ones never change; a
# capture may set the functional ones, which otherwise rest at the value given, in this order. The scan clocks and
# scan inputs count as unknown.
FIXED_INPUTS = {"clk": 0, "hclk": 0, "rst_n": 1, "hresetn": 1, "test_mode": 1, "scan_en": 0}
FREE_INPUTS = (("ld_valid", 1, 0), ("ld_data", 256, 0), ("ld_last", 1, 0), ("wf_ready", 1, 0), ("ahb_hsel", 1, 0),
               ("ahb_haddr", 12, 0), ("ahb_htrans", 2, 0), ("ahb_hwrite", 1, 0), ("ahb_hsize", 3, 2),
               ("ahb_hburst", 3, 0), ("ahb_hprot", 4, 0), ("ahb_hmastlock", 1, 0), ("ahb_hwdata", 32, 0),
               ("ahb_hready", 1, 1))

# Unit gates that the top's RTL instantiates by these names; every other clock gate of the top is checked as well.
NAMED_UNIT_GATES = ("u_bist_stage_gate", "u_sched.u_job_gate", "u_sched.u_eval_gate", "u_xbar.u_select_gate",
                    "u_vstore.u_request_gate", "u_load.u_control_gate", "u_mbist.u_gate")

# Flip-flops behind a gate that the search may choose to change in the capture
CHANGE_CANDIDATES = 48
PATTERN_SEED = 14
SOLVER = "z3"
SOLVER_SECONDS = 600


def read_functions(paths):
    """Return each combinational cell of the Liberty files as its output functions, keyed by the master's name
    without its threshold suffix. Sequential cells are left out."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            handle = opener(path, "rt")
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        cell = pin = None
        with handle:
            for line in handle:
                text = line.strip()
                if text.startswith("cell ("):
                    name = re.sub(r"_ASAP7_75t_\w+$", "", text[6:text.index(")")].strip())
                    cell = {"outputs": {}, "inputs": [], "sequential": False}
                    cells[name] = cell
                    pin = None
                elif cell is None:
                    continue
                elif text.startswith("pin ("):
                    pin = text[5:text.index(")")].strip()
                elif text.startswith("direction :") and pin:
                    if "input" in text:
                        cell["inputs"].append(pin)
                elif text.startswith("function :") and pin:
                    cell["outputs"][pin] = text.split('"')[1]
                elif text.startswith(("ff (", "ff(", "latch (", "latch(", "statetable", "clock_gating_integrated")):
                    cell["sequential"] = True
    functions = {name: cell for name, cell in cells.items() if not cell["sequential"] and cell["outputs"]}
    if not functions:
        raise InputError("no combinational cell in the Liberty files " + " ".join(paths))
    for name, cell in functions.items():
        for pin, text in cell["outputs"].items():
            cell["outputs"][pin] = parse_function(text, name)
    return functions


def parse_function(text, cell):
    """Parse a Liberty function into ("and"|"or"|"xor"|"not", operands), ("pin", name) or ("constant", bit)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        term = product()
        while peek() == "^":
            take()
            term = ("xor", [term, product()])
        return term

    def product():
        factors = [unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            factors.append(unary())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def unary():
        word = take() if peek() is not None else None
        if word == "!":
            term = ("not", [unary()])
        elif word == "(":
            term = either()
            if take() != ")":
                raise InputError(f"cannot read the function '{text}' of {cell}")
        elif word in ("0", "1"):
            term = ("constant", int(word))
        elif word and re.match(r"[A-Za-z_]", word):
            term = ("pin", word)
        else:
            raise InputError(f"cannot read the function '{text}' of {cell}")
        while peek() == "'":
            take()
            term = ("not", [term])
        return term

    tree = either()
    if peek() is not None:
        raise InputError(f"cannot read the function '{text}' of {cell}")
    return tree


class Justifier:
    """Clauses on the known value of nets in the capture cycle, from the shifted state of the top's own chains.

    Each net has two literals, one true only where the net is surely 1 and one only where it is surely 0, so that a
    solution holds whatever value the unknown sources (tiles, SRAMs, registers off the loaded chains) take. Only the
    implications from a net's literals to its driver's inputs are written, which is enough to require a value.
    """

    def __init__(self, netlist, functions, states):
        self.netlist = netlist
        self.functions = functions
        self.states = states
        self.state_variables = set(states.values())
        self.count = max(states.values(), default=1)
        self.clauses = [[1]]
        self.pairs = {}
        self.unknown = (-1, -1)
        self.inputs = {}
        for name, width, rest in FREE_INPUTS:
            for bit in range(width):
                self.inputs[f"{name}[{bit}]" if width > 1 else name] = (self.new(), (rest >> bit) & 1)

    def new(self):
        self.count += 1
        return self.count

    def constant(self, bit):
        return (1, -1) if bit else (-1, 1)

    def input_pair(self, port):
        if port in self.inputs:
            variable = self.inputs[port][0]
            return (variable, -variable)
        if port in FIXED_INPUTS:
            return self.constant(FIXED_INPUTS[port])
        return self.unknown

    def resting(self):
        """Return the units that hold every functional input at its rest value."""
        return [[variable if rest else -variable] for variable, rest in self.inputs.values()]

    def pair(self, net):
        """Return the (surely 1, surely 0) literals of a net."""
        if net is None:
            return self.unknown
        if net in self.pairs:
            return self.pairs[net]
        if net in ("1'b0", "1'b1"):
            return self.constant(int(net[-1]))
        pending = [net]
        visiting = set()
        while pending:
            current = pending[-1]
            if current in self.pairs:
                pending.pop()
                continue
            driver = self.driver(current)
            if driver[0] != "cell":
                self.pairs[current] = driver[1]
                pending.pop()
                continue
            _, inst, cell, pin = driver
            visiting.add(current)
            missing = [self.netlist.net_of.get((inst, input_pin)) for input_pin in cell["inputs"]]
            missing = [other for other in missing if other is not None and other not in self.pairs
                       and other not in ("1'b0", "1'b1")]
            if missing:
                for other in missing:
                    # A combinational loop stays unknown.
                    if other in visiting:
                        self.pairs[other] = self.unknown
                    else:
                        pending.append(other)
                continue
            inputs = {input_pin: self.pair(self.netlist.net_of.get((inst, input_pin))) for input_pin in cell["inputs"]}
            self.pairs[current] = self.encode(cell["outputs"][pin], inputs)
            visiting.discard(current)
            pending.pop()
        return self.pairs[net]

    def driver(self, net):
        for inst, pin in self.netlist.nets.get(net, []):
            if inst == "PIN":
                if self.netlist.ports.get(pin, {}).get("direction") == "input":
                    return ("source", self.input_pair(pin))
                continue
            master = self.netlist.masters.get(inst, "")
            cell = self.functions.get(re.sub(r"_ASAP7_75t_\w+$", "", master))
            if cell is not None:
                if pin in cell["outputs"]:
                    return ("cell", inst, cell, pin)
                continue
            if inst in self.states and pin in ("Q", "QN"):
                state = self.states[inst]
                return ("source", (state, -state) if pin == "Q" else (-state, state))
        return ("source", self.unknown)

    def support(self, nets):
        """Return the flip-flops of the loaded chains whose state reaches any of the nets through cells."""
        found = set()
        seen = set()
        pending = [net for net in nets if net is not None]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver(net)
            if driver[0] == "cell":
                _, inst, cell, _ = driver
                pending.extend(self.netlist.net_of.get((inst, pin)) for pin in cell["inputs"]
                               if self.netlist.net_of.get((inst, pin)) is not None)
            elif abs(driver[1][0]) in self.state_variables:
                found.add(abs(driver[1][0]))
        return found

    def encode(self, tree, inputs):
        kind = tree[0]
        if kind == "pin":
            return inputs.get(tree[1], self.unknown)
        if kind == "constant":
            return self.constant(tree[1])
        operands = [self.encode(operand, inputs) for operand in tree[1]]
        if kind == "not":
            return (operands[0][1], operands[0][0])
        if kind == "xor":
            (a1, a0), (b1, b0) = operands
            return (self.any_of([[a1, b0], [a0, b1]]), self.any_of([[a1, b1], [a0, b0]]))
        if kind == "and":
            return (self.all_of([one for one, _ in operands]), self.any_of([[zero] for _, zero in operands]))
        return (self.any_of([[one] for one, _ in operands]), self.all_of([zero for _, zero in operands]))

    def all_of(self, literals):
        if -1 in literals:
            return -1
        literals = [literal for literal in literals if literal != 1]
        if not literals:
            return 1
        if len(literals) == 1:
            return literals[0]
        result = self.new()
        self.clauses.extend([-result, literal] for literal in literals)
        return result

    def any_of(self, products):
        terms = [self.all_of(product) for product in products]
        if 1 in terms:
            return 1
        terms = [term for term in terms if term != -1]
        if not terms:
            return -1
        if len(terms) == 1:
            return terms[0]
        result = self.new()
        self.clauses.append([-result] + terms)
        return result


def holds(literal, solution):
    if literal in (1, -1):
        return literal == 1
    return (literal in solution) if literal > 0 else (-literal not in solution)


class Solver:
    """The SAT solver on the justifier's clauses, with units added for each question."""

    def __init__(self, justifier, work):
        self.justifier = justifier
        self.path = os.path.join(work, "capture.cnf")
        self.base = None
        self.calls = 0

    def solve(self, units):
        """Return the true variables of a solution, or None where there is none."""
        clauses = self.justifier.clauses
        if self.base is None or self.base[0] != len(clauses):
            self.base = (len(clauses), "".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses))
        with open(self.path, "w") as handle:
            handle.write(f"p cnf {self.justifier.count} {len(clauses) + len(units)}\n")
            handle.write(self.base[1])
            handle.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in units))
        self.calls += 1
        try:
            result = subprocess.run([SOLVER, "-dimacs", self.path], capture_output=True, text=True,
                                    timeout=SOLVER_SECONDS)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise InputError(f"the SAT solver {SOLVER} did not answer: {error}")
        lines = result.stdout.split("\n")
        if "s UNSATISFIABLE" in lines:
            return None
        if "s SATISFIABLE" not in lines:
            raise InputError(f"the SAT solver {SOLVER} gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
        true = set()
        for line in lines:
            if line.startswith("v "):
                true.update(int(word) for word in line.split()[1:] if int(word) > 0)
        return true


def clock_parent(level, net):
    """Follow a clock net back through buffers and inverters to the clock gate that drives it, if any."""
    for _ in range(256):
        drivers = [(inst, pin) for inst, pin in level.netlist.nets.get(net, []) if level.is_driver(inst, pin)]
        if len(drivers) != 1:
            return None
        inst, pin = drivers[0]
        master = level.masters.get(inst, "")
        if pin == "GCLK" and CLOCK_GATES.match(master):
            return inst
        if pin == "Y" and (BUFFERS.match(master) or INVERTERS.match(master)):
            net = level.netlist.net_of.get((inst, "A"))
        else:
            return None
    return None


def ancestry(gate, parents):
    """Return a clock gate and the gates in front of it, nearest first."""
    found = []
    while gate is not None and gate not in found:
        found.append(gate)
        gate = parents.get(gate)
    return found


def unit_gates(netlist, chains, functions, root=ROOT_GATE):
    """Choose a shifted state for each capture that opens unit gates and changes a flip-flop behind each.

    A gate whose flip-flops all take unknown data (from the SRAMs) is only opened, and its check then looks for a
    flip-flop that leaves its known shifted value. Returns the gates, each with its flip-flops on the top's chains,
    its capture and the flip-flop chosen to change, and the chain patterns and inputs of each capture.
    """
    level = Level(netlist, "wre_tile")
    first = TILES * TILE_CHAINS
    gates = sorted(inst for inst, master in level.masters.items() if CLOCK_GATES.match(master) and inst != root)
    found = {"gates": [], "captures": [], "inputs": [], "faults": []}
    names = {inst: re.sub(r"\.u_cell$", "", inst) for inst in gates}
    missing = [name for name in NAMED_UNIT_GATES if name not in names.values()]
    if missing:
        found["faults"].append(f"no clock gate {', '.join(missing)} in the netlist")

    # Number the flip-flops of the top's own chains and find the gate in front of each
    states = {}
    place = {}
    for chain in range(first, len(chains)):
        for index, inst, parity in chains[chain]["members"]:
            states[inst] = len(states) + 2
            place[inst] = (chain - first, index, parity)
    behind = {inst: [] for inst in gates}
    for inst in states:
        parent = clock_parent(level, netlist.net_of.get((inst, "CLK")))
        if parent in behind:
            behind[parent].append(inst)
    parents = {inst: clock_parent(level, netlist.net_of.get((inst, "CLK"))) for inst in gates + [root]}

    # Write each gate's conditions: its enable and those of the gates before it, then one flip-flop that changes
    justifier = Justifier(netlist, functions, states)
    opened = {}
    choices = {}
    for inst in gates:
        opened[inst] = [[justifier.pair(netlist.net_of.get((gate, "ENA")))[0]] for gate in ancestry(inst, parents)]
        choices[inst] = []
        for flop in sorted(behind[inst])[:CHANGE_CANDIDATES]:
            state = states[flop]
            data_one, data_zero = justifier.pair(netlist.net_of.get((flop, "D")))
            _, select_zero = justifier.pair(netlist.net_of.get((flop, "SE")))
            rises = justifier.all_of([data_one, -state, select_zero])
            falls = justifier.all_of([data_zero, state, select_zero])
            change = justifier.any_of([[rises], [falls]])
            if change != -1:
                choices[inst].append((change, flop, data_one))
    resting = justifier.resting()
    modes = {}
    print(f"{netlist.design} unit gates: {len(gates)} gates behind the root gate, {len(states)} flip-flops on the "
          f"top's chains, {justifier.count} variables and {len(justifier.clauses)} clauses", flush=True)

    def conditions(inst, form):
        if form == "known":
            return opened[inst] + [[change for change, _, _ in choices[inst]] or [-1]]
        return opened[inst]

    def units_of(members):
        rest = all(modes[member][1] for member in members)
        return [unit for member in members for unit in conditions(member, modes[member][0])] + (resting if rest else [])

    with tempfile.TemporaryDirectory() as work:
        solver = Solver(justifier, work)

        # Find the strongest check that each gate allows, with the inputs at rest where possible
        for inst in gates:
            for form, rest in (("known", True), ("known", False), ("unknown", True), ("unknown", False)):
                if solver.solve(conditions(inst, form) + (resting if rest else [])) is not None:
                    modes[inst] = (form, rest)
                    break

        # Put as many gates into one capture as the solver allows, opening the others in later captures
        pending = sorted((inst for inst in gates if inst in modes),
                         key=lambda inst: (modes[inst][0] != "known", not modes[inst][1], inst))
        groups = []
        solutions = []
        while pending:
            solution = solver.solve(units_of(pending))
            group = list(pending)
            if solution is None:
                group = []
                for inst in pending:
                    trial = solver.solve(units_of(group + [inst]))
                    if trial is not None:
                        group.append(inst)
                        solution = trial
            groups.append(group)
            solutions.append(solution)
            pending = [inst for inst in pending if inst not in group]
    found["solver_calls"] = solver.calls

    # Flip-flops that each capture changes for its gates
    top_chains = chains[first:]
    capture_of = {inst: number for number, group in enumerate(groups) for inst in group}
    targets = {}
    for inst in gates:
        if modes.get(inst, (None,))[0] != "known":
            continue
        solution = solutions[capture_of[inst]]
        for change, flop, data_one in choices[inst]:
            if holds(change, solution):
                targets[inst] = (flop, int(holds(data_one, solution)))
                break

    # Patterns: the solver's bits on the flip-flops that the enables and the chosen changes depend on, random bits
    # elsewhere, so that the flip-flops behind a gate hold random values before the capture
    generator = random.Random(PATTERN_SEED)
    shifts = max(entry["length"] for entry in top_chains)
    for number, solution in enumerate(solutions or [set()]):
        members = groups[number] if groups else []
        nets = [netlist.net_of.get((gate, "ENA")) for inst in members for gate in ancestry(inst, parents)]
        for inst in members:
            if inst in targets:
                flop = targets[inst][0]
                nets += [netlist.net_of.get((flop, "D")), netlist.net_of.get((flop, "SE"))]
        needed = justifier.support(nets) | {states[targets[inst][0]] for inst in members if inst in targets}
        patterns = []
        for chain, entry in enumerate(top_chains):
            bits = [generator.randint(0, 1) for _ in range(shifts)]
            for index, inst, parity in entry["members"]:
                if states[inst] in needed:
                    bits[shifts - 1 - index] = holds(states[inst], solution) ^ parity
            patterns.append(bits)
        found["captures"].append(patterns)
        found["inputs"].append({port: int(holds(variable, solution))
                                for port, (variable, _) in justifier.inputs.items()})
    found["rest"] = {port: rest for port, (_, rest) in justifier.inputs.items()}

    # Gates
    for inst in gates:
        target = None
        form = modes.get(inst, (None, True))[0]
        if inst in targets:
            flop, value = targets[inst]
            chain, index, parity = place[flop]
            target = {"inst": flop, "chain": chain, "position": top_chains[chain]["length"] - 1 - index,
                      "out": value ^ parity ^ top_chains[chain]["inverts"]}
        flops = []
        for flop in behind[inst]:
            chain, index, _ = place[flop]
            flops.append((chain, top_chains[chain]["length"] - 1 - index))
        gate = {"inst": inst, "name": names[inst], "flops": sorted(flops), "capture": capture_of.get(inst, -1),
                "target": target, "form": form, "parent": names.get(parents.get(inst)), "fault": None}
        if not flops:
            gate["fault"] = "no flip-flop of the top's chains is clocked through it"
        elif form is None:
            gate["fault"] = "no shifted state opens it"
        elif form == "known" and target is None:
            gate["fault"] = "the solution changes none of its flip-flops"
        found["gates"].append(gate)
    return found


def report_unit_gates(name, found):
    captures = len(found["captures"])
    for gate in found["gates"]:
        where = f", behind {gate['parent']}" if gate["parent"] else ""
        if gate["fault"]:
            print(f"{name} unit gate {gate['name']}: FAIL, {gate['fault']} ({len(gate['flops'])} flip-flops{where})")
        elif gate["form"] == "known":
            print(f"{name} unit gate {gate['name']}: {len(gate['flops'])} flip-flops{where}, opened in capture "
                  f"{gate['capture'] + 1}, {gate['target']['inst']} set to change")
        else:
            print(f"{name} unit gate {gate['name']}: {len(gate['flops'])} flip-flops{where}, opened in capture "
                  f"{gate['capture'] + 1}; no shifted state gives them known data, so a change to unknown data counts")
    for number, inputs in enumerate(found["inputs"]):
        changed = sorted(port for port, value in inputs.items() if value != found["rest"][port])
        if changed:
            shown = ", ".join(f"{port}={inputs[port]}" for port in changed[:8])
            print(f"{name} unit gates: capture {number + 1} drives {shown}"
                  + (f" and {len(changed) - 8} more input bits" if len(changed) > 8 else ""))
    for fault in found["faults"]:
        print(f"{name} unit gates: FAIL, {fault}")
    print(f"{name} unit gates: {len(found['gates'])} gates in {captures} capture" + ("" if captures == 1 else "s")
          + f", {found['solver_calls']} questions to the SAT solver")


def inputs_vector(values):
    bits = "".join(str(values[f"{name}[{bit}]" if width > 1 else name])
                   for name, width, _ in FREE_INPUTS for bit in reversed(range(width)))
    return f"{len(bits)}'h{int(bits, 2):x}"


def write_unit_include(path, design, source, chains, found):
    first = TILES * TILE_CHAINS
    top_chains = chains[first:]
    shifts = max(entry["length"] for entry in top_chains)
    gates = found["gates"]
    count = len(gates)
    owner = [[-1] * shifts for _ in top_chains]
    for number, gate in enumerate(gates):
        for chain, position in gate["flops"]:
            owner[chain][position] = number

    def vector(bits):
        return f"{len(bits)}'h{int(''.join(str(bit) for bit in reversed(bits)), 2):x}"

    def ints(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(path, "w") as handle:
        handle.write(f"// Unit clock gates of {design}, traced from {source}\n")
        handle.write(f"localparam int FIRST_CHAIN = {first};\n")
        handle.write(f"localparam int UNIT_CHAINS = {len(top_chains)};\n")
        handle.write(f"localparam int UNIT_LENGTH [UNIT_CHAINS] = {ints(entry['length'] for entry in top_chains)};\n")
        handle.write(f"localparam bit UNIT_INVERTS [UNIT_CHAINS] = "
                     f"{ints(entry['inverts'] for entry in top_chains)};\n")
        handle.write(f"localparam int UNIT_SHIFTS = {shifts};\n")
        handle.write(f"localparam int UNIT_CAPTURES = {len(found['captures'])};\n")
        handle.write("// Bit k of a chain's load is presented at scan_in before shift k\n")
        loads = ", ".join("'{" + ", ".join(vector(bits) for bits in patterns) + "}" for patterns in found["captures"])
        handle.write(f"localparam bit [UNIT_SHIFTS-1:0] UNIT_LOAD [UNIT_CAPTURES][UNIT_CHAINS] = '{{{loads}}};\n")
        width = sum(width for _, width, _ in FREE_INPUTS)
        handle.write(f"// Functional inputs in each capture, from ld_valid down to ahb_hready\n")
        handle.write(f"localparam int UNIT_INPUT_WIDTH = {width};\n")
        handle.write(f"localparam bit [UNIT_INPUT_WIDTH-1:0] UNIT_REST = {inputs_vector(found['rest'])};\n")
        handle.write(f"localparam bit [UNIT_INPUT_WIDTH-1:0] UNIT_INPUT [UNIT_CAPTURES] = "
                     f"'{{{', '.join(inputs_vector(inputs) for inputs in found['inputs'])}}};\n")
        handle.write(f"localparam int GATE_COUNT = {count};\n")
        handle.write("// Capture of each gate, whether a shifted state gives its flip-flops known data, whether one "
                     "was found that opens it, and the flip-flop set to change as its position from scan_out and the "
                     "bit that it then shows there\n")
        handle.write(f"localparam int GATE_CAPTURE [GATE_COUNT] = {ints(max(gate['capture'], 0) for gate in gates)};\n")
        handle.write(f"localparam bit GATE_KNOWN [GATE_COUNT] = "
                     f"{ints(int(gate['form'] == 'known') for gate in gates)};\n")
        handle.write(f"localparam bit GATE_SOLVED [GATE_COUNT] = "
                     f"{ints(int(gate['fault'] is None) for gate in gates)};\n")
        targets = [gate["target"] or {"chain": -1, "position": -1, "out": 0} for gate in gates]
        handle.write(f"localparam int GATE_TARGET_CHAIN [GATE_COUNT] = "
                     f"{ints(target['chain'] for target in targets)};\n")
        handle.write(f"localparam int GATE_TARGET_POSITION [GATE_COUNT] = "
                     f"{ints(target['position'] for target in targets)};\n")
        handle.write(f"localparam bit GATE_TARGET_OUT [GATE_COUNT] = {ints(target['out'] for target in targets)};\n")
        handle.write(f"localparam int GATE_FLOPS [GATE_COUNT] = {ints(len(gate['flops']) for gate in gates)};\n")
        handle.write("// Gate in front of each flip-flop, by its position from scan_out; -1 for none\n")
        handle.write(f"localparam int GATE_OF [UNIT_CHAINS][UNIT_SHIFTS] = "
                     f"'{{{', '.join(ints(row) for row in owner)}}};\n")
        handle.write("\nfunction automatic string gate_name(int gate);\n  case (gate)\n")
        for number, gate in enumerate(gates):
            handle.write(f"    {number}: return \"{gate['name']}\";\n")
        handle.write("    default: return \"none\";\n  endcase\nendfunction\n\n")
        handle.write("wire [GATE_COUNT-1:0] gate_enable;\n")
        for number, gate in enumerate(gates):
            handle.write(f"assign gate_enable[{number}] = dut.\\{gate['inst']} .ENA;\n")
        handle.write(f"wire root_enable = dut.\\{ROOT_GATE} .ENA;\n")


def report(name, chains):
    for chain, entry in enumerate(chains):
        if entry["fault"]:
            print(f"{name} chain {chain}: FAIL, cannot be traced, {entry['fault']}")
        else:
            polarity = "inverted" if entry["inverts"] else "not inverted"
            print(f"{name} chain {chain}: {entry['length']} flip-flops, output {polarity}")


def report_gate(name, chains, gate):
    for chain, positions in enumerate(gate["gated"]):
        if positions:
            length = chains[chain]["length"]
            print(f"{name} chain {chain}: {len(positions)} of {length} flip-flops behind the root gate")
    enable = gate["enable"]
    if enable:
        print(f"{name} root gate {gate['gate']}: enable register {enable['inst']} on chain {enable['chain']}, "
              f"{enable['position']} flip-flops from scan_out, opened by a {enable['open']} at scan_in")
    if gate["fault"]:
        print(f"{name} root gate: FAIL, {gate['fault']}")


def write_include(path, design, source, chains, gate=None):
    lengths = ", ".join(str(0 if entry["fault"] else entry["length"]) for entry in chains)
    inverts = ", ".join(str(entry["inverts"] if not entry["fault"] else 0) for entry in chains)
    with open(path, "w") as handle:
        handle.write(f"// Scan chains of {design}, traced from {source}; a length of 0 marks a chain not traced\n")
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n")
        if gate is None:
            return

        # Root gate: bit p of a chain's mask marks the flip-flop p places from scan_out
        width = max([entry["length"] for entry in chains] + [1])
        masks = ", ".join(f"{width}'h{sum(1 << position for position in positions):x}" for positions in gate["gated"])
        counts = ", ".join(str(len(positions)) for positions in gate["gated"])
        enable = gate["enable"] or {"chain": -1, "position": -1, "open": 1}
        handle.write(f"// Root gate {gate['gate']}; an enable chain of -1 marks an enable register not traced\n")
        handle.write(f"localparam int GATED_WIDTH = {width};\n")
        handle.write(f"localparam bit [GATED_WIDTH-1:0] CHAIN_GATED [CHAIN_COUNT] = '{{{masks}}};\n")
        handle.write(f"localparam int CHAIN_GATED_COUNT [CHAIN_COUNT] = '{{{counts}}};\n")
        handle.write(f"localparam int ENABLE_CHAIN = {enable['chain']};\n")
        handle.write(f"localparam int ENABLE_POSITION = {enable['position']};\n")
        handle.write(f"localparam bit ENABLE_OPEN = 1'b{enable['open']};\n")


def report_off_chains(name, netlist, chains):
    """Count the spare flip-flops apart, and return the faults of the other flip-flops that no chain holds."""
    level = Level(netlist, "wre_tile")
    chained = {inst for entry in chains for _, inst, _ in entry["members"]}
    print(f"{name} spare flip-flops off the chains: {spare_count(level)}, left out of the chains")
    faults = [f"{inst} is named as a spare, but {fault}" for inst, fault in level.spare_faults]
    off = sorted(level.scan_flops - chained)
    if off and not any(entry["fault"] for entry in chains):
        faults.append(f"scan flip-flops on no chain: {len(off)} ({', '.join(off[:3])})")
    for fault in faults:
        print(f"{name}: FAIL, {fault}")
    return faults


def count_spares(path):
    """Print the spare flip-flops of a netlist, which a simulation leaves out by name, and fail on false spares."""
    try:
        netlist = read_netlist(path)
    except InputError as error:
        print(f"trace_chains: FAIL, {error}")
        return 1
    level = Level(netlist, "wre_tile")
    print(f"{netlist.design} spare flip-flops left out by name: {spare_count(level)}; every input is tied low and no "
          f"pin reads them")
    for inst, fault in level.spare_faults:
        print(f"{netlist.design}: FAIL, {inst} is named as a spare, but {fault}")
    return 1 if level.spare_faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["tile", "top"])
    parser.add_argument("--tile-netlist", help="the top: the stitched tile netlist")
    parser.add_argument("--out", help="include file to write")
    parser.add_argument("--spares-only", action="store_true",
                        help="only count the spare flip-flops, for a simulation that leaves them out by name")
    parser.add_argument("--gates-out", help="the top: include file of the unit gates' capture to write")
    parser.add_argument("--liberty", action="append", default=[], help="the top: a Liberty file with cell functions")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    if arguments.gates_out and (arguments.level != "top" or not arguments.liberty):
        parser.error("--gates-out needs --level top and --liberty")
    if arguments.spares_only:
        return count_spares(arguments.netlist)
    if not arguments.out:
        parser.error("--out is required")

    faults = []
    try:
        tile = None
        bus_ranges = None
        if arguments.level == "top":
            if not arguments.tile_netlist:
                raise InputError("the top needs --tile-netlist")
            tile_netlist = read_netlist(arguments.tile_netlist)
            tile = trace(tile_netlist, TILE_CHAINS)
            report("wre_tile", tile)
            faults += report_off_chains("wre_tile", tile_netlist, tile)
            bus_ranges = module_bus_ranges(arguments.tile_netlist)
        netlist = read_netlist(arguments.netlist, bus_ranges=bus_ranges)
        chains = trace(netlist, TILE_CHAINS if arguments.level == "tile" else TOP_CHAINS, tile)
        functions = read_functions(arguments.liberty) if arguments.gates_out else None
    except InputError as error:
        print(f"trace_chains: FAIL, {error}")
        return 1
    report(netlist.design, chains)
    faults += report_off_chains(netlist.design, netlist, chains)

    # Find what the root gate clocks, on the top only
    gate = None
    if arguments.level == "top":
        gate = root_gate(netlist, chains)
        report_gate(netlist.design, chains, gate)
        if not gate["fault"] and not any(gate["gated"]):
            gate["fault"] = "no scan flip-flop is clocked through it"
            print(f"{netlist.design} root gate: FAIL, {gate['fault']}")
    write_include(arguments.out, netlist.design, arguments.netlist, chains, gate)

    untraced = sum(1 for entry in chains if entry["fault"])
    if untraced:
        print(f"trace_chains: FAIL, {untraced} of {len(chains)} chains of {netlist.design} cannot be traced")
        return 1

    # Choose the shifted states that open the unit gates
    if arguments.gates_out:
        try:
            found = unit_gates(netlist, chains, functions)
        except InputError as error:
            print(f"trace_chains: FAIL, {error}")
            return 1
        report_unit_gates(netlist.design, found)
        write_unit_include(arguments.gates_out, netlist.design, arguments.netlist, chains, found)
        failed = [gate["name"] for gate in found["gates"] if gate["fault"]]
        if failed:
            faults.append(f"{len(failed)} unit gates cannot be opened with a capture behind them: {', '.join(failed)}")
        faults += found["faults"]

    if gate and gate["fault"]:
        print(f"trace_chains: FAIL, the root gate of {netlist.design} cannot be traced: {gate['fault']}")
        return 1
    if faults:
        print(f"trace_chains: FAIL, {'; '.join(faults)}")
        return 1
    gated = f", {sum(len(positions) for positions in gate['gated'])} flip-flops behind its root gate" if gate else ""
    print(f"trace_chains: PASS, {len(chains)} chains of {netlist.design} traced{gated}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
