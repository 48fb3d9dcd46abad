#!/usr/bin/env python3
"""Floorplan check of a placed level."""

import argparse
import fnmatch
import re
import sys

# Floorplan targets of each level, from the specification's floorplan.
# Pin sides go by the first pattern that matches a pin's name.
TARGETS = {
    "wre_tile": {
        "utilization": 62.0,
        "pin_sides": [("*", "south")],
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "keep_outs": 0,
        "macro_orientations": {},
        "scan_chains": [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(4)],
        "scan_enable": "scan_en",
    },
    "wre_top": {
        "utilization": 60.0,
        "pin_sides": [("ld_*", "west"), ("wf_*", "east"), ("*", "north")],
        "top_layer": "M7",
        # The bumps feed the grid from above, so the top has no supply pins and its grid ends on M9.
        "supply_pin_layer": None,
        "grid_top_layer": "M9",
        # A soft halo round each of the 48 macros, and hard blockages over the 6 channel pieces beside the memory and
        # tile rows and over the 8 strips between tiles and memories.
        "keep_outs": 14,
        "macro_orientations": {
            "wre_tile": ["N", "FS"],
            "fakeram7_256x256": ["N", "FS"],
            "fakeregfile_128x64": ["FN", "S"],
        },
        "scan_chains": [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(32, 36)],
        # Chains 4t to 4t+3 run through tile t.
        "block_chains": [(f"scan_in[{chain}]", f"u_tile{chain // 4}", f"scan_in[{chain % 4}]",
                          f"scan_out[{chain % 4}]", f"scan_out[{chain}]") for chain in range(32)],
        "scan_enable": "scan_en",
    },
}

# Utilization window round the target, in points, by stage. The core is sized for the cells that the tree and
# repair add later, so a placed level stands below its target; a routed one may miss it by rounding and repair.
UTILIZATION_WINDOW = {"placed": (8.0, 6.0), "final": (2.0, 2.0)}

