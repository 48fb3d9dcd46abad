#!/usr/bin/env python3
"""Reset input trace and metastability injector."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from formal_run import CELLS, MACROS, design_sources, log_lines, run, slang_command  # noqa: E402

TOP = "wre_top"
DUT = "wre_top_tb.dut"
BENCH = "wre_top_tb"
MODULE = "wre_reset_metastability"

# The simulator runs in functional mode, where the clock muxes pass these ports.
FUNCTIONAL_CLOCKS = ["clk", "hclk"]

FLOPS = {
    "$dff": {"clock": ["CLK"], "data": ["D"], "async": []},
    "$dffe": {"clock": ["CLK"], "data": ["D", "EN"], "async": []},
    "$sdff": {"clock": ["CLK"], "data": ["D", "SRST"], "async": []},
    "$sdffe": {"clock": ["CLK"], "data": ["D", "SRST", "EN"], "async": []},
    "$sdffce": {"clock": ["CLK"], "data": ["D", "SRST", "EN"], "async": []},
    "$adff": {"clock": ["CLK"], "data": ["D"], "async": ["ARST"]},
    "$adffe": {"clock": ["CLK"], "data": ["D", "EN"], "async": ["ARST"]},
    "$aldff": {"clock": ["CLK"], "data": ["D"], "async": ["ALOAD", "AD"]},
    "$aldffe": {"clock": ["CLK"], "data": ["D", "EN"], "async": ["ALOAD", "AD"]},
    "$dffsr": {"clock": ["CLK"], "data": ["D"], "async": ["SET", "CLR"]},
    "$dffsre": {"clock": ["CLK"], "data": ["D", "EN"], "async": ["SET", "CLR"]},
}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$_SR_"}
MEMORIES = ("$mem", "$memrd", "$memwr", "$meminit")
WIRES = {"$buf", "$pos"}
BITWISE_PINS = {"D", "AD", "SET", "CLR"}

# The clock gate's latch closes at the rising edge of its clock, so its enable is sampled there as a register's D is.
GATE_CELL = "ICGx1_ASAP7_75t_R"
GATE_ENABLES = ("ENA", "SE")

SV_NAME = re.compile(r"[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*")

CLASSES = {
    "a": "first stage, D is the reset port through wires and buffers alone",
    "b": "through logic from a register that the reset sets at once",
    "c": "through logic from the reset port",
}


class TraceError(Exception):
    """A path that the trace or the injector cannot take."""


def say(message):
    print(f"reset_trace: {message}", flush=True)


def fail(message):
    print(f"reset_trace: FAIL, {message}", flush=True)
    sys.exit(1)


def bit_ranges(bits):
    """Bit positions as SV-style ranges, highest first: [7:4,1]."""
    bits = sorted(set(bits), reverse=True)
    parts = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous - 1:
            previous = bit
            continue
        parts.append(str(start) if start == previous else f"{start}:{previous}")
        if bit is not None:
            start = previous = bit
    return "[" + ",".join(parts) + "]"


class Design:
    """The flattened top at bit level."""

    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.sinks = collections.defaultdict(list)
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise TraceError(f"the cell {name} ({cell['type']}) has no direction for its pin {pin}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "input":
                        self.sinks[bit].append((name, pin, index))
                    else:
                        self.driver[bit] = (name, pin, index)
        self.outputs = collections.defaultdict(list)
        self.inputs = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, str):
                    continue
                if port["direction"] == "output":
                    self.outputs[bit].append((name, index))
                else:
                    self.inputs[bit] = (name, index)
        self.names = collections.defaultdict(list)
        for name, net in self.netnames.items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    self.names[bit].append((name, index))

    def kind(self, cell):
        kind = self.cells[cell]["type"]
        if kind in FLOPS:
            return "flop"
        if kind in LATCHES:
            return "latch"
        if kind.startswith(MEMORIES):
            return "memory"
        if not kind.startswith("$"):
            return "box"
        if kind.startswith("$_") and ("DFF" in kind or "LATCH" in kind or "SR" in kind):
            raise TraceError(f"the cell {cell} is a gate-level register ({kind}), which the trace does not read")
        return "logic"

    def register(self, cell, index):
        """The SV name of a flop's Q bit: variable relative to the top, and the bit's place in it."""
        bit = self.cells[cell]["connections"]["Q"][index]
        if not cell.startswith("$driver$"):
            raise TraceError(f"the register cell {cell} names no variable")
        variable = re.sub(r"(\[\d+\])+$", "", cell[len("$driver$"):])
        if not SV_NAME.fullmatch(variable) or variable not in self.netnames:
            raise TraceError(f"the register cell {cell} names no variable of the design ({variable})")
        net = self.netnames[variable]
        if bit not in net["bits"]:
            raise TraceError(f"the Q of {cell} is not a bit of {variable}")
        return variable, net["bits"].index(bit), len(net["bits"])

    def net_name(self, bit):
        """The shortest hierarchical name of a net bit, back to its driver through buffers, with its index when the
        net is wider than one bit."""
        chain = [bit]
        while bit in self.driver and self.cells[self.driver[bit][0]]["type"] in WIRES:
            cell, _, index = self.driver[bit]
            bit = self.cells[cell]["connections"]["A"][index]
            if isinstance(bit, str):
                break
            chain.append(bit)
        named = [(name.count("."), len(name), name, index) for bit in chain for name, index in self.names[bit]
                 if SV_NAME.fullmatch(name) and not self.netnames[name]["hide_name"]]
        if not named:
            raise TraceError(f"the net bit {bit} has no name that SV can reach")
        _, _, name, index = min(named)
        return name if len(self.netnames[name]["bits"]) == 1 else f"{name}[{index}]"

    def behind_gate(self, gate):
        """The register bits clocked from a clock gate's output, through buffers and further gates."""
        registers = []
        stack = list(self.cells[gate]["connections"]["GCLK"])
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for cell, pin, index in self.sinks.get(bit, []):
                ctype = self.cells[cell]["type"]
                connections = self.cells[cell]["connections"]
                if ctype in WIRES:
                    stack.append(connections["Y"][index])
                elif ctype == GATE_CELL and pin == "CLK":
                    stack.extend(connections["GCLK"])
                elif ctype in FLOPS and pin in FLOPS[ctype]["clock"]:
                    registers.extend((cell, bit_index) for bit_index in range(len(connections["Q"])))
                else:
                    raise TraceError(f"the gated clock of {gate} reaches the pin {pin} of {cell} ({ctype})")
        return registers

    def clock_ports(self, bit):
        """The input ports that a clock bit comes from, through logic and boxes, not through registers."""
        seen = set()
        ports = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.inputs:
                ports.add(self.inputs[bit][0])
                continue
            if bit not in self.driver:
                continue
            cell, pin, index = self.driver[bit]
            if self.kind(cell) in ("flop", "latch", "memory"):
                continue
            connections = self.cells[cell]["connections"]
            directions = self.cells[cell]["port_directions"]
            if self.cells[cell]["type"] in WIRES:
                stack.append(connections["A"][index])
                continue
            for input_pin, bits in connections.items():
                if directions[input_pin] == "input":
                    stack.extend(b for b in bits if not isinstance(b, str))
        return ports


