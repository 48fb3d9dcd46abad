#!/usr/bin/env python3
"""Spare-cell clusters of a routed level."""

import argparse
import os
import re
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_netlist import InputError, read_text, unescape  # noqa: E402

LEVELS = {"tile": ("wre_tile", 20.0), "top": ("wre_top", 30.0)}

# Cells of one cluster: master and the roles that it takes
CLUSTER_MIX = {
    "SDFHx1_ASAP7_75t_R": ("sdff0", "sdff1"),
    "DFFHQNx1_ASAP7_75t_R": ("dff0", "dff1"),
    "NAND2x1_ASAP7_75t_R": ("nand0", "nand1", "nand2"),
    "NOR2x1_ASAP7_75t_R": ("nor0", "nor1", "nor2"),
    "INVx1_ASAP7_75t_R": ("inv0", "inv1", "inv2"),
    "AO21x1_ASAP7_75t_R": ("ao0",),
    "OA21x2_ASAP7_75t_R": ("oa0",),
    "XOR2x1_ASAP7_75t_R": ("xor0",),
    "BUFx2_ASAP7_75t_R": ("buf0",),
    "TIEHIx1_ASAP7_75t_R": ("tiehi0",),
    "TIELOx1_ASAP7_75t_R": ("tielo0", "tielo1"),
}
ROLE_MASTER = {role: master for master, roles in CLUSTER_MIX.items() for role in roles}

# Tie cells: the net that each one drives, and its output pin
TIE_CELLS = {"tiehi0": ("tie_hi0", "H"), "tielo0": ("tie_lo0", "L"), "tielo1": ("tie_lo1", "L")}

SPARE_NAME = re.compile(r"spare_(c\d{3})_([a-z]+\d+)$")
TIE_NET_NAME = re.compile(r"spare_(c\d{3})_(tie_\w+)$")
NOT_CELLS = ("FILLER", "DECAP", "TAPCELL")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Lines printed for each kind of failure, after which the rest are only counted
SHOWN_PER_KIND = 20


# ==== LEF

def read_lef(paths):
    """Return the class, size in um and signal pins of each macro in the LEF files."""
    masters = {}
    for path in paths:
        master = pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) == 2:
                master = {"name": words[1], "class": None, "size": None, "pins": {}}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                master["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "CLASS" and pin is None and master["class"] is None:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE" and pin is None:
                try:
                    master["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read the size of {master['name']}")
            elif key == "END" and len(words) == 2:
                if pin is not None and words[1] == pin["name"]:
                    pin = None
                elif words[1] == master["name"]:
                    master = None
    return masters


# ==== DEF

def find_line(text, pattern, start, path, what):
    """Return the match of a statement that begins a line, searching from start.

    The pattern begins with a keyword, so that the search runs on the keyword alone, which is much faster on a
    large DEF than a search for the line start.
    """
    for match in re.compile(pattern).finditer(text, start):
        line_start = text.rfind("\n", 0, match.start()) + 1
        if not text[line_start:match.start()].strip():
            return match
    raise InputError(f"{path}: {what}")


def def_section(text, section, path, start=0):
    """Return the statements of one DEF section as strings, after checking their count."""
    head = find_line(text, r"%s[ \t]+(\d+)[ \t]*;" % section, start, path, f"no {section} section")
    end = find_line(text, r"END[ \t]+%s\b" % section, head.end(), path, f"the {section} section has no END {section}")
    statements = [statement for statement in text[head.end():end.start()].split(";") if statement.strip()]
    if len(statements) != int(head.group(1)):
        raise InputError(f"{path}: {section} declares {head.group(1)} items and holds {len(statements)}")
    return statements, end.end()


def plain(name):
    return unescape(name) if "\\" in name else name


NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*(?:\+\s*SYNTHESIZED\s*)?\))*)\s*(?:\+\s|$)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")


