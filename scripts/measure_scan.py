#!/usr/bin/env python3
"""Scan chains, scan enable and shift groups of a stitched level."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_netlist import InputError, module_bus_ranges, read_netlist  # noqa: E402

# Levels, from the specification's scan plan
TILE_CHAINS = 4
TOP_CHAINS = 36
TILES = 8
TOP_GROUP = 4
GROUP_LIMIT = 25.0

# Cells, by their ASAP7 names and pins
SCAN_FLOPS = re.compile(r"^SDF[HL]x")
OTHER_FLOPS = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATES = re.compile(r"^ICG")
BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}

# Spare flip-flops of the layout's clusters: their names, their masters with the inputs tied low, and the tie cells
SPARE_NAME = re.compile(r"^(?:.*/)?spare_c(\d+)_([a-z]+\d+)$")
SPARE_FLOPS = {"SDFHx1_ASAP7_75t_R": ("CLK", "D", "SE", "SI"), "DFFHQNx1_ASAP7_75t_R": ("CLK", "D")}
SPARE_TIE_LOW = re.compile(r"^TIELOx\d+_ASAP7_75t_(R|L|SL)$")


def chain_group(chain):
    """Return the shift group of a top chain: tile t drives chains 4t to 4t+3, and the top the last four."""
    return chain // (2 * TILE_CHAINS) if chain < TILES * TILE_CHAINS else TOP_GROUP


class Level:
    """One level's netlist, with the tracing that the checks share."""

    def __init__(self, netlist, tile_module=None):
        self.netlist = netlist
        self.masters = netlist.masters
        self.pins_of = {}
        for inst, pin in netlist.net_of:
            self.pins_of.setdefault(inst, []).append(pin)
        self.tiles = {inst: master for inst, master in self.masters.items() if master == tile_module}
        self.source_memo = {}
        self.spares, self.spare_faults = find_spares(netlist, self.pins_of)
        self.scan_flops = {inst for inst, master in self.masters.items()
                           if SCAN_FLOPS.match(master) and inst not in self.spares}

    def is_driver(self, inst, pin):
        if inst == "PIN":
            return self.netlist.ports.get(pin, {}).get("direction") == "input"
        return inst not in self.tiles and pin in OUTPUT_PINS

    def loads(self, net, parity=0):
        """Return the pins that a net reaches through buffers and inverters, each with its parity of inversions."""
        found = []
        pending = [(net, parity, 0)]
        seen = set()
        while pending:
            net, parity, depth = pending.pop()
            if net is None or net in seen or depth > 64:
                continue
            seen.add(net)
            for inst, pin in self.netlist.nets.get(net, []):
                if self.is_driver(inst, pin):
                    continue
                master = self.masters.get(inst, "")
                if pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                    pending.append((self.netlist.net_of.get((inst, "Y")),
                                    parity ^ bool(INVERTERS.match(master)), depth + 1))
                else:
                    found.append((inst, pin, parity))
        return found

    def sources(self, net, active=None):
        """Return the ports that reach a net backwards through cells, stopping at registers and macros."""
        if net in self.source_memo:
            return self.source_memo[net]
        active = active if active is not None else set()
        if net is None or net in active:
            return set()
        active.add(net)
        found = set()
        for inst, pin in self.netlist.nets.get(net, []):
            if not self.is_driver(inst, pin):
                continue
            master = self.masters.get(inst, "")
            if inst == "PIN":
                found.add(pin)
            elif CLOCK_GATES.match(master):
                found |= self.sources(self.netlist.net_of.get((inst, "CLK")), active)
            elif not (SCAN_FLOPS.match(master) or OTHER_FLOPS.match(master)):
                for input_pin in self.pins_of.get(inst, []):
                    if input_pin not in OUTPUT_PINS:
                        found |= self.sources(self.netlist.net_of.get((inst, input_pin)), active)
        active.discard(net)
        self.source_memo[net] = found
        return found