def trace_reset(design, port, sources):
    """Follow one reset forward from its port bits.

    Returns targets {(cell, index): info}, the registers that the reset sets at once {(cell, index): source}, and the
    output ports reached. info holds the class and, for class b, the set registers that the target comes from."""
    set_at_once = {}
    outputs = set()
    direct = {}

    # Walk forward, noting for each bit whether only wires lie between it and the start
    def walk(start_bits, origin, record):
        queue = collections.deque((bit, True) for bit in start_bits)
        pure_seen = {}
        while queue:
            bit, pure = queue.popleft()
            if bit in pure_seen and (pure_seen[bit] or not pure):
                continue
            pure_seen[bit] = pure_seen.get(bit, False) or pure
            for name, _ in design.outputs.get(bit, []):
                outputs.add(name)
            for cell, pin, index in design.sinks.get(bit, []):
                kind = design.kind(cell)
                ctype = design.cells[cell]["type"]
                connections = design.cells[cell]["connections"]
                if kind == "box" and ctype == GATE_CELL and pin in GATE_ENABLES:
                    record(("gate", cell), False, origin)
                    continue
                if kind == "box":
                    raise TraceError(f"{origin} reaches the input {pin} of the box {cell} ({ctype})")
                if kind == "latch":
                    raise TraceError(f"{origin} reaches the pin {pin} of the latch {cell}")
                if kind == "memory":
                    raise TraceError(f"{origin} reaches the pin {pin} of the memory {cell}")
                if kind == "logic":
                    if ctype in WIRES:
                        queue.append((connections["Y"][index], pure))
                    else:
                        for out_pin, bits in connections.items():
                            if design.cells[cell]["port_directions"][out_pin] == "output":
                                queue.extend((b, False) for b in bits if not isinstance(b, str))
                    continue
                roles = FLOPS[ctype]
                width = len(connections["Q"])
                hit = [index] if pin in BITWISE_PINS else list(range(width))
                if pin in roles["clock"]:
                    raise TraceError(f"{origin} reaches the clock pin of {cell}")
                if pin in roles["async"]:
                    for bit_index in hit:
                        set_at_once.setdefault((cell, bit_index), origin)
                    continue
                for bit_index in hit:
                    record((cell, bit_index), pure and pin == "D", origin)

    def from_port(key, pure, origin):
        direct[key] = direct.get(key, True) and pure

    walk(sources, port, from_port)

    # Registers set at once pass the reset on from their Q, as do those set through them
    from_set = collections.defaultdict(set)
    done = set()
    while True:
        todo = [key for key in set_at_once if key not in done]
        if not todo:
            break
        for cell, index in todo:
            done.add((cell, index))
            variable, bit_index, width = design.register(cell, index)
            origin = f"{variable}[{bit_index}]" if width > 1 else variable
            q_bit = design.cells[cell]["connections"]["Q"][index]
            walk([q_bit], origin, lambda key, pure, source: from_set[key].add(source))

    targets = {}
    gates = {}
    for key in set(direct) | set(from_set):
        if key in set_at_once:
            continue
        if key in direct:
            info = {"class": "a" if direct[key] and key not in from_set else "c", "from": set(), "gates": set()}
        else:
            info = {"class": "b", "from": set(from_set[key]), "gates": set()}
        if key[0] == "gate":
            gates[key[1]] = info
        else:
            targets[key] = info

    # The registers behind a reached clock gate may or may not be clocked at the edge
    for gate, info in sorted(gates.items()):
        for key in design.behind_gate(gate):
            if key in set_at_once:
                continue
            target = targets.setdefault(key, {"class": info["class"], "from": set(), "gates": set()})
            if info["class"] == "c":
                target["class"] = "c"
            target["from"] |= info["from"]
            target["gates"].add(gate)
    return targets, gates, set_at_once, outputs