def read_def(path, with_nets):
    """Return the design name, the components and, if asked, the nets that touch a spare.

    A component is (master, status, x, y, orientation) in database units. Only nets named spare_... or with a pin
    of an instance named spare_... are kept, as lists of (instance, pin), in which a port is the instance PIN.
    """
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not (design and units):
        raise InputError(f"{path}: no {'DESIGN' if not design else 'UNITS DISTANCE MICRONS'} statement")
    result = {"design": design.group(1), "scale": float(units.group(1)), "components": {}, "nets": {}}

    # Components
    statements, position = def_section(text, "COMPONENTS", path)
    components = result["components"]
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise InputError(f"{path}: COMPONENTS: cannot read '{' '.join(words)[:80]}'")
        status = x = y = orientation = None
        options = words[3:]
        for candidate in ("FIXED", "PLACED", "COVER", "UNPLACED"):
            if candidate in options:
                status = candidate
                break
        if status and status != "UNPLACED":
            index = words.index(status, 3)
            try:
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTATIONS:
                    raise ValueError
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            except (IndexError, ValueError):
                raise InputError(f"{path}: COMPONENTS: cannot read the location in '{' '.join(words)[:80]}'")
        components[plain(words[1])] = (words[2], status, x, y, orientation)
    if not with_nets:
        return result

    # Nets that touch a spare, whose connections stand before the first option
    statements, _ = def_section(text, "NETS", path, position)
    del text
    nets = result["nets"]
    for statement in statements:
        match = NET_HEAD.match(statement)
        if not match:
            raise InputError(f"{path}: NETS: cannot read the connections of '{' '.join(statement.split()[:3])}'")
        if "spare_" in match.group(0):
            connections = CONNECTION.findall(match.group(2))
            nets[plain(match.group(1))] = [(plain(inst), plain(pin)) for inst, pin in connections]
    return result


# ==== Geometry

def footprint(component, masters, scale):
    """Return the box of a placed component in um."""
    master, _, x, y, orientation = component
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = x / scale, y / scale
    return left, bottom, left + width, bottom + height


def nearest_clusters(cells, boxes, limit):
    """Return the worst distance of any cell to its nearest box, that cell, that box and the cells over the limit.

    cells are (name, x, y), boxes (name, left, bottom, right, top). A cell is settled on the first box tried when
    that box is no farther than both the worst so far and the limit, because then it can neither be the worst nor
    over the limit. The last cell's nearest box is tried first, and the cells go in rows, so most cells take one try.
    """
    worst = (-1.0, None, None)
    over = 0
    hint = boxes[0]
    for name, x, y in cells:
        _, left, bottom, right, top = hint
        distance = max(left - x, 0.0, x - right) + max(bottom - y, 0.0, y - top)
        if distance <= worst[0] and distance <= limit:
            continue
        for box in boxes:
            _, left, bottom, right, top = box
            candidate = max(left - x, 0.0, x - right) + max(bottom - y, 0.0, y - top)
            if candidate < distance:
                distance = candidate
                hint = box
        if distance > limit:
            over += 1
        if distance > worst[0]:
            worst = (distance, (name, x, y), hint[0])
    return worst[0], worst[1], worst[2], over


# ==== Check

class Failures:
    def __init__(self):
        self.lines = []
        self.count = {}

    def add(self, kind, text):
        self.count[kind] = self.count.get(kind, 0) + 1
        if self.count[kind] <= SHOWN_PER_KIND:
            self.lines.append(f"FAIL {kind}: {text}")
        elif self.count[kind] == SHOWN_PER_KIND + 1:
            self.lines.append(f"FAIL {kind}: more of this kind follow, counted below")

    def total(self):
        return sum(self.count.values())

    def summary(self):
        lines = list(self.lines)
        for kind, count in sorted(self.count.items()):
            if count > SHOWN_PER_KIND:
                lines.append(f"FAIL {kind}: {count} in all")
        return lines


def where(component, scale):
    _, _, x, y, orientation = component
    if x is None:
        return "unplaced"
    return f"({x / scale:.3f}, {y / scale:.3f}) {orientation}"


