#!/usr/bin/env python3
"""Power breakdown of one level."""

import argparse
import collections
import json
import math
import os
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SUM_TOLERANCE = 0.01

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACRO_CELL = re.compile(r"^(fakeram7_|fakeregfile_|wre_tile$)")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER_CELL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Clock roots by port name. Every register and clock gate must be reached from
# one of them, so a port missing here fails the run instead of shrinking the tree.
CLOCK_PORT = re.compile(r"^(clk|hclk|scan_clk(_g\d+)?)$")

# Names of the buffers that port buffering and timing repair insert
REPAIR_NAME = re.compile(r"^(hold|rebuffer|input|output|split|wire|load_slew)\d+$")

STATEMENT_HEAD = re.compile(r"^\s*(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*$", re.S)


class InputError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else None


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: cannot be read as a sign-off report ({error})")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{path}: the sign-off report has no figure {name}")
    return report


def read_instances(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: cannot be read ({error})")
    if not lines:
        raise InputError(f"{path}: the file is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise InputError(f"{path}:1: no column {', '.join(missing)} in the header")
    index = {column: header.index(column) for column in COLUMNS}

    # Parse every row, and refuse the table on the first bad one
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: cannot parse the row, {len(fields)} fields for {len(header)} columns")
        instance, cell = fields[index["instance"]], fields[index["cell"]]
        if not instance or not cell:
            raise InputError(f"{path}:{number}: cannot parse the row, the instance or cell is empty")
        try:
            power = [float(fields[index[column]]) for column in COLUMNS[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse the power figures of {instance}")
        # Liberty's internal energy can be negative on an arc, so a part may be too; switching, leakage and the
        # total may not.
        if not all(math.isfinite(value) for value in power) or min(power[1:]) < 0.0:
            raise InputError(f"{path}:{number}: the power of {instance} is not finite, or a part other than internal "
                             f"power is negative")
        internal, switching, leakage, total = power
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise InputError(f"{path}:{number}: the parts of {instance} do not add up to its total")
        if instance in rows:
            raise InputError(f"{path}:{number}: {instance} is listed twice")
        rows[instance] = (cell, internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path}: no instance rows")
    return rows


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: cannot be read ({error})")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    # Split into statements, keeping ports and cell instances
    module = None
    ports = {}
    cells = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("wire", "endmodule"):
            continue
        if words[0] == "assign":
            raise InputError(f"{path}: assign statements are not supported ({' '.join(words[:4])})")
        if words[0] == "module":
            if module is not None:
                raise InputError(f"{path}: more than one module, and a flat netlist is needed")
            module = words[1].split("(")[0]
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        head = STATEMENT_HEAD.match(statement)
        if not head:
            raise InputError(f"{path}: cannot parse the statement '{' '.join(words[:3])} ...'")
        cell, instance, body = head.group(1), unescape(head.group(2)), head.group(3)
        pins = {}
        for pin, expression in PIN.findall(body):
            nets = [unescape(net) for net in expression.strip().strip("{}").split(",") if net.strip()]
            pins[pin] = [net for net in nets if not re.match(r"^\d+'[bh]", net)]
        cells[instance] = (cell, pins)
    if module is None or not cells:
        raise InputError(f"{path}: no module with cell instances")
    return module, ports, cells


def classify_cell(cell):
    if MACRO_CELL.match(cell):
        return "macro"
    if not VT_SUFFIX.search(cell):
        raise InputError(f"cell {cell} is neither a standard cell of the kit nor a known macro")
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if CLOCK_GATE_CELL.match(cell):
        return "clock gate"
    if REGISTER_CELL.match(cell):
        return "register"
    return "logic"


def build_graph(cells, kinds):
    drivers = {}
    loads = collections.defaultdict(list)
    for instance, (cell, pins) in cells.items():
        kind = kinds[instance]
        if kind == "physical":
            continue
        # Spare cells drive nothing, so their outputs are open in the netlist.
        if instance.startswith("spare_"):
            continue
        if kind != "macro" and not any(pin in OUTPUT_PINS for pin in pins):
            raise InputError(f"{instance} ({cell}) has no output pin that the script knows")
        for pin, nets in pins.items():
            for net in nets:
                if kind != "macro" and pin in OUTPUT_PINS:
                    drivers[net] = instance
                else:
                    loads[net].append((instance, pin))
    return drivers, loads


def output_nets(cells, instance):
    return [net for pin, nets in cells[instance][1].items() if pin in OUTPUT_PINS for net in nets]


def trace_clocks(ports, cells, kinds, drivers, loads):
    """Return the clock-path cells and clock gates, each with the gate, clock mux or root port whose group it is in."""
    roots = sorted(port for port, direction in ports.items() if direction == "input" and CLOCK_PORT.match(port))
    if not roots:
        raise InputError("no clock port (clk, hclk, scan_clk, scan_clk_gN) in the netlist")

    # Walk forward from the ports through buffers, inverters, muxes and gate outputs. A cell is on the clock
    # path only if it also leads on to a register, gate or macro clock pin, checked below.
    owner = {}
    clock_nets = set()
    queue = collections.deque((port, f"root {port}") for port in roots)
    while queue:
        net, label = queue.popleft()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in loads.get(net, []):
            kind = kinds[instance]
            if instance in owner or kind not in ("logic", "clock gate") or kind == "clock gate" and pin != "CLK":
                continue
            buffer = kind == "logic" and BUFFER_CELL.match(cells[instance][0])
            owner[instance] = label if buffer else instance
            queue.extend((out, owner[instance]) for out in output_nets(cells, instance))

    # Keep only cells that lead to a clock pin, so that logic using a clock as data is left out
    stack = []
    for net in clock_nets:
        for load, pin in loads.get(net, []):
            if kinds[load] == "macro" or kinds[load] in ("register", "clock gate") and pin == "CLK":
                stack.append(drivers.get(net))
    useful = set()
    while stack:
        instance = stack.pop()
        if instance not in owner or instance in useful:
            continue
        useful.add(instance)
        for pin, nets in cells[instance][1].items():
            if pin not in OUTPUT_PINS:
                stack.extend(drivers.get(net) for net in nets if net in clock_nets)
    clock = {instance: group for instance, group in owner.items() if instance in useful}

    # Check that the tree reaches every register and gate
    for instance, (cell, pins) in cells.items():
        if kinds[instance] in ("register", "clock gate") and not instance.startswith("spare_"):
            nets = pins.get("CLK")
            if not nets or nets[0] not in clock_nets:
                raise InputError(f"the clock pin of {instance} ({cell}) is not reached from a clock port")
    return clock


def attribute_logic(module, ports, cells, kinds, drivers, clock):
    """Charge each logic cell to the unit of the registers, macros or output ports that its output reaches first."""
    label = {}
    frontier = collections.defaultdict(collections.Counter)

    # Seed with the nets at the inputs of registers, clock-path cells, macros and output ports
    for instance, (cell, pins) in cells.items():
        kind = kinds[instance]
        if kind == "physical" or kind == "logic" and instance not in clock:
            continue
        unit = unit_of(instance) or (f"{instance} inputs" if kind == "macro" else f"{module} top-level registers")
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            for net in nets:
                if net in drivers:
                    frontier[drivers[net]][unit] += 1
    for port, direction in ports.items():
        if direction == "output" and port in drivers:
            frontier[drivers[port]]["output ports"] += 1

    # Walk backward one logic level at a time, and break ties by the most endpoints
    while frontier:
        reached = {}
        for instance, votes in frontier.items():
            if instance in label or kinds[instance] != "logic" or instance in clock:
                continue
            reached[instance] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        label.update(reached)
        frontier = collections.defaultdict(collections.Counter)
        for instance, unit in reached.items():
            for pin, nets in cells[instance][1].items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    if net in drivers:
                        frontier[drivers[net]][unit] += 1
    return label


def percent(value, total):
    return f"{100.0 * value / total:.1f}%" if total > 0 else "n/a"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def table(title, rows, total, note=None, digits=4):
    lines = [f"### {title}", "", "| row | mW | share |", "|---|---:|---:|"]
    for name, value in rows:
        lines.append(f"| {name} | {1e3 * value:.{digits}f} | {percent(value, total)} |")
    if note:
        lines += ["", note]
    return "\n".join(lines) + "\n"


def by_power(sums):
    return sorted(sums, key=lambda name: (-sums[name], name))


def breakdown(report_path, instances_path, netlist_path):
    report = read_report(report_path)
    print(f"power_breakdown: reading {instances_path}")
    rows = read_instances(instances_path)
    print(f"power_breakdown: {len(rows)} instances; reading {netlist_path}")
    module, ports, cells = read_netlist(netlist_path)
    print(f"power_breakdown: {module}, {len(cells)} cell instances and {len(ports)} port bits in the netlist")
    if report.get("top") not in (None, module):
        raise InputError(f"{report_path} is a run of {report.get('top')}, and the netlist is {module}")

    # Match the power table to the netlist
    kinds = {}
    for instance, (cell, *_) in rows.items():
        kinds[instance] = classify_cell(cell)
        if instance not in cells:
            if kinds[instance] != "physical":
                raise InputError(f"{instance} ({cell}) of the power table is not in the netlist")
        elif cells[instance][0] != cell:
            raise InputError(f"{instance} is a {cell} in the power table and a {cells[instance][0]} in the netlist")
    for instance, (cell, _) in cells.items():
        if instance not in rows:
            raise InputError(f"{instance} ({cell}) of the netlist has no row in the power table")

    drivers, loads = build_graph(cells, kinds)
    clock = trace_clocks(ports, cells, kinds, drivers, loads)
    label = attribute_logic(module, ports, cells, kinds, drivers, clock)
    print(f"power_breakdown: {len(clock)} cells on clock paths, {len(label)} logic cells charged to units")

    # Sort every standard cell into one row of each table
    result = {"module": module, "report": report, "charged": 0.0}
    for name in ("groups", "registers", "register_units", "repair_units", "clock_groups", "leakage"):
        result[name] = collections.defaultdict(float)
    for name in ("counts", "register_counts", "repair_counts", "leakage_counts"):
        result[name] = collections.Counter()
    result["clock_cells"] = collections.defaultdict(collections.Counter)
    for instance, (cell, internal, switching, leak, total) in rows.items():
        kind = kinds[instance]
        if kind == "macro":
            continue
        vt = VT_NAMES[VT_SUFFIX.search(cell).group(1)]
        result["leakage"][vt] += leak
        if kind != "physical":
            result["leakage_counts"][vt] += 1
        repair = REPAIR_NAME.match(instance)
        if kind == "physical":
            row = "Fill, decap and tap cells"
        elif instance.startswith("spare_"):
            row = "Spare cells, tied and unclocked"
        elif kind == "clock gate":
            row = "Clock gates (ICG)"
        elif instance in clock:
            row = "Clock tree buffers and inverters" if BUFFER_CELL.match(cell) else "Clock muxes on the clock path"
        elif kind == "register":
            row = "Registers, clock pins included"
            for part, value in (("internal", internal), ("switching", switching), ("leakage", leak)):
                result["registers"][part] += value
            unit = unit_of(instance) or f"{module} top-level registers"
            result["register_units"][unit] += total
            result["register_counts"][unit] += 1
        elif repair and unit_of(instance) is None:
            row = f"Repair buffers: {repair.group(1)}"
            unit = label.get(instance, "no register or port")
            result["repair_units"][unit] += total
            result["repair_counts"][unit] += 1
        elif unit_of(instance):
            row = f"Logic: {unit_of(instance)}"
        elif instance in label:
            row = f"Logic: {label[instance]}"
            result["charged"] += total
        else:
            row = "Logic reaching no register or port"
        result["groups"][row] += total
        result["counts"][row] += 1

        # Charge each gate and clock-path cell to the gate, mux or port above it
        if instance in clock:
            group = clock[instance]
            source = "root" if group.startswith("root ") else "gate" if kinds[group] == "clock gate" else "mux"
            key = (re.sub(r"\[\d+\]", "[*]", group), source)
            result["clock_groups"][key] += total
            result["clock_cells"][key][source if instance == group else "tree"] += 1

    result["cell_total"] = sum(result["groups"].values())
    figures = report["figures"]
    result["expected"] = 1e-3 * (figures["power_mw"] - figures["macro_power_mw"])
    return result


def render(result):
    module, report, groups, counts = result["module"], result["report"], result["groups"], result["counts"]
    cell_total = result["cell_total"]

    # List clock, registers, logic by power, then repair buffers
    order = ["Clock tree buffers and inverters", "Clock muxes on the clock path", "Clock gates (ICG)",
             "Registers, clock pins included"]
    logic = [name for name in by_power(groups) if name.startswith("Logic")]
    repair = [name for name in by_power(groups) if name.startswith("Repair")]
    names = [name for name in order if name in groups] + logic + repair
    names += [name for name in groups if name not in names and groups[name] > 0.0]
    rows = [(f"{name} ({counts[name]})", groups[name]) for name in names]
    rows.append(("Total", cell_total))
    text = [f"## {module}: full-load standard-cell power, run '{report.get('name')}'", ""]
    text.append(table("By group (cell count in parentheses)", rows, cell_total,
                      "Logic cells without a hierarchical name are charged to the unit of the registers, macros or "
                      "output ports that their output reaches through the fewest cells "
                      f"({1e3 * result['charged']:.4f} mW of the logic rows). Register internal power includes "
                      "the clock pin, which the power table cannot separate."))

    # Split registers by component and by unit
    registers = result["registers"]
    rows = [(part, registers[part]) for part in ("internal", "switching", "leakage")]
    rows.append(("Registers", sum(registers.values())))
    text.append(table("Registers (share of the level's standard-cell power)", rows, cell_total))
    units = result["register_units"]
    rows = [(f"{unit} ({result['register_counts'][unit]})", units[unit]) for unit in by_power(units)]
    text.append(table("Registers by unit (register count in parentheses)", rows, cell_total))

    # Split repair buffers by the unit they feed
    units = result["repair_units"]
    rows = [(f"{unit} ({result['repair_counts'][unit]})", units[unit]) for unit in by_power(units)]
    text.append(table("Repair buffers by the unit that they feed (buffer count in parentheses)", rows, cell_total))

    # Group clock gates and muxes with the tree below each
    clock_groups = result["clock_groups"]
    rows = []
    for group, source in by_power(clock_groups):
        cells = result["clock_cells"][group, source]
        parts = {"root": ["ungated"], "gate": [plural(cells["gate"], "gate")], "mux": ["clock mux"]}[source]
        parts.append(plural(cells["tree"], "tree cell"))
        rows.append((f"{group} ({', '.join(parts)})", clock_groups[group, source]))
    text.append(table("Clock gates and the tree below each, by gate group", rows, cell_total,
                      "Each tree cell counts under the nearest clock gate, clock mux or clock port above it."))

    # Sum leakage by threshold voltage
    leakage = result["leakage"]
    leakage_total = sum(leakage.values())
    rows = [(f"{vt} ({plural(result['leakage_counts'][vt], 'cell')})", leakage[vt]) for vt in ("RVT", "LVT", "SLVT")]
    rows.append(("Standard-cell leakage", leakage_total))
    text.append(table("Leakage by threshold voltage (share of the standard-cell leakage)", rows, leakage_total,
                      "Fill, decap and tap cells are not counted.", digits=6))

    # Quote the sign-off groups for comparison
    figures = report["figures"]
    text.append(f"The sign-off report's own groups are clock {figures.get('clock_power_mw', math.nan):.4f} mW, "
                f"sequential {figures.get('sequential_power_mw', math.nan):.4f} mW and combinational "
                f"{figures.get('combinational_power_mw', math.nan):.4f} mW, with macros at "
                f"{figures['macro_power_mw']:.4f} mW left out.\n")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", help="sign-off run folder of the level (report.json, power/instances.tsv "
                                               "and layout/final.v)")
    parser.add_argument("--report", help="sign-off report.json")
    parser.add_argument("--instances", help="power table of every instance (instances.tsv)")
    parser.add_argument("--netlist", help="the flat netlist that the power run read")
    parser.add_argument("--output", help="also write the tables to this file")
    arguments = parser.parse_args()

    # Take each input from its option or from the run folder
    paths = {}
    defaults = {"report": "report.json", "instances": os.path.join("power", "instances.tsv"),
                "netlist": os.path.join("layout", "final.v")}
    for name, default in defaults.items():
        paths[name] = getattr(arguments, name) or (os.path.join(arguments.run, default) if arguments.run else None)
    missing = [name for name, path in paths.items() if not path]
    if missing:
        print(f"FAIL  no {', '.join(missing)} given; name a run folder or each file")
        print("power_breakdown: FAIL")
        return 1

    # Remove an old table first, so that a failed run leaves none behind
    if arguments.output and os.path.exists(arguments.output):
        os.remove(arguments.output)

    try:
        result = breakdown(paths["report"], paths["instances"], paths["netlist"])
    except InputError as error:
        print(f"FAIL  {error}")
        print("power_breakdown: FAIL, no breakdown from these inputs")
        return 1

    # Check the rows against the report before printing any table
    cell_total, expected = result["cell_total"], result["expected"]
    if expected <= 0.0 or abs(cell_total - expected) > SUM_TOLERANCE * expected:
        print(f"FAIL  the rows add up to {1e3 * cell_total:.4f} mW and the report's standard-cell power "
              f"(power_mw - macro_power_mw) is {1e3 * expected:.4f} mW")
        print("power_breakdown: FAIL")
        return 1
    text = render(result)
    print(text)
    if arguments.output:
        with open(arguments.output, "w") as out:
            out.write(text)
        print(f"power_breakdown: tables written to {arguments.output}")
    print(f"PASS  rows add up to {1e3 * cell_total:.4f} mW against the report's {1e3 * expected:.4f} mW "
          f"({percent(abs(cell_total - expected), expected)} apart, at most {100 * SUM_TOLERANCE:.0f}%)")
    print("power_breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