def describe(design, resets, clock_ports):
    """Every reset's targets, named and grouped by clock domain."""
    traced = {}
    for reset in resets:
        port = reset["port"]
        if port not in design.ports:
            raise TraceError(f"the top has no port {port}")
        sources = [bit for bit in design.ports[port]["bits"] if not isinstance(bit, str)]
        targets, gates, set_at_once, outputs = trace_reset(design, port, sources)
        domains = collections.defaultdict(list)
        gate_list = []
        for gate, info in sorted(gates.items()):
            clock_bit = design.cells[gate]["connections"]["CLK"][0]
            gate_list.append({"gate": gate, "class": info["class"], "from": sorted(info["from"]),
                              "clock": design.net_name(clock_bit),
                              "domain": ", ".join(sorted(design.clock_ports(clock_bit) & set(clock_ports))),
                              "registers": sum(1 for target in targets.values() if gate in target["gates"])})
        for (cell, index), info in sorted(targets.items()):
            variable, bit_index, width = design.register(cell, index)
            clock_bit = design.cells[cell]["connections"]["CLK"][0]
            ports = design.clock_ports(clock_bit) & set(clock_ports)
            if len(ports) != 1:
                raise TraceError(f"the clock of {variable} comes from {', '.join(sorted(ports)) or 'no clock port'}"
                                 f", not from one of {', '.join(clock_ports)}")
            polarity = design.cells[cell]["parameters"].get("CLK_POLARITY", "1")
            if int(str(polarity), 2) != 1:
                raise TraceError(f"{variable} is clocked on the falling edge, which the injector does not model")
            domains[ports.pop()].append({
                "variable": variable, "bit": bit_index, "width": width, "class": info["class"],
                "from": sorted(info["from"]), "clock": design.net_name(clock_bit), "gates": sorted(info["gates"]),
            })
        asserted = []
        for cell, index in sorted(set_at_once):
            variable, bit_index, width = design.register(cell, index)
            asserted.append({"variable": variable, "bit": bit_index, "width": width,
                             "clock": design.net_name(design.cells[cell]["connections"]["CLK"][0])})
        traced[port] = {"reset": reset, "domains": domains, "gates": gate_list, "asserted": asserted,
                        "outputs": sorted(outputs)}
    return traced