def check_spares(arguments, failures, figures, progress):
    design_name, reach_limit = LEVELS[arguments.level]
    figures["reach limit"] = f"{reach_limit:g} um"

    # Read the LEF files and both DEFs
    started = time.time()
    masters = read_lef(arguments.lef)
    progress(f"read {len(arguments.lef)} LEF files with {len(masters)} macros")
    placed = read_def(arguments.placed, with_nets=False)
    progress(f"read {arguments.placed}: {placed['design']}, {len(placed['components'])} components")
    routed = read_def(arguments.routed, with_nets=True)
    progress(f"read {arguments.routed}: {routed['design']}, {len(routed['components'])} components, "
             f"{len(routed['nets'])} nets that touch a spare ({time.time() - started:.1f} s)")
    for label, level_def in (("placed", placed), ("routed", routed)):
        if level_def["design"] != design_name:
            failures.add("design", f"the {label} DEF holds {level_def['design']}, not {design_name}")
    scale = routed["scale"]
    components = routed["components"]

    # Sort the routed level's components
    unknown = sorted({master for master, *_ in components.values()
                      if master not in masters or masters[master]["size"] is None})
    for master in unknown:
        failures.add("master not in the LEF files", master)
    if unknown:
        progress("nothing is measured without every master's size")
        return
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    design_cells = []
    cell_area = 0.0
    kinds = {"cell": 0, "fill": 0, "tap": 0, "macro": 0}
    for name, component in components.items():
        master = component[0]
        if not (masters[master]["class"] or "").startswith("CORE"):
            kinds["macro"] += 1
        elif master.startswith(NOT_CELLS):
            kinds["tap" if master.startswith("TAPCELL") else "fill"] += 1
        else:
            kinds["cell"] += 1
            width, height = masters[master]["size"]
            cell_area += width * height
            if name not in spares:
                design_cells.append(name)
    progress(f"standard cells: {kinds['cell']}, with {len(spares)} spares; left out: {kinds['fill']} fill or "
             f"decap cells, {kinds['tap']} taps, {kinds['macro']} macros")

    # Name, status and cluster of each spare
    clusters = {}
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match:
            failures.add("spare name", f"{name} is not spare_cNNN_<role>")
            continue
        cluster, role = match.groups()
        clusters.setdefault(cluster, {})[role] = name
        master = component[0]
        if master not in CLUSTER_MIX:
            failures.add("unknown master", f"{name} is {master}")
        elif role not in ROLE_MASTER:
            failures.add("cluster mix", f"{name} has no role of a cluster")
        elif ROLE_MASTER[role] != master:
            failures.add("cluster mix", f"{name} is {master}, not {ROLE_MASTER[role]}")
        if component[1] != "FIXED":
            failures.add("not fixed", f"{name} is {component[1] or 'without a status'} in the routed DEF")
    for cluster, roles in sorted(clusters.items()):
        missing = [role for role in ROLE_MASTER if role not in roles]
        if missing:
            failures.add("cluster mix", f"spare_{cluster} lacks {', '.join(missing)}")
    figures["clusters"] = str(len(clusters))
    progress(f"clusters: {len(clusters)}")
    if not clusters:
        failures.add("no clusters", f"{arguments.routed} holds no spare cells")

    # Placed spares against routed ones
    placed_spares = {name: component for name, component in placed["components"].items()
                     if name.startswith("spare_")}
    if placed["scale"] != scale:
        failures.add("units", f"the placed DEF has {placed['scale']:g} units per um, the routed DEF {scale:g}")
    for name, before in sorted(placed_spares.items()):
        if before[1] != "FIXED":
            failures.add("not fixed", f"{name} is {before[1] or 'without a status'} in the placed DEF")
        after = components.get(name)
        if after is None:
            failures.add("spare removed", name)
        elif after[0] != before[0]:
            failures.add("spare resized", f"{name} {before[0]} became {after[0]}")
        elif after[2:] != before[2:]:
            failures.add("spare moved", f"{name} {where(before, scale)} went to {where(after, scale)}")
    for name in sorted(set(spares) - set(placed_spares)):
        failures.add("spare added", f"{name} is in the routed DEF only")
    progress(f"compared {len(placed_spares)} spares of the placed DEF with {len(spares)} of the routed DEF")

    # Connections of the spares
    nets = routed["nets"]
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in spares:
                net_of[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN" or inst not in components:
            return None
        found = masters[components[inst][0]]["pins"].get(pin)
        return found["direction"] if found else None

    def spare_cluster(inst):
        match = SPARE_NAME.match(inst)
        return match.group(1) if match and inst in spares else None

    def endpoint(inst, pin):
        return f"port {pin}" if inst == "PIN" else f"{inst}/{pin}"

    # Driver and loads of each tie net
    tie_roles = {suffix: role for role, (suffix, _) in TIE_CELLS.items()}
    tied = set()
    for net, pins in sorted(nets.items()):
        match = TIE_NET_NAME.match(net)
        if not match:
            continue
        cluster, suffix = match.groups()
        if suffix not in tie_roles:
            failures.add("tie net", f"{net} is not a tie net of the convention")
            continue
        role = tie_roles[suffix]
        driver = (f"spare_{cluster}_{role}", TIE_CELLS[role][1])
        drivers = [(inst, pin) for inst, pin in pins if inst == "PIN" or direction(inst, pin) != "INPUT"]
        if driver not in drivers or driver[0] not in spares:
            failures.add("tie net", f"{net} has no tie driver ({driver[0]}/{driver[1]} is not on it)")
        others = [endpoint(inst, pin) for inst, pin in drivers if (inst, pin) != driver]
        if others:
            failures.add("tie net", f"{net} is also driven by {', '.join(others[:4])}")
        for inst, pin in pins:
            if (inst, pin) in drivers:
                continue
            load_cluster = spare_cluster(inst)
            if load_cluster is None:
                failures.add("tie net", f"{net} loads the design pin {endpoint(inst, pin)}")
            elif load_cluster != cluster:
                failures.add("tie net", f"{net} loads {inst}/{pin} of another cluster")
        if drivers == [driver] and driver[0] in spares:
            tied.add(net)
    progress(f"tie nets with their own tie driver: {len(tied)}")

    # Nets that join a spare to the design
    for net, pins in sorted(nets.items()):
        if TIE_NET_NAME.match(net):
            continue
        design_pins = [endpoint(inst, pin) for inst, pin in pins if inst not in spares]
        spare_pins = [f"{inst}/{pin}" for inst, pin in pins if inst in spares]
        if design_pins and spare_pins:
            failures.add("design net", f"{net} joins {', '.join(spare_pins[:3])} to {', '.join(design_pins[:3])}"
                         + (f" and {len(pins) - 6} more pins" if len(pins) > 6 else ""))

    # Each signal pin of each spare
    checked = 0
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match or component[0] not in CLUSTER_MIX:
            continue
        cluster, role = match.groups()
        master = masters[component[0]]
        for pin in master["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            checked += 1
            net = net_of.get((name, pin["name"]))
            spare_pin = f"{name}/{pin['name']}"
            if role in TIE_CELLS:
                suffix, output = TIE_CELLS[role]
                own = f"spare_{cluster}_{suffix}"
                if pin["name"] != output or pin["direction"] != "OUTPUT":
                    failures.add("tie cell", f"{spare_pin} is no tie output")
                elif net is not None and net != own:
                    failures.add("tie cell", f"{spare_pin} is on {net}, not {own}")
            elif pin["direction"] == "INPUT":
                if net is None:
                    failures.add("floating input", f"{spare_pin} (on no net)")
                elif net not in tied:
                    failures.add("floating input", f"{spare_pin} (net {net} has no tie driver of its own)")
            elif pin["direction"] == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    failures.add("loaded output", f"{spare_pin} drives {net} with {len(nets[net]) - 1} more pins")
            else:
                failures.add("pin direction", f"{spare_pin} is {pin['direction']}, neither input nor output")
    for (inst, pin), net in sorted(net_of.items()):
        if pin not in masters[components[inst][0]]["pins"]:
            failures.add("unknown pin", f"{inst}/{pin} on {net} is not a pin of {components[inst][0]}")
    progress(f"checked {checked} signal pins of the spares")

    # Spare figures
    by_master = {}
    spare_area = 0.0
    for name, component in spares.items():
        by_master[component[0]] = by_master.get(component[0], 0) + 1
        width, height = masters[component[0]]["size"]
        spare_area += width * height
    figures["spare cells"] = f"{len(spares)}" + "".join(
        f"\n  {master:<24}{count:>6}" for master, count in sorted(by_master.items()))
    figures["spare area"] = f"{spare_area:.2f} um2"
    figures["standard-cell area"] = f"{cell_area:.2f} um2 over {kinds['cell']} cells, spares included"
    figures["spare share"] = f"{100.0 * spare_area / cell_area:.2f} %" if cell_area else "no standard cells"

    # Reach of every other standard cell
    boxes = {}
    for name, component in spares.items():
        match = SPARE_NAME.match(name)
        if not match or component[2] is None:
            continue
        left, bottom, right, top = footprint(component, masters, scale)
        box = boxes.get(match.group(1))
        boxes[match.group(1)] = (left, bottom, right, top) if box is None else (
            min(box[0], left), min(box[1], bottom), max(box[2], right), max(box[3], top))
    if not boxes:
        figures["worst reach"] = "not measured, no cluster is placed"
        return
    cells = []
    for name in design_cells:
        component = components[name]
        if component[2] is None:
            failures.add("unplaced cell", name)
            continue
        left, bottom, right, top = footprint(component, masters, scale)
        cells.append((name, (left + right) / 2, (bottom + top) / 2))
    cells.sort(key=lambda cell: (cell[2], cell[1]))
    started = time.time()
    worst, cell, cluster, over = nearest_clusters(
        cells, [(f"spare_{cluster}", *box) for cluster, box in sorted(boxes.items())], reach_limit)
    progress(f"reach of {len(cells)} cells to {len(boxes)} clusters ({time.time() - started:.1f} s)")
    if cell is None:
        figures["worst reach"] = "not measured, the level has no other standard cells"
        return
    figures["worst reach"] = (f"{worst:.2f} um, {cell[0]} at ({cell[1]:.3f}, {cell[2]:.3f}) um, "
                              f"nearest cluster {cluster}")
    figures["cells beyond reach"] = str(over)
    if worst > reach_limit:
        failures.add("reach", f"{cell[0]} at ({cell[1]:.3f}, {cell[2]:.3f}) um, nearest cluster {cluster}, "
                     f"{over} of {len(cells)} cells beyond reach: {worst:.1f} um > {reach_limit:g} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--routed", required=True, help="routed DEF of the level")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell, macro and block")
    parser.add_argument("--record", help="file for the figures and the verdict")
    arguments = parser.parse_args()

    label = f"check-spares {arguments.level}"

    def progress(text):
        print(f"{label}: {text}", flush=True)

    failures = Failures()
    figures = {"clusters": "not counted"}
    started = time.time()
    try:
        check_spares(arguments, failures, figures, progress)
    except InputError as error:
        failures.add("input", str(error))
    except Exception as error:
        traceback.print_exc()
        failures.add("internal error", repr(error))
    progress(f"done in {time.time() - started:.1f} s")
    order = ("clusters", "spare cells", "spare area", "standard-cell area", "spare share", "worst reach",
             "cells beyond reach", "reach limit")
    block = [f"{key:<20}{figures[key]}" for key in order if key in figures]

    # Write the record for the run
    if arguments.record:
        inputs = [f"{'routed DEF':<20}{arguments.routed}", f"{'placed DEF':<20}{arguments.placed}"]
        inputs += [f"{'LEF' if index == 0 else '':<20}{path}" for index, path in enumerate(arguments.lef)]
        verdict = "PASS" if not failures.total() else f"FAIL ({failures.total()} found)"
        text = [f"Spare cells of the {arguments.level} ({LEVELS[arguments.level][0]})", ""] + inputs + [""] + block
        text += ["", f"{'verdict':<20}{verdict}"] + failures.summary()
        try:
            with open(arguments.record, "w") as handle:
                handle.write("\n".join(text) + "\n")
            progress(f"figures written to {arguments.record}")
        except OSError as error:
            failures.add("record", f"cannot write {arguments.record}: {error.strerror}")

    # Print the figures and the verdict
    print()
    print("\n".join(block))
    print()
    lines = failures.summary()
    print("\n".join(lines) if lines else f"{label}: PASS")
    return 1 if failures.total() else 0


if __name__ == "__main__":
    sys.exit(main())
