#!/usr/bin/env python3
# Flat timing check of the top and its tiles

import argparse
import pathlib
import re
import sys

TILES = [f"u_tile{index}" for index in range(8)]

# Registers that each clock must reach: the core clock every part, each shift group its own
EXPECTED_PARTS = {
    "func": {"clk": ["top"] + TILES},
    "shift": {
        **{f"scan_clk_g{group}": TILES[2 * group:2 * group + 2] for group in range(4)},
        "scan_clk_g4": ["top"],
    },
}
SRAM_CLOCKS = {"func": ["clk"], "shift": ["scan_clk_g4"]}
CROSSINGS = [(check, side) for check in ("setup", "hold") for side in ("into", "out of")]
SCAN_PORTS = ("scan_en", "scan_in", "scan_out")

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
PATTERNS = {
    "header": re.compile(r"^flat timing: mode (\S+), corner (\S+)$"),
    "top": re.compile(r"^top: netlist (\S+), parasitics (spef|placement estimate) from (\S+)$"),
    "tiles": re.compile(r"^tiles: ((?:u_tile\d+ )*u_tile\d+), netlist (\S+), parasitics from (\S+)$"),
    "slack": re.compile(rf"^(setup|hold): worst slack {NUMBER} ps, total negative {NUMBER} ps$"),
    "spread": re.compile(rf"^clock (\S+) (registers|top|u_tile\d+|SRAM): ([0-9]+) pins, latency {NUMBER} to {NUMBER} ps, "
                         rf"mean {NUMBER} ps, skew {NUMBER} ps$"),
    "empty": re.compile(r"^clock (\S+) (registers|top|u_tile\d+|SRAM): 0 pins$"),
    "derated": re.compile(rf"^clock (\S+) registers with derates: latency {NUMBER} to {NUMBER} ps, spread {NUMBER} ps$"),
    "offset": re.compile(rf"^clock (\S+) SRAM offset: {NUMBER} ps from the registers' mean$"),
    "combined": re.compile(rf"^clock (\S+) with SRAM: ([0-9]+) pins, skew {NUMBER} ps$"),
    "crossing": re.compile(rf"^crossing (setup|hold) (into|out of) tiles: worst slack {NUMBER} ps, from (\S+) to (\S+)$"),
    "no_path": re.compile(r"^crossing (setup|hold) (into|out of) tiles: no path$"),
    "ports": re.compile(rf"^ports (scan_en|scan_in|scan_out) (setup|hold): worst slack {NUMBER} ps, from (\S+) to (\S+)$"),
    "no_port_path": re.compile(r"^ports (scan_en|scan_in|scan_out) (setup|hold): no path$"),
}
PREFIXES = ("flat timing:", "top:", "tiles:", "setup:", "hold:", "clock ", "crossing ", "ports ")


class Result:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def verdict(self, passed, label, text):
        self.checks += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {label}: {text}", flush=True)

    def info(self, label, text):
        print(f"INFO  {label}: {text}", flush=True)


def parse(lines):
    """Summary lines of one report, from its header to the first path report, as a dict."""
    found = {"spread": {}, "derated": {}, "offset": {}, "combined": {}, "slack": {}, "crossing": {}, "ports": {}, "unparsed": []}
    started = False
    for line in lines:
        line = line.rstrip()
        if line.startswith("===="):
            break
        if not started:
            match = PATTERNS["header"].match(line)
            if match:
                found["header"] = match.groups()
                started = True
            continue
        if not line.startswith(PREFIXES):
            continue
        for kind, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            found["unparsed"].append(line)
            continue
        values = match.groups()
        if kind in ("top", "tiles"):
            found[kind] = values
        elif kind == "slack":
            found["slack"][values[0]] = (float(values[1]), float(values[2]))
        elif kind == "spread":
            found["spread"][values[0], values[1]] = (int(values[2]), *map(float, values[3:]))
        elif kind == "empty":
            found["spread"][values[0], values[1]] = (0,)
        elif kind == "derated":
            found["derated"][values[0]] = tuple(map(float, values[1:]))
        elif kind == "offset":
            found["offset"][values[0]] = float(values[1])
        elif kind == "combined":
            found["combined"][values[0]] = (int(values[1]), float(values[2]))
        elif kind == "crossing":
            found["crossing"][values[0], values[1]] = (float(values[2]), values[3], values[4])
        elif kind == "no_path":
            found["crossing"][values[0], values[1]] = None
        elif kind == "ports":
            found["ports"][values[0], values[1]] = (float(values[2]), values[3], values[4])
        elif kind == "no_port_path":
            found["ports"][values[0], values[1]] = None
        else:
            found["unparsed"].append(line)
    return found