def find_spares(netlist, pins_of):
    """Return the spare flip-flops, each with its cluster, and the faults of flip-flops that are spares by name alone.

    A spare has a spare master, every input on a net driven by a low tie cell of its own cluster, and an output that
    no other pin reads.
    """
    spares = {}
    faults = []
    for inst, master in sorted(netlist.masters.items()):
        match = SPARE_NAME.match(inst)
        if not match or not (SCAN_FLOPS.match(master) or OTHER_FLOPS.match(master)):
            continue
        cluster = int(match.group(1))
        prefix = inst[:match.start(1)]
        if master not in SPARE_FLOPS:
            faults.append((inst, f"its master {master} is no spare flip-flop"))
            continue
        fault = None
        for pin in SPARE_FLOPS[master]:
            net = netlist.net_of.get((inst, pin))
            ties = [other for other, other_pin in netlist.nets.get(net, [])
                    if other_pin == "L" and SPARE_TIE_LOW.match(netlist.masters.get(other, ""))]
            if net is None:
                fault = f"its {pin} is unconnected"
            elif len(ties) != 1 or not ties[0].startswith(f"{prefix}{match.group(1)}_"):
                fault = f"its {pin} is on {net}, not on a low tie net of spare cluster {cluster}"
            if fault:
                break
        for pin in pins_of.get(inst, []):
            if fault is None and pin not in SPARE_FLOPS[master]:
                readers = [other for other, _ in netlist.nets.get(netlist.net_of[(inst, pin)], []) if other != inst]
                if readers:
                    fault = f"its {pin} is read by {readers[0]}"
        if fault:
            faults.append((inst, fault))
        else:
            spares[inst] = cluster
    return spares, faults


def spare_count(level):
    """Return the count of spare flip-flops and of their clusters, as text."""
    clusters = {(inst[:SPARE_NAME.match(inst).start(1)], cluster) for inst, cluster in level.spares.items()}
    return f"{len(level.spares)} ({len(clusters)} cluster{'' if len(clusters) == 1 else 's'})"


def report_spares(level, check):
    """Print the spare flip-flops off the chains, and fail each flip-flop that is a spare by name alone."""
    scan = sum(1 for inst in level.spares if SCAN_FLOPS.match(level.masters[inst]))
    print(f"spare flip-flops off the chains: {spare_count(level)}, {scan} of them scan flip-flops; left out of the "
          f"chain and group figures")
    for inst, fault in level.spare_faults:
        check(False, f"{inst} is named as a spare, but {fault}")


def flops(count):
    return f"{count} scan flip-flop" + ("" if count == 1 else "s")


def tile_index(inst):
    match = re.search(r"(\d+)$", inst.rsplit("/", 1)[-1])
    return int(match.group(1)) if match else None


def flop_group(inst):
    """Return the shift group of a register in a flat top: its tile's pair, or the top's own group."""
    match = re.match(r"^u_tile(\d+)/", inst)
    return int(match.group(1)) // 2 if match else TOP_GROUP