# Cells that pass a scan path on: buffers keep its polarity, inverters turn it.
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_CELLS = re.compile(r"^SDF")
TIES = re.compile(r"^TIE(HI|LO)")

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def layer_rank(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def read_lef(paths):
    """Return the size in um and the class of each macro and site."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    macros[name] = {"size": None, "class": None, "kind": words[0]}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def def_statements(text, section):
    """Return the statements of one DEF section, each a list of words."""
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


# Map a shape's corner by a DEF orientation.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def placed_box(at, orient, box):
    """Return a pin shape's box on the die."""
    corners = [ORIENTATIONS[orient](box[0], box[1]), ORIENTATIONS[orient](box[2], box[3])]
    xs = sorted(at[0] + corner[0] for corner in corners)
    ys = sorted(at[1] + corner[1] for corner in corners)
    return [xs[0], ys[0], xs[1], ys[1]]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"site": site, "x": float(x) / units, "y": float(y) / units, "count_x": int(count_x),
                     "count_y": int(count_y), "step_x": float(step_x) / units, "step_y": float(step_y) / units})
    components = []
    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        component = {"name": words[1], "master": words[2], "status": None, "at": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["at"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                component["orient"] = words[index + 5]
        components.append(component)
    pins = []
    for words in def_statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"name": words[1], "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT" or (word == "LAYER" and port is None):
                port = {"shapes": [], "at": None, "orient": "N"}
                pin["ports"].append(port)
            if word == "LAYER":
                numbers = [float(value) / units for value in words[index + 2:index + 10] if value not in ("(", ")")]
                port["shapes"].append((words[index + 1], numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER") and index + 1 < len(words) and words[index + 1] == "(":
                if port is None:
                    port = {"shapes": [], "at": None, "orient": "N"}
                    pin["ports"].append(port)
                port["at"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                port["orient"] = words[index + 5]
            index += 1
        pin["layers"] = sorted({layer for port in pin["ports"] for layer, _ in port["shapes"]})
        pin["boxes"] = [placed_box(port["at"], port["orient"], box)
                        for port in pin["ports"] if port["at"] for _, box in port["shapes"]]
        pins.append(pin)
    blockages = []
    for words in def_statements(text, "BLOCKAGES"):
        if "PLACEMENT" in words and "RECT" in words:
            index = words.index("RECT")
            values = [float(word) / units for word in words[index + 1:index + 9] if word not in ("(", ")")]
            blockages.append(values[:4] + ["SOFT" in words or "PARTIAL" in words])
    nets = {}
    for words in def_statements(text, "NETS"):
        if words[0] == "-":
            statement = " ".join(words)
            nets[words[1]] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                              for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
    special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d)", "\n".join(
        match.group(0) for match in re.finditer(r"^\s*SPECIALNETS.*?^\s*END SPECIALNETS", text, re.S | re.M))))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "special_layers": special_layers, "nets": nets}


def check_scan(layout, target, check):
    """Follow each chain from its input port to its output port, and the scan enable to every scan cell."""
    masters = {component["name"].replace("\\", ""): component["master"] for component in layout["components"]}
    net_of = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            net_of[connection] = net

    # Return the loads reached from a net through buffers and inverters, each with its parity of inversions.
    def loads(net, parity=0, depth=0):
        found = []
        for inst, pin in layout["nets"].get(net, []):
            master = masters.get(inst, "")
            if inst != "PIN" and pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)) and depth < 64:
                found += loads(net_of.get((inst, "Y")), parity ^ bool(INVERTERS.match(master)), depth + 1)
            else:
                found.append((inst, pin, parity))
        return found

    # Trace each chain of a hardened block from the top's scan input to its scan output.
    for scan_in, block, block_in, block_out, scan_out in target.get("block_chains", []):
        entered = (block, block_in, 0) in loads(net_of.get(("PIN", scan_in)))
        left = ("PIN", scan_out, 0) in loads(net_of.get((block, block_out)))
        check(entered and left, f"chain {scan_in} to {scan_out} runs through {block}"
              + ("" if entered and left else f" ({'enters' if entered else 'does not enter'}, "
                                               f"{'leaves' if left else 'does not leave'})"))

    # Spare scan cells stay off the chains, with every input on their cluster's tie cells.
    all_scan_cells = {name for name, master in masters.items() if SCAN_CELLS.match(master)}
    tie_driven = {net for net, connections in layout["nets"].items()
                  if any(inst.startswith("spare_") and TIES.match(masters.get(inst, "")) for inst, pin in connections)}
    spares = {name for name in all_scan_cells if name.startswith("spare_")
              and all(net_of.get((name, pin)) in tie_driven for pin in ("D", "SI", "SE", "CLK"))}
    if any(name.startswith("spare_") for name in all_scan_cells):
        check(len(spares) == sum(name.startswith("spare_") for name in all_scan_cells),
              f"every spare scan cell is off the chains with its inputs tied ({len(spares)} spare scan cells)")
    scan_cells = all_scan_cells - spares
    chained = set()
    for scan_in, scan_out in target["scan_chains"]:
        net = net_of.get(("PIN", scan_in))
        length = 0
        ended = False
        while net is not None:
            reached = loads(net)
            if any(inst == "PIN" and pin == scan_out and parity == 0 for inst, pin, parity in reached):
                ended = True
            following = [inst for inst, pin, parity in reached if pin == "SI" and parity == 0]
            if len(following) != 1 or following[0] in chained:
                break
            chained.add(following[0])
            length += 1
            net = net_of.get((following[0], "QN"))
        check(ended and length > 0, f"chain {scan_in} to {scan_out}: {length} scan cells"
              + ("" if ended else ", and it does not reach its output"))
    check(bool(scan_cells) and chained == scan_cells,
          f"every scan cell is on a chain ({len(chained)} of {len(scan_cells)})")
    enabled = {inst for inst, pin, parity in loads(net_of.get(("PIN", target["scan_enable"])))
               if pin == "SE" and parity == 0}
    check(enabled >= scan_cells,
          f"{target['scan_enable']} reaches the scan enable of every scan cell ({len(enabled & scan_cells)} of {len(scan_cells)})")