def bit_name(item):
    return f"{item['variable']}[{item['bit']}]" if item["width"] > 1 else item["variable"]


def grouped(items):
    """Target bits of one variable, class, source, clock and gate together, as (name, class, sources, clock, gates)."""
    groups = collections.OrderedDict()
    for item in items:
        key = (item["variable"], item["class"], tuple(item["from"]), item["clock"], tuple(item["gates"]))
        groups.setdefault(key, []).append(item)
    result = []
    for (variable, kind, sources, clock, gates), members in groups.items():
        width = members[0]["width"]
        name = variable if width == 1 else variable + bit_ranges([m["bit"] for m in members])
        result.append((name, kind, sources, clock, gates))
    return result


def report_text(traced, inputs):
    lines = ["Reset trace of wre_top", "", f"RTL: {inputs}", "", "Classes:"]
    lines += [f"  {kind}  {text}" for kind, text in CLASSES.items()]
    lines += ["Bit indices count from the least significant bit of the whole variable. A clock gate's enable is",
              "sampled at the rising edge of its clock, so the registers behind a reached gate are targets too.", ""]
    for port, trace in traced.items():
        lines.append(f"{port} (active {trace['reset']['active']})")
        if trace["asserted"]:
            lines.append(f"  set at once by {port}:")
            for item in trace["asserted"]:
                lines.append(f"    {bit_name(item)}  clock {item['clock']}")
        else:
            lines.append(f"  set at once by {port}: none")
        lines.append(f"  outputs reached through logic: {', '.join(trace['outputs']) or 'none'}")
        for gate in trace["gates"]:
            lines.append(f"  clock gate enable reached: {gate['class']}  {gate['gate']}  clock {gate['clock']} "
                         f"({gate['domain']})  from {', '.join(gate['from']) or port}, {gate['registers']} register "
                         "bits behind it")
        for domain in sorted(trace["domains"]):
            items = trace["domains"][domain]
            clocks = sorted({item["clock"] for item in items})
            lines.append(f"  {domain}: {len(items)} register bit{'s' if len(items) > 1 else ''}")
            for name, kind, sources, clock, gates in grouped(items):
                source = f"  from {', '.join(sources)}" if sources else ""
                behind = f"  behind {', '.join(gates)}" if gates else ""
                lines.append(f"    {kind}  {name}  clock {clock}{source}{behind}")
            first = sorted(bit_name(item) for item in items if item["class"] == "a")
            others = [item for item in items if item["class"] != "a"]
            where = f"{port} reaches {domain} ({', '.join(clocks)})"
            if not others:
                lines.append(f"  verdict: {where} through synchronizer first stages alone: {', '.join(first)}")
            else:
                variables = sorted({item["variable"] for item in others})
                sources = sorted({source for item in others for source in item["from"]})
                how = f"through logic from {', '.join(sources)}" if sources else f"through logic from {port}"
                lines.append(f"  verdict: {where} through {len(others)} bits of {len(variables)} registers other "
                             f"than synchronizer first stages, {how}: {', '.join(variables)}")
        if not trace["domains"]:
            lines.append(f"  verdict: {port} reaches no register of a functional clock")
        lines.append("")
    return "\n".join(lines)


# ==== Injector

