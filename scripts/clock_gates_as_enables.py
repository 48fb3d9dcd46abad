#!/usr/bin/env python3
"""Clock gates read as enables, in a flat Yosys JSON netlist of a formal harness."""

import argparse
import json
import sys

GATE_CELL = "ICGx1_ASAP7_75t_R"
FLIP_FLOPS = {"$dff"}
OTHER_STORAGE = {"$adff", "$aldff", "$dffsr", "$adffe", "$aldffe", "$dffsre", "$dffe", "$sdff", "$sdffe", "$sdffce",
                 "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2"}


def fail(text):
    print(f"clock gates as enables: FAIL, {text}", flush=True)
    sys.exit(1)


def progress(text):
    print(f"clock gates as enables: {text}", flush=True)


class Netlist:
    def __init__(self, netlist, top):
        self.netlist = netlist
        self.modules = netlist["modules"]
        if top not in self.modules:
            fail(f"no module {top} in the netlist")
        self.module = self.modules[top]
        self.cells = self.module["cells"]
        self.highest = 1
        for net in self.module["netnames"].values():
            self.highest = max([self.highest] + [bit for bit in net["bits"] if isinstance(bit, int)])
        for cell in self.cells.values():
            for bits in cell["connections"].values():
                self.highest = max([self.highest] + [bit for bit in bits if isinstance(bit, int)])
        self.serial = 0

    def new_bits(self, count):
        bits = list(range(self.highest + 1, self.highest + 1 + count))
        self.highest += count
        return bits

    def add_cell(self, prefix, kind, connections, directions, parameters):
        self.serial += 1
        name = f"{prefix}${self.serial}"
        self.cells[name] = {
            "hide_name": 0,
            "type": kind,
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }
        return name

    def unary(self, kind, bits, prefix):
        output = self.new_bits(1)
        self.add_cell(prefix, kind, {"A": list(bits), "Y": output}, {"A": "input", "Y": "output"},
                      {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": 1})
        return output[0]

    def binary(self, kind, left, right, prefix):
        output = self.new_bits(1)
        self.add_cell(prefix, kind, {"A": list(left), "B": list(right), "Y": output},
                      {"A": "input", "B": "input", "Y": "output"},
                      {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(left), "B_WIDTH": len(right), "Y_WIDTH": 1})
        return output[0]

    def add_input(self, name, bits):
        if name in self.module["ports"]:
            fail(f"the port {name} exists already")
        self.module["ports"][name] = {"direction": "input", "bits": list(bits)}
        self.module["netnames"][name] = {"hide_name": 0, "bits": list(bits), "attributes": {}}

    def is_box(self, cell):
        definition = self.modules.get(cell["type"])
        return definition is not None and str(definition.get("attributes", {}).get("blackbox", "0")).lstrip("0") != ""

    def net_bit(self, name):
        net = self.module["netnames"].get(name)
        if net is None or len(net["bits"]) != 1:
            fail(f"the harness has no one-bit net {name}")
        return net["bits"][0]

    def substitute(self, mapping):
        for cell in self.cells.values():
            for pin, bits in cell["connections"].items():
                cell["connections"][pin] = [mapping.get(bit, bit) for bit in bits]
        for net in self.module["netnames"].values():
            net["bits"] = [mapping.get(bit, bit) for bit in net["bits"]]
        for port in self.module["ports"].values():
            port["bits"] = [mapping.get(bit, bit) for bit in port["bits"]]


def parse_conditions(items):
    """CELL.PIN=COND1&COND2: compare PIN only while every named one-bit pin is high."""
    conditions = {}
    for item in items:
        try:
            target, needed = item.split("=", 1)
            cell_type, pin = target.rsplit(".", 1)
        except ValueError:
            fail(f"cannot read the box condition {item}")
        conditions[(cell_type, pin)] = needed.split("&")
    return conditions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, help="the one clock input that every flip-flop must end on")
    parser.add_argument("--pair", nargs=2, metavar=("OLD", "NEW"),
                        help="instances of the two designs whose boxes share their outputs and compare their inputs")
    parser.add_argument("--box-condition", action="append", default=[], metavar="TYPE.PIN=PIN&PIN",
                        help="a box input compared only while the named pins of the new design's box are high")
    parser.add_argument("--free-boxes", action="store_true", help="boxes' outputs become free inputs")
    parser.add_argument("--checking", default="checking", help="net that enables the box comparisons")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.input) as handle:
        design = Netlist(json.load(handle), arguments.top)
    cells = design.cells

    # Collect the gates
    gates = {}
    for name, cell in cells.items():
        if cell["type"] != GATE_CELL:
            continue
        connection = cell["connections"]
        if any(len(connection.get(pin, [])) != 1 for pin in ("CLK", "ENA", "SE", "GCLK")):
            fail(f"gate {name} has a pin of other than one bit")
        gates[connection["GCLK"][0]] = (name, connection["CLK"][0], connection["ENA"][0], connection["SE"][0])
    progress(f"{len(gates)} clock gates in {arguments.top}")

    # Resolve each gated clock to its root clock and its whole enable
    resolved = {}

    def resolve(bit, depth=0):
        if bit not in gates:
            return bit, None
        if bit in resolved:
            return resolved[bit]
        if depth > 8:
            fail("clock gates nest more than eight deep")
        name, clock, enable, test_enable = gates[bit]
        root, outer = resolve(clock, depth + 1)
        own = design.binary("$or", [enable], [test_enable], f"$enable${name}")
        whole = own if outer is None else design.binary("$and", [own], [outer], f"$nested${name}")
        resolved[bit] = (root, whole)
        return resolved[bit]

    for bit in gates:
        resolve(bit)

    # Pair the boxes of the two designs
    boxes = [name for name, cell in cells.items() if design.is_box(cell) and cell["type"] != GATE_CELL]
    conditions = parse_conditions(arguments.box_condition)
    if arguments.pair:
        old_prefix, new_prefix = (prefix + "." for prefix in arguments.pair)
        checking = design.net_bit(arguments.checking)
        mapping = {}
        pairs = []
        for name in boxes:
            if name.startswith(new_prefix):
                partner = old_prefix + name[len(new_prefix):]
                if partner not in cells:
                    fail(f"the box {name} has no partner {partner}")
                pairs.append((cells[partner], cells[name], name[len(new_prefix):]))
            elif not name.startswith(old_prefix):
                fail(f"the box {name} belongs to neither design")
            elif new_prefix + name[len(old_prefix):] not in cells:
                fail(f"the box {name} has no partner in the new design")
        compared = 0
        for old, new, instance in pairs:
            if set(old["connections"]) != set(new["connections"]):
                fail(f"the boxes {instance} have other pins in the two designs")
            for pin, new_bits in new["connections"].items():
                old_bits = old["connections"][pin]
                if len(old_bits) != len(new_bits):
                    fail(f"the pin {pin} of the boxes {instance} has other widths")
                direction = new["port_directions"].get(pin)
                if direction == "output":
                    if any(not isinstance(bit, int) for bit in new_bits + old_bits):
                        fail(f"the output {pin} of the boxes {instance} drives a constant")
                    for old_bit, new_bit in zip(old_bits, new_bits):
                        mapping[old_bit] = new_bit
                    design.add_input(f"box${instance}${pin}", new_bits)
                    continue
                if direction != "input":
                    fail(f"the pin {pin} of the boxes {instance} is neither input nor output")

                # A gated clock is compared by its root and its enable.
                old_read, new_read = [], []
                for old_bit, new_bit in zip(old_bits, new_bits):
                    if old_bit not in gates and new_bit not in gates:
                        old_read.append(old_bit)
                        new_read.append(new_bit)
                        continue
                    old_root, old_enable = resolve(old_bit)
                    new_root, new_enable = resolve(new_bit)
                    if old_root != new_root:
                        fail(f"the clock pin {pin} of the boxes {instance} comes from other roots")
                    old_read.append("1" if old_enable is None else old_enable)
                    new_read.append("1" if new_enable is None else new_enable)
                equal = design.binary("$eq", old_read, new_read, f"$box_equal${instance}${pin}")
                needed = conditions.get((new["type"], pin)) or conditions.get((old["type"], pin))
                if needed:
                    enables = []
                    for condition in needed:
                        bits = new["connections"].get(condition)
                        if bits is None or len(bits) != 1:
                            fail(f"the condition {condition} is no one-bit pin of {instance}")
                        enables.append(bits[0])
                    idle = design.unary("$logic_not", [design.unary("$reduce_and", enables, "$box_when")],
                                        "$box_idle")
                    equal = design.binary("$logic_or", [idle], [equal], f"$box_kept${instance}${pin}")
                design.add_cell(f"$box_check${instance}${pin}", "$assert", {"A": [equal], "EN": [checking]},
                                {"A": "input", "EN": "input"}, {})
                compared += 1
        for old, new, instance in pairs:
            del cells[old_prefix + instance]
            del cells[new_prefix + instance]
        design.substitute(mapping)
        progress(f"{len(pairs)} boxes paired, {compared} box inputs compared, their outputs shared")
    elif arguments.free_boxes:
        for name in boxes:
            cell = cells.pop(name)
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    if any(not isinstance(bit, int) for bit in bits):
                        fail(f"the output {pin} of the box {name} drives a constant")
                    design.add_input(f"box${name}${pin}", bits)
        progress(f"{len(boxes)} boxes taken out, their outputs free")
    elif boxes:
        fail(f"{len(boxes)} boxes, but neither --pair nor --free-boxes")

    # Read gated flip-flops as flip-flops on the root clock with a hold multiplexer
    roots = set()
    rewritten = 0
    for name in list(cells):
        cell = cells[name]
        kind = cell["type"]
        if kind in OTHER_STORAGE:
            fail(f"{name} is a {kind}, which this reading does not take; run dffunmap first")
        if kind not in FLIP_FLOPS:
            continue
        if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
            fail(f"{name} takes the falling edge")
        root, enable = resolve(cell["connections"]["CLK"][0])
        roots.add(root)
        if enable is None:
            continue
        width = len(cell["connections"]["D"])
        held = design.new_bits(width)
        design.add_cell(f"$hold${name}", "$mux",
                        {"A": cell["connections"]["Q"], "B": cell["connections"]["D"], "S": [enable], "Y": held},
                        {"A": "input", "B": "input", "S": "input", "Y": "output"}, {"WIDTH": width})
        cell["connections"]["D"] = held
        cell["connections"]["CLK"] = [root]
        rewritten += 1

    # A gated clock may reach flip-flops alone
    for name, cell in cells.items():
        if cell["type"] == GATE_CELL or (cell["type"] in FLIP_FLOPS):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits):
                fail(f"a gated clock reaches {name} pin {pin}, which is no flip-flop's clock")
    for port_name, port in design.module["ports"].items():
        if port["direction"] == "output" and any(bit in gates for bit in port["bits"]):
            fail(f"a gated clock leaves the harness on {port_name}")
    for name, _, _, _ in gates.values():
        del cells[name]

    # Every flip-flop must end on the named clock
    clock_port = design.module["ports"].get(arguments.clock)
    if clock_port is None or clock_port["direction"] != "input" or len(clock_port["bits"]) != 1:
        fail(f"{arguments.clock} is no one-bit input of {arguments.top}")
    others = roots - {clock_port["bits"][0]}
    if others:
        fail(f"{len(others)} flip-flop clocks do not come from {arguments.clock}")

    with open(arguments.output, "w") as handle:
        json.dump(design.netlist, handle)
    progress(f"{rewritten} flip-flops behind gates now hold by a multiplexer, every flip-flop on {arguments.clock}")


if __name__ == "__main__":
    main()