def pin_sides(pin, die, tolerance=0.001):
    """Return the die edges that a pin's shapes touch."""
    sides = set()
    for box in pin["boxes"]:
        if box[0] <= die[0] + tolerance:
            sides.add("west")
        if box[2] >= die[2] - tolerance:
            sides.add("east")
        if box[1] <= die[1] + tolerance:
            sides.add("south")
        if box[3] >= die[3] - tolerance:
            sides.add("north")
    return sides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=sorted(UTILIZATION_WINDOW), default="placed")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE of the flow's settings")
    arguments = parser.parse_args()

    target = TARGETS[arguments.level]
    settings = dict(setting.split("=", 1) for setting in arguments.setting)
    failures = []

    def check(passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            failures.append(text)

    print(f"check_floorplan: {arguments.level} from {arguments.def_file}")
    macros = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    die = layout["die"]

    # Settings
    check(settings.get("TARGET_UTILIZATION") is not None
          and float(settings["TARGET_UTILIZATION"]) == target["utilization"],
          f"flow sizes the core at {settings.get('TARGET_UTILIZATION')}% (target {target['utilization']}%)")
    check(settings.get("MAX_ROUTING_LAYER") == target["top_layer"],
          f"flow routes up to {settings.get('MAX_ROUTING_LAYER')} (target {target['top_layer']})")
    for name in ("MIN_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        layers = settings.get(name, "").split()
        check(bool(layers) and all(layer_rank(layer) <= layer_rank(target["top_layer"]) for layer in layers),
              f"{name} = {' '.join(layers) or '(unset)'} lies within M1 to {target['top_layer']}")

    # Utilization over the box round the core's rows; at the top, macros sit inside it where rows are cut away
    row_boxes = [(row["x"], row["y"], row["x"] + row["count_x"] * row["step_x"], row["y"] + macros[row["site"]]["size"][1])
                 for row in layout["rows"] if row["site"] in macros]
    core_area = ((max(box[2] for box in row_boxes) - min(box[0] for box in row_boxes))
                 * (max(box[3] for box in row_boxes) - min(box[1] for box in row_boxes))) if row_boxes else 0.0
    missing = sorted({component["master"] for component in layout["components"] if component["master"] not in macros})
    check(not missing, "every cell has a LEF size" + (f" (not {' '.join(missing[:5])})" if missing else ""))
    placed = [component for component in layout["components"] if component["status"]]
    unplaced = len(layout["components"]) - len(placed)
    check(unplaced == 0, f"every cell is placed ({unplaced} unplaced)")
    # Leave out fill and decap cells (class CORE SPACER), which a routed layout adds after placement.
    cell_area = sum(macros[component["master"]]["size"][0] * macros[component["master"]]["size"][1]
                    for component in placed
                    if component["master"] in macros and macros[component["master"]]["class"] != "CORE SPACER")
    utilization = 100.0 * cell_area / core_area if core_area else 0.0
    shortfall, growth = UTILIZATION_WINDOW[arguments.stage]
    low = target["utilization"] - shortfall
    high = target["utilization"] + growth
    check(core_area > 0 and low <= utilization <= high,
          f"utilization {utilization:.1f}% of a {core_area:.0f} um2 core lies within {low:.0f}% to {high:.0f}%")
    width = die[2] - die[0]
    height = die[3] - die[1]
    check(0.9 <= width / height <= 1.1 if height else False,
          f"outline {width:.2f} x {height:.2f} um is near-square")

    # Pins
    signal_pins = [pin for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supply_pins = [pin for pin in layout["pins"] if pin["use"] in ("POWER", "GROUND")]
    check(bool(signal_pins), f"{len(signal_pins)} signal pins found")
    wrong_side = []
    for pin in signal_pins:
        wanted = next(side for pattern, side in target["pin_sides"] if fnmatch.fnmatchcase(pin["name"], pattern))
        sides = pin_sides(pin, die)
        if wanted not in sides:
            wrong_side.append(f"{pin['name']} ({'/'.join(sorted(sides)) if pin['boxes'] else 'unplaced'})")
    check(not wrong_side, "every signal pin lies on its edge"
          + (f" ({len(wrong_side)} do not: {', '.join(wrong_side[:5])})" if wrong_side else ""))
    high_pins = [pin["name"] for pin in signal_pins
                 if any(layer_rank(layer) > layer_rank(target["top_layer"]) for layer in pin["layers"])]
    check(not high_pins, f"every signal pin lies at or below {target['top_layer']} ({len(high_pins)} above)")
    if target["supply_pin_layer"] is None:
        check(not supply_pins, f"no supply pins ({len(supply_pins)} found)")
    else:
        check(bool(supply_pins) and all(pin["layers"] and set(pin["layers"]) == {target["supply_pin_layer"]}
                                        for pin in supply_pins),
              f"supply pins on {target['supply_pin_layer']} "
              f"({', '.join(sorted({layer for pin in supply_pins for layer in pin['layers']})) or 'none found'})")

    # Routing layers of the power grid
    top_special = max(layout["special_layers"], key=layer_rank) if layout["special_layers"] else None
    grid_top = target.get("grid_top_layer") or target["supply_pin_layer"]
    check(top_special is not None and layer_rank(top_special) <= layer_rank(grid_top),
          f"power grid reaches {top_special}, at most {grid_top}")

    # Keep-outs
    hard = [box for box in layout["blockages"] if not box[4]]
    check(len(hard) == target["keep_outs"], f"{len(hard)} hard placement keep-outs ({target['keep_outs']} planned)")
    block_names = {component["name"] for component in placed
                   if macros.get(component["master"], {}).get("class") == "BLOCK"}
    # A halo is a soft keep-out that encloses its macro.
    soft = [box for box in layout["blockages"] if box[4]]
    bare = []
    for component in placed:
        if component["name"] not in block_names:
            continue
        width, height = macros[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"]
        if not any(box[0] < x and box[1] < y and box[2] > x + width and box[3] > y + height for box in soft):
            bare.append(component["name"])
    check(not bare, f"every macro has a halo ({len(block_names) - len(bare)} of {len(block_names)})")
    inside = []
    for component in placed:
        # Macros and well taps may stand in a keep-out, which bars only logic.
        if component["name"] in block_names or macros.get(component["master"], {}).get("class") == "CORE WELLTAP":
            continue
        size = macros.get(component["master"], {}).get("size")
        if not size:
            continue
        x, y = component["at"]
        # Soft halos round macros admit buffers, so only hard keep-outs must stay empty.
        for box in hard:
            if x < box[2] and x + size[0] > box[0] and y < box[3] and y + size[1] > box[1]:
                inside.append(component["name"])
    check(not inside, f"no cell in a keep-out ({len(inside)} are)")

    # Macros
    placed_macros = [component for component in placed
                     if macros.get(component["master"], {}).get("class") == "BLOCK"]
    wrong_orientation = [f"{component['name']} {component['orient']}" for component in placed_macros
                         if component["orient"] not in target["macro_orientations"].get(component["master"], [])]
    check(not wrong_orientation, f"{len(placed_macros)} macros in planned orientations"
          + (f" (not {', '.join(wrong_orientation[:5])})" if wrong_orientation else ""))

    # Scan
    check_scan(layout, target, check)

    print(f"check_floorplan: {'FAIL, ' + str(len(failures)) + ' failed' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