def measure(level_name, netlist, check, tile=None, tile_module=None):
    """Check one level and return its chain lengths, polarities and scan flip-flop count."""
    level = Level(netlist, tile_module)
    ports = netlist.ports
    chain_count = TILE_CHAINS if level_name == "tile" else TOP_CHAINS
    print(f"{netlist.design}: {len(netlist.masters)} instances, {len(level.scan_flops)} scan flip-flops, "
          f"{len(level.tiles)} tile macros")

    design = "wre_tile" if level_name == "tile" else "wre_top"
    check(netlist.design == design, f"design {netlist.design} is the {level_name} ({design})")
    report_spares(level, check)

    # Ports
    scan_ins = sorted(int(name[8:-1]) for name in ports if re.match(r"^scan_in\[\d+\]$", name))
    scan_outs = sorted(int(name[9:-1]) for name in ports if re.match(r"^scan_out\[\d+\]$", name))
    check(scan_ins == list(range(chain_count)) and scan_outs == scan_ins,
          f"{chain_count} chain ports scan_in[i] and scan_out[i] (found {len(scan_ins)} and {len(scan_outs)})")
    check("scan_en" in ports, "port scan_en exists")

    # Tiles of the top, two to each shift group
    tiles = {}
    if level_name == "top" and level.tiles:
        tiles = {inst: tile_index(inst) for inst in level.tiles}
        check(sorted(tiles.values()) == list(range(TILES)),
              f"{TILES} tile macros numbered 0 to {TILES - 1} ({', '.join(sorted(tiles)) or 'none'})")

    # Chains
    chained = {}
    lengths = {}
    polarities = {}
    for chain in range(chain_count):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = netlist.net_of.get(("PIN", scan_in))
        length = 0
        parity = 0
        groups = set()
        fault = "its input port has no net" if net is None else None
        while net is not None:
            reached = level.loads(net, parity)
            steps = [(inst, pin, parity) for inst, pin, parity in reached
                     if (pin == "SI" and inst in level.scan_flops) or (inst in tiles and pin.startswith("scan_in["))]
            ends = [(pin, parity) for inst, pin, parity in reached if inst == "PIN" and pin.startswith("scan_out[")]
            last = f"after {flops(length)}"
            if len(steps) + len(ends) > 1:
                fault = f"branches {last} to {', '.join(pin for _, pin, _ in steps) or ''} " \
                        f"{' '.join(pin for pin, _ in ends)}".rstrip()
                break
            if ends:
                if ends[0][0] != scan_out:
                    fault = f"ends on {ends[0][0]}"
                parity = ends[0][1]
                break
            if not steps:
                fault = f"stops {last}"
                break
            inst, pin, parity = steps[0]
            element = f"{inst}/{pin}" if inst in tiles else inst
            if element in chained:
                fault = f"reaches {element} {last}, which is already on chain {chained[element]}"
                break
            chained[element] = chain
            if inst in tiles:
                index = int(pin[8:-1])
                groups.add(tiles[inst] // 2)
                length += tile["lengths"].get(index, 0)
                if tile["polarities"].get(index) is None:
                    parity = None
                elif parity is not None:
                    parity ^= tile["polarities"][index]
                net = netlist.net_of.get((inst, f"scan_out[{index}]"))
            else:
                groups.add(flop_group(inst))
                length += 1
                if (inst, "QN") in netlist.net_of:
                    net = netlist.net_of[(inst, "QN")]
                    parity = None if parity is None else parity ^ 1
                else:
                    net = netlist.net_of.get((inst, "Q"))
            if net is None:
                fault = f"stops {last}: {inst} has no scan output net"
        lengths[chain] = length
        polarities[chain] = parity
        polarity = {None: "polarity unknown", 0: "output not inverted", 1: "output inverted"}[parity]
        text = f"chain {chain} from {scan_in} to {scan_out}: {flops(length)}, {polarity}"
        if level_name == "top":
            wanted = chain_group(chain)
            text += f", group {wanted}"
            if groups - {wanted}:
                fault = fault or f"leaves its group for group {', '.join(str(group) for group in sorted(groups - {wanted}))}"
        check(fault is None and length > 0, text + (f"; {fault}" if fault else "") + ("; empty" if not length else ""))
    values = [lengths[chain] for chain in lengths if lengths[chain]]
    if values:
        print(f"chain lengths from {min(values)} to {max(values)}, mean {sum(values) / len(values):.0f}")
    missed = sorted(level.scan_flops - set(chained))
    check(level.scan_flops and not missed,
          f"every scan flip-flop is on exactly one chain ({len(level.scan_flops) - len(missed)} of "
          f"{len(level.scan_flops)} on a chain" + (f"; not {', '.join(missed[:3])}" if missed else "") + ")")
    others = sorted(inst for inst, master in level.masters.items()
                    if OTHER_FLOPS.match(master) and inst not in level.spares)
    if level_name == "tile":
        check(not others, f"every register of the tile is a scan flip-flop ({len(others)} are not"
              + (f": {', '.join(others[:3])}" if others else "") + ")")
    else:
        print(f"registers without scan (synchronizer first stages and reset synchronizers): {len(others)}")

    # Scan enable
    enabled = {(inst, pin) for inst, pin, parity in level.loads(netlist.net_of.get(("PIN", "scan_en")))
               if parity == 0}
    gates = sorted(inst for inst, master in level.masters.items() if CLOCK_GATES.match(master))
    off = [inst for inst in gates if (inst, "SE") not in enabled]
    check(gates and not off, f"every clock gate has its SE pin on scan_en ({len(gates) - len(off)} of {len(gates)}"
          + (f"; not {', '.join(off[:3])}" if off else "") + ")")
    off = sorted(inst for inst in level.scan_flops if (inst, "SE") not in enabled)
    check(not off, f"every scan flip-flop has its SE pin on scan_en ({len(level.scan_flops) - len(off)} of "
          f"{len(level.scan_flops)}" + (f"; not {', '.join(off[:3])}" if off else "") + ")")
    if tiles:
        off = sorted(inst for inst in tiles if (inst, "scan_en") not in enabled)
        check(not off, f"every tile has its scan_en pin on scan_en ({len(tiles) - len(off)} of {len(tiles)})")

    # Shift clocks
    def scan_clocks(inst, pin):
        return {port for port in level.sources(netlist.net_of.get((inst, pin))) if port.startswith("scan_clk")}

    wrong = []
    for inst in sorted(level.scan_flops):
        wanted = {"scan_clk"} if level_name == "tile" else {f"scan_clk_g{flop_group(inst)}"}
        if scan_clocks(inst, "CLK") != wanted:
            wrong.append(f"{inst} on {' '.join(sorted(scan_clocks(inst, 'CLK'))) or 'no scan clock'}")
    for inst, index in sorted(tiles.items()):
        if scan_clocks(inst, "scan_clk") != {f"scan_clk_g{index // 2}"}:
            wrong.append(f"{inst} on {' '.join(sorted(scan_clocks(inst, 'scan_clk'))) or 'no scan clock'}")
    clock_text = "scan_clk" if level_name == "tile" else "its group's scan_clk_gN"
    check(not wrong, f"every scan flip-flop{' and tile' if tiles else ''} shifts on {clock_text} "
          f"({len(wrong)} do not" + (f": {', '.join(wrong[:3])}" if wrong else "") + ")")

    # Shift groups of the top
    if level_name == "top":
        counts = [0] * (TOP_GROUP + 1)
        for inst in level.scan_flops:
            counts[flop_group(inst)] += 1
        for inst, index in tiles.items():
            counts[index // 2] += tile["flops"]
        total = sum(counts)
        for group, count in enumerate(counts):
            share = 100.0 * count / total if total else 100.0
            members = "the top's own" if group == TOP_GROUP else f"tiles {2 * group} and {2 * group + 1}"
            check(share <= GROUP_LIMIT, f"group {group} ({members}, edge at {2 * group} ns): {count} of {total} "
                  f"scan flip-flops ({share:.1f}%), target at most a quarter")
    return {"lengths": lengths, "polarities": polarities, "flops": len(level.scan_flops)}


def main():
    # Allow deep clock trees in the backward trace.
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["tile", "top"])
    parser.add_argument("netlist", help="stitched level as DEF (.def) or Verilog (.v)")
    tile_source = parser.add_mutually_exclusive_group()
    tile_source.add_argument("--tile-netlist", help="the top: the stitched tile, as DEF or Verilog")
    tile_source.add_argument("--tile-chains", help="the top: the tile's chain lengths, N,N,N,N for chains 0 to 3")
    parser.add_argument("--tile-module", default="wre_tile", help="the top: the tile's master name")
    arguments = parser.parse_args()

    failures = []

    def check(passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            failures.append(text)

    def finish():
        print(f"measure_scan: {'FAIL, ' + str(len(failures)) + ' failed' if failures else 'PASS'}")
        return 1 if failures else 0

    print(f"measure_scan: {arguments.level} from {arguments.netlist}")
    try:
        tile = None
        bus_ranges = None
        if arguments.level == "top":
            if arguments.tile_netlist:
                print(f"tile from {arguments.tile_netlist}")
                tile = measure("tile", read_netlist(arguments.tile_netlist), check)
                if arguments.tile_netlist.endswith(".v"):
                    bus_ranges = module_bus_ranges(arguments.tile_netlist)
            elif arguments.tile_chains:
                try:
                    values = [int(value) for value in arguments.tile_chains.split(",")]
                except ValueError:
                    raise InputError(f"cannot read the tile chain lengths '{arguments.tile_chains}'")
                if len(values) != TILE_CHAINS:
                    raise InputError(f"{len(values)} tile chain lengths given, and a tile has {TILE_CHAINS} chains")
                tile = {"lengths": dict(enumerate(values)), "polarities": {}, "flops": sum(values)}
                print(f"tile chains given as {', '.join(str(value) for value in values)}")
        netlist = read_netlist(arguments.netlist, bus_ranges=bus_ranges)
        if arguments.level == "top" and tile is None and any(master == arguments.tile_module
                                                              for master in netlist.masters.values()):
            raise InputError("the top holds tile macros: give --tile-netlist or --tile-chains")
        if arguments.tile_netlist:
            print(f"top from {arguments.netlist}")
        measure(arguments.level, netlist, check, tile, arguments.tile_module)
    except InputError as error:
        check(False, str(error))
    return finish()


if __name__ == "__main__":
    sys.exit(main())