def check_report(mode, corner, path, limit, result):
    label = f"{mode} {corner}"
    if mode not in EXPECTED_PARTS:
        result.verdict(False, label, f"unknown mode, not one of {', '.join(EXPECTED_PARTS)}")
        return
    if not path.is_file():
        failed = path.with_suffix(".failed")
        reason = f", the session failed (log {failed})" if failed.is_file() else ""
        result.verdict(False, label, f"missing report {path}{reason}")
        return
    print(f"reading {path}", flush=True)
    found = parse(path.read_text(errors="replace").splitlines())

    # Header and inputs
    if "header" not in found:
        result.verdict(False, label, "missing section: header line 'flat timing: mode ..., corner ...'")
        return
    if found["header"] != (mode, corner):
        result.verdict(False, label, f"report is for mode {found['header'][0]}, corner {found['header'][1]}")
    for line in found["unparsed"]:
        result.verdict(False, label, f"unparsed line: {line}")
    for section in ("top", "tiles"):
        if section not in found:
            result.verdict(False, label, f"missing section: {section}")
    if "top" in found:
        netlist, parasitics, spef = found["top"]
        result.verdict(parasitics == "spef", label, f"top parasitics: {parasitics} from {spef}")
    if "tiles" in found:
        names = found["tiles"][0].split()
        result.verdict(names == TILES, label, f"tiles read as netlists: {' '.join(names)}")

    # Worst slack
    for check in ("setup", "hold"):
        if check not in found["slack"]:
            result.verdict(False, label, f"missing section: {check} slack")
            continue
        worst, total = found["slack"][check]
        result.verdict(worst >= 0, label, f"{check} worst slack {worst:.1f} ps, total negative {total:.1f} ps")

    # Clock skew
    for clock, parts in EXPECTED_PARTS[mode].items():
        spread = found["spread"].get((clock, "registers"))
        if spread is None:
            result.verdict(False, label, f"missing section: clock {clock} registers")
            continue
        if spread[0] == 0:
            result.verdict(False, label, f"clock {clock} reaches no register")
            continue
        pins, low, high, mean, skew = spread
        result.verdict(skew <= limit, label, f"clock {clock} registers skew {skew:.1f} ps "
                       f"(limit {limit:g} ps), {pins} pins, latency {low:.1f} to {high:.1f} ps, mean {mean:.1f} ps")
        if clock in found["derated"]:
            low, high, width = found["derated"][clock]
            result.info(label, f"clock {clock} registers with derates: latency {low:.1f} to {high:.1f} ps, "
                        f"spread {width:.1f} ps, not held to the limit")
        reached = sorted(part for (name, part), values in found["spread"].items()
                         if name == clock and part not in ("registers", "SRAM") and values[0] > 0)
        for part in parts:
            values = found["spread"].get((clock, part))
            if values is None or values[0] == 0:
                result.verdict(False, label, f"clock {clock} reaches no register of {part}")
            else:
                result.info(label, f"clock {clock} {part}: {values[0]} pins, latency {values[1]:.1f} to "
                            f"{values[2]:.1f} ps, mean {values[3]:.1f} ps, skew {values[4]:.1f} ps")
        for part in reached:
            if part not in parts:
                result.verdict(False, label, f"clock {clock} reaches registers of {part}, outside its group")

        # SRAM clock pins
        sram = found["spread"].get((clock, "SRAM"))
        if clock not in SRAM_CLOCKS[mode]:
            if sram is not None and sram[0] > 0:
                result.verdict(False, label, f"clock {clock} reaches {sram[0]} SRAM clock pins, outside its group")
            continue
        if sram is None:
            result.verdict(False, label, f"missing section: clock {clock} SRAM")
            continue
        if sram[0] == 0:
            result.verdict(False, label, f"clock {clock} reaches no SRAM clock pin")
            continue
        result.info(label, f"clock {clock} SRAM: {sram[0]} pins, latency {sram[1]:.1f} to {sram[2]:.1f} ps, "
                    f"mean {sram[3]:.1f} ps, skew {sram[4]:.1f} ps")
        if clock not in found["offset"]:
            result.verdict(False, label, f"missing section: clock {clock} SRAM offset")
        else:
            result.info(label, f"clock {clock} SRAM offset {found['offset'][clock]:.1f} ps from the registers' mean")
        if clock not in found["combined"]:
            result.verdict(False, label, f"missing section: clock {clock} with SRAM")
        else:
            pins, skew = found["combined"][clock]
            result.verdict(skew <= limit, label, f"clock {clock} registers and SRAM skew {skew:.1f} ps "
                           f"(limit {limit:g} ps), {pins} pins")

    # Paths across the tile boundary
    for check, side in CROSSINGS:
        if (check, side) not in found["crossing"]:
            result.verdict(False, label, f"missing section: crossing {check} {side} tiles")
            continue
        path_found = found["crossing"][check, side]
        if path_found is None:
            result.verdict(False, label, f"crossing {check} {side} tiles: no path found, so the boundary is untimed")
            continue
        slack, start, end = path_found
        result.verdict(slack >= 0, label, f"crossing {check} {side} tiles worst slack {slack:.1f} ps, from {start} to {end}")

    # Scan ports, timed in shift mode
    if mode != "shift":
        return
    for port in SCAN_PORTS:
        for check in ("setup", "hold"):
            if (port, check) not in found["ports"]:
                result.verdict(False, label, f"missing section: ports {port} {check}")
                continue
            path_found = found["ports"][port, check]
            if path_found is None:
                result.verdict(False, label, f"ports {port} {check}: no path found, so the port is untimed")
                continue
            slack, start, end = path_found
            result.verdict(slack >= 0, label, f"{port} {check} worst slack {slack:.1f} ps, from {start} to {end}")


def main():
    parser = argparse.ArgumentParser(description="Check the flat timing reports of the top and its tiles.")
    parser.add_argument("--report", action="append", required=True, metavar="MODE:CORNER=PATH",
                        help="one session's report; give one for every mode and corner that must be checked")
    parser.add_argument("--skew-limit", type=float, required=True, help="largest clock skew in ps")
    arguments = parser.parse_args()

    result = Result()
    for item in arguments.report:
        match = re.match(r"^([^:=]+):([^:=]+)=(.+)$", item)
        if not match:
            result.verdict(False, item, "not in the form MODE:CORNER=PATH")
            continue
        mode, corner, path = match.groups()
        check_report(mode, corner, pathlib.Path(path), arguments.skew_limit, result)

    if result.failures:
        print(f"flat timing: FAIL, {result.failures} of {result.checks} checks failed")
        return 1
    print(f"flat timing: PASS, {result.checks} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
