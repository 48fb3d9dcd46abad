#!/usr/bin/env python3
"""Scan chain lengths and polarities of a stitched netlist, written as a testbench include."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_netlist import InputError, module_bus_ranges, read_netlist  # noqa: E402
from measure_scan import Level, TILE_CHAINS, TOP_CHAINS  # noqa: E402


def trace(netlist, chain_count, tile=None, tile_module="wre_tile"):
    """Follow each chain from scan_in[i] to scan_out[i] and return its length and polarity, or its fault."""
    level = Level(netlist, tile_module)
    chains = []
    used = set()
    for chain in range(chain_count):
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        parity = 0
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
                    length += 1
                    parity ^= 1
                    net = netlist.net_of.get((inst, "QN"))
                if net is None:
                    fault = f"{inst} has no scan output net"
        if fault is None and length == 0:
            fault = "holds no flip-flop"
        chains.append({"length": length, "inverts": parity, "fault": fault})
    return chains


def report(name, chains):
    for chain, entry in enumerate(chains):
        if entry["fault"]:
            print(f"{name} chain {chain}: FAIL, cannot be traced, {entry['fault']}")
        else:
            polarity = "inverted" if entry["inverts"] else "not inverted"
            print(f"{name} chain {chain}: {entry['length']} flip-flops, output {polarity}")


def write_include(path, design, source, chains):
    lengths = ", ".join(str(0 if entry["fault"] else entry["length"]) for entry in chains)
    inverts = ", ".join(str(entry["inverts"] if not entry["fault"] else 0) for entry in chains)
    with open(path, "w") as handle:
        handle.write(f"// Scan chains of {design}, traced from {source}; a length of 0 marks a chain not traced\n")
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["tile", "top"])
    parser.add_argument("--tile-netlist", help="the top: the stitched tile netlist")
    parser.add_argument("--out", required=True, help="include file to write")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        tile = None
        bus_ranges = None
        if arguments.level == "top":
            if not arguments.tile_netlist:
                raise InputError("the top needs --tile-netlist")
            tile = trace(read_netlist(arguments.tile_netlist), TILE_CHAINS)
            report("wre_tile", tile)
            bus_ranges = module_bus_ranges(arguments.tile_netlist)
        netlist = read_netlist(arguments.netlist, bus_ranges=bus_ranges)
        chains = trace(netlist, TILE_CHAINS if arguments.level == "tile" else TOP_CHAINS, tile)
    except InputError as error:
        print(f"trace_chains: FAIL, {error}")
        return 1
    report(netlist.design, chains)
    write_include(arguments.out, netlist.design, arguments.netlist, chains)
    untraced = sum(1 for entry in chains if entry["fault"])
    if untraced:
        print(f"trace_chains: FAIL, {untraced} of {len(chains)} chains of {netlist.design} cannot be traced")
        return 1
    print(f"trace_chains: PASS, {len(chains)} chains of {netlist.design} traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
