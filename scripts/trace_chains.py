#!/usr/bin/env python3
"""Scan chain lengths and polarities of a stitched netlist, and the top's root gate, written as a testbench include."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_netlist import InputError, module_bus_ranges, read_netlist  # noqa: E402
from measure_scan import BUFFERS, CLOCK_GATES, INVERTERS, Level, TILE_CHAINS, TOP_CHAINS  # noqa: E402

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
    if gate and gate["fault"]:
        print(f"trace_chains: FAIL, the root gate of {netlist.design} cannot be traced: {gate['fault']}")
        return 1
    gated = f", {sum(len(positions) for positions in gate['gated'])} flip-flops behind its root gate" if gate else ""
    print(f"trace_chains: PASS, {len(chains)} chains of {netlist.design} traced{gated}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