def injector_text(traced, ports, inputs, command):
    """The bound module with the twin copy and the injection at each reset fall."""
    out = []
    emit = out.append
    width = {name: len(port["bits"]) for name, port in ports.items()}
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]

    def declared(name):
        bits = width[name]
        return f"[{bits - 1}:0] " if bits > 1 else ""

    # Refuse what the injection cannot model
    owner = {}
    for port, trace in traced.items():
        for domain, items in trace["domains"].items():
            for item in items:
                if item["class"] == "c":
                    raise TraceError(f"cannot inject: {bit_name(item)} takes {port} through logic, not through a "
                                     "register that the reset sets at once")
        for item in trace["asserted"]:
            if owner.setdefault(item["variable"], port) != port:
                raise TraceError(f"cannot inject: {item['variable']} is set at once by two resets")
        sources = collections.defaultdict(set)
        for domain, items in trace["domains"].items():
            for item in items:
                for source in item["from"]:
                    sources[source].add(domain)
        for source, domains in sources.items():
            if len(domains) > 1:
                raise TraceError(f"cannot inject: {source} reaches registers of {' and '.join(sorted(domains))}, so "
                                 "the twin cannot hold it for one domain alone")
    for port, trace in traced.items():
        for other, other_trace in traced.items():
            for domain, items in other_trace["domains"].items():
                for item in items:
                    if other != port and item["variable"] in {a["variable"] for a in trace["asserted"]}:
                        raise TraceError(f"cannot inject: {item['variable']} is set at once by {port} and is a "
                                         f"target of {other}")

    emit("// Reset metastability injector")
    emit(f"// Generated file, written by scripts/reset_trace.py from {inputs}")
    emit(f"// with {command}")
    emit("// It is written into the build folder for each run and never committed.")
    emit("")
    emit("`timescale 1ns/1ps")
    emit("")
    emit(f"module {MODULE} (")
    emit(",\n".join(f"  input logic {declared(name)}{name}" for name in ports))
    emit(");")
    emit("  localparam int REPORTS = 5;")
    emit("")
    for name in outputs:
        emit(f"  logic {declared(name)}twin_{name};")
    emit("")
    emit("  // Twin copy on the same inputs")
    emit(f"  {TOP} u_twin (")
    connections = [f"    .{name} ({'twin_' + name if name in outputs else name})" for name in ports]
    emit(",\n".join(connections))
    emit("  );")
    emit("")

    # Variables and their deposit registers
    variables = {}
    for trace in traced.values():
        for items in list(trace["domains"].values()) + [trace["asserted"]]:
            for item in items:
                variables[item["variable"]] = item["width"]
    deposit = {}
    for number, (variable, bits) in enumerate(sorted(variables.items())):
        deposit[variable] = f"value_{number}"
        emit(f"  logic [{bits - 1}:0] value_{number};  // {variable}")
    emit("")

    emit("  // Rising edges of each clock, the last two")
    for clock in FUNCTIONAL_CLOCKS:
        emit(f"  realtime {clock}_last = -1.0;")
        emit(f"  realtime {clock}_previous = -1.0;")
    emit("")
    for clock in FUNCTIONAL_CLOCKS:
        emit(f"  always @(posedge {clock}) begin")
        emit(f"    {clock}_previous = {clock}_last;")
        emit(f"    {clock}_last = $realtime;")
        emit("  end")
        emit("")

    emit("  // Counts")
    emit("  int pending = 0;")
    emit("  int diverged = 0;")
    pairs = [(port, domain) for port, trace in traced.items() for domain in sorted(trace["domains"])]
    for port, domain in pairs:
        emit(f"  int {port}_{domain}_falls = 0;")
        emit(f"  int {port}_{domain}_near = 0;")
        emit(f"  int {port}_{domain}_injected = 0;")
        emit(f"  int {port}_{domain}_registers = 0;")
    emit("  string only = \"\";")
    emit("")
    emit("  initial begin")
    emit("    void'($value$plusargs(\"metastability_only=%s\", only));")
    emit("  end")
    emit("")

    # Values from before each fall of the registers that the reset sets at once
    for port, trace in traced.items():
        if not any(item["class"] == "b" for items in trace["domains"].values() for item in items):
            continue
        asserted = sorted({item["variable"] for item in trace["asserted"]})
        emit(f"  // {port}: the registers that it sets, as they were before the fall (registers start at 0)")
        for variable in asserted:
            name = f"before_{deposit[variable]}"
            emit(f"  logic [{variables[variable] - 1}:0] {name} = '0;")
            emit(f"  always @({DUT}.{variable}) if ({port} === 1'b1) {name} = {DUT}.{variable};")
        emit("")

    # One task a reset and domain
    for port, trace in traced.items():
        active = trace["reset"]["active"]
        before = "1'b1" if active == "low" else "1'b0"
        edge = "negedge" if active == "low" else "posedge"
        asserted = sorted({item["variable"] for item in trace["asserted"]})
        for domain in sorted(trace["domains"]):
            items = trace["domains"][domain]
            sources = {source for item in items for source in item["from"]}
            held = sorted({variable for variable in asserted for source in sources
                           if source == variable or source.startswith(variable + "[")})
            prefix = f"{port}_{domain}"
            emit(f"  // {port} falling, first rising {domain} edge")
            emit(f"  task automatic {prefix}(realtime fall);")
            emit("    realtime period;")
            emit("    realtime distance;")
            emit("    int taken;")
            emit("    int changed;")
            emit("    bit near;")
            emit(f"    period = {domain}_last - {domain}_previous;")
            emit(f"    near = {domain}_previous >= 0.0;")
            for variable in held:
                emit(f"    force u_twin.{variable} = before_{deposit[variable]};")
            emit(f"    @(posedge {domain});")
            emit("    distance = $realtime - fall;")
            emit("    near = near && distance <= period / 2.0;")
            emit("    #0.001;")
            emit("    taken = 0;")
            emit("    changed = 0;")
            emit("    if (near) begin")
            for item in items:
                variable = item["variable"]
                value = deposit[variable]
                index = f"[{item['bit']}]" if item["width"] > 1 else ""
                source = before if item["class"] == "a" else f"u_twin.{variable}{index}"
                emit("      if ($urandom_range(1) == 1) begin")
                emit(f"        {value} = {DUT}.{variable};")
                emit(f"        {value}[{item['bit']}] = {source};")
                emit(f"        changed += ({value} !== {DUT}.{variable});")
                emit(f"        force {DUT}.{variable} = {value};")
                emit(f"        release {DUT}.{variable};")
                emit("        taken++;")
                emit("      end")
            emit("    end")
            emit("")
            # Each domain's task restores its own registers, so that it never releases the hold of another's
            emit("    // Make the twin equal to the design again")
            for variable in held:
                emit(f"    release u_twin.{variable};")
            for variable in sorted(set(held) | {item["variable"] for item in items}):
                value = deposit[variable]
                emit(f"    {value} = {DUT}.{variable};")
                emit(f"    force u_twin.{variable} = {value};")
                emit(f"    release u_twin.{variable};")
            emit(f"    {prefix}_falls++;")
            emit("    if (near) begin")
            emit(f"      {prefix}_near++;")
            emit(f"      {prefix}_registers += taken;")
            emit(f"      if (changed > 0) {prefix}_injected++;")
            emit(f"      $display(\"%0.3f ns: metastability: {port} fell, {domain} edge %0.3f ns later "
                 f"(period %0.3f ns): %0d of {len(items)} register bits took the value from before the fall, "
                 f"%0d changed\", fall, distance, period, taken, changed);")
            emit(f"    end else if ({domain}_previous < 0.0) begin")
            emit(f"      $display(\"%0.3f ns: metastability: {port} fell, {domain} edge %0.3f ns later, "
                 f"before its period was measured: nothing injected\", fall, distance);")
            emit("    end else begin")
            emit(f"      $display(\"%0.3f ns: metastability: {port} fell, {domain} edge %0.3f ns later "
                 f"(period %0.3f ns), over half the period: nothing injected\", fall, distance, period);")
            emit("    end")
            emit("    pending--;")
            emit("  endtask")
            emit("")
        emit(f"  always @({edge} {port}) begin")
        emit("    realtime fall;")
        emit("    fall = $realtime;")
        for domain in sorted(trace["domains"]):
            emit("    pending++;")
        emit("    fork")
        for domain in sorted(trace["domains"]):
            emit(f"      {port}_{domain}(fall);")
        emit("    join_none")
        emit("  end")
        emit("")

    emit("  // Compare the outputs of both copies away from the falls")
    emit("  always @(negedge clk or negedge hclk) begin")
    emit("    if (pending == 0) begin")
    for name in outputs:
        emit(f"      if ({name} !== twin_{name}) begin")
        emit("        diverged++;")
        emit("        if (diverged <= REPORTS) begin")
        emit(f"          $error(\"%0.3f ns: metastability: FAIL, twin diverged at {name}, so the target list "
             "misses a register\", $realtime);")
        emit("        end")
        emit("      end")
    emit("    end")
    emit("  end")
    emit("")

    emit("  // Totals and the verdict")
    emit("  final begin")
    emit("    string missing;")
    emit("    missing = \"\";")
    for port, domain in pairs:
        prefix = f"{port}_{domain}"
        emit(f"    $display(\"metastability: {port} at {domain}: %0d falls, %0d within half a period of the edge, "
             f"%0d with a register bit changed to its value from before, %0d bits taken in all\", {prefix}_falls, "
             f"{prefix}_near, {prefix}_injected, {prefix}_registers);")
        emit(f"    if ({prefix}_injected == 0 && (only == \"\" || only == \"{port}\")) "
             f"missing = {{missing, \" {port} at {domain}\"}};")
    emit("    if (diverged != 0) begin")
    emit("      $error(\"metastability: FAIL, the twin diverged from the design in %0d comparisons\", diverged);")
    emit("    end else if (missing != \"\") begin")
    emit("      $error(\"metastability: FAIL, no injection into%s\", missing);")
    emit("    end else begin")
    emit("      $display(\"metastability: PASS\");")
    emit("    end")
    emit("  end")
    emit("")
    emit("endmodule")
    emit("")
    emit(f"bind {BENCH} {MODULE} u_{MODULE} (.*);")
    emit("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replace", nargs="*", default=[], help="RTL files in place of those of the same name")
    parser.add_argument("--work", default="build/metastability", help="folder of the Yosys run")
    parser.add_argument("--report", help="trace report to write")
    parser.add_argument("--injector", help="injector module to write")
    arguments = parser.parse_args()

    with open("designs/wre_top.json") as handle:
        design_file = json.load(handle)
    resets = [design_file["reset"]] + design_file.get("more_resets", [])
    clock_ports = [clock["port"] for clock in design_file["clocks"] if clock["port"] in FUNCTIONAL_CLOCKS]
    if sorted(clock_ports) != sorted(FUNCTIONAL_CLOCKS):
        fail(f"designs/wre_top.json does not list the clocks {', '.join(FUNCTIONAL_CLOCKS)}")

    # Read the RTL flat
    files = design_sources(arguments.replace)
    with open(CELLS) as handle:
        cells = re.findall(r"^module\s+(\w+)", handle.read(), re.MULTILINE)
    boxes = [name for name in design_file["macros"]] + cells
    os.makedirs(arguments.work, exist_ok=True)
    netlist = os.path.join(arguments.work, "flat.json")
    log = os.path.join(arguments.work, "flat.log")
    shared = [os.path.abspath(CELLS)] + [os.path.abspath(path) for path in MACROS]
    script = "; ".join([
        slang_command(shared + files, TOP, boxes),
        f"hierarchy -top {TOP}",
        "proc",
        "flatten",
        f"write_json {netlist}",
    ])
    replaced = ", ".join(arguments.replace)
    inputs = "the RTL files of designs/wre_top.json" + (f", with {replaced} in their place" if replaced else "")
    say(f"reading {inputs} flat, with {', '.join(boxes)} as boxes")
    if run(["yosys", "-p", script], log) != 0:
        for line in log_lines(log, errors_only=True):
            print(line, flush=True)
        fail(f"yosys could not read the top, log in {log}")
    with open(netlist) as handle:
        module = json.load(handle)["modules"].get(TOP)
    if module is None:
        fail(f"the flat netlist has no module {TOP}")

    try:
        design = Design(module)
        traced = describe(design, resets, clock_ports)
    except TraceError as error:
        fail(str(error))

    text = report_text(traced, inputs)
    for line in text.splitlines():
        if line.startswith("  verdict: "):
            say(line.strip())
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
        say(f"trace written to {arguments.report}")
    if arguments.injector:
        command = " ".join(["python3", "scripts/reset_trace.py"] + sys.argv[1:])
        try:
            injector = injector_text(traced, module["ports"], inputs, command)
        except TraceError as error:
            fail(str(error))
        with open(arguments.injector, "w") as handle:
            handle.write(injector)
        say(f"injector written to {arguments.injector}")


if __name__ == "__main__":
    main()
