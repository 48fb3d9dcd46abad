#!/usr/bin/env python3
"""Idle standard-cell power against full-load power."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_netlist import InputError, read_text  # noqa: E402

IDLE_LIMIT = 15.0

# Groups of the timer's power summary; macros and pads are outside the target.
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
EXCLUDED_GROUPS = ("Macro", "Pad")
REQUIRED_GROUPS = ("Sequential", "Combinational", "Clock", "Macro")

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
HEADER = re.compile(r"^\s*Group\s+Internal\s+Switching\s+Leakage\s+Total\s*$")
UNITS = re.compile(r"^\s*Power\s+Power\s+Power\s+Power\s+\(Watts\)\s*$")
RULE = re.compile(r"^\s*-{20,}\s*$")
ROW = re.compile(r"^(\S.*?)\s+" + r"\s+".join([NUMBER] * 4) + r"\s+(\d+(?:\.\d+)?)%\s*$")
SUM_TOLERANCE = 0.02


def read_report(path):
    """Return the total power in W of each group in a report_power summary."""
    if path.endswith(".tsv"):
        raise InputError(f"{path}: a table of instances is not read; give the timer's report_power summary")
    lines = read_text(path).splitlines()
    starts = [index for index, line in enumerate(lines) if HEADER.match(line)]
    if len(starts) != 1:
        raise InputError(f"{path}: {len(starts)} power summaries (report_power) found, and one is needed")
    index = starts[0] + 1
    expected = [(UNITS, "the line of units (Watts)"), (RULE, "a rule")]
    for pattern, text in expected:
        if index >= len(lines) or not pattern.match(lines[index]):
            raise InputError(f"{path}:{index + 1}: expected {text} in the power summary")
        index += 1

    # Group rows, a rule, then the total
    groups = {}
    while index < len(lines) and not RULE.match(lines[index]):
        match = ROW.match(lines[index])
        if not match:
            raise InputError(f"{path}:{index + 1}: cannot read the power row '{lines[index].strip()}'")
        name = match.group(1).strip()
        if name not in CELL_GROUPS + EXCLUDED_GROUPS:
            raise InputError(f"{path}:{index + 1}: unknown power group '{name}'")
        internal, switching, leakage, total = (float(value) for value in match.group(2, 3, 4, 5))
        if abs(internal + switching + leakage - total) > SUM_TOLERANCE * max(total, 1e-15):
            raise InputError(f"{path}:{index + 1}: the {name} row does not add up to its total")
        groups[name] = total
        index += 1
    index += 1
    match = ROW.match(lines[index]) if index < len(lines) else None
    if not match or match.group(1).strip() != "Total":
        raise InputError(f"{path}:{index + 1}: expected the Total row of the power summary")
    total = float(match.group(5))
    missing = [name for name in REQUIRED_GROUPS if name not in groups]
    if missing:
        raise InputError(f"{path}: the power summary has no {', '.join(missing)} row")
    if abs(sum(groups.values()) - total) > SUM_TOLERANCE * max(total, 1e-15):
        raise InputError(f"{path}: the groups add up to {sum(groups.values()):.3e} W and the total is {total:.3e} W")
    return groups


def read_figures(path):
    """Return the power of each group in W from a sign-off report.json, in the groups of a power summary."""
    try:
        with open(path) as report:
            figures = json.load(report).get("figures", {})
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: cannot be read as a sign-off report ({error})")
    needed = ("power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw")
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: the sign-off report has no figure {', '.join(missing)}")
    groups = {"Sequential": figures["sequential_power_mw"] / 1e3, "Combinational": figures["combinational_power_mw"] / 1e3,
              "Clock": figures["clock_power_mw"] / 1e3, "Macro": figures["macro_power_mw"] / 1e3,
              "Pad": figures.get("pad_power_mw", 0.0) / 1e3}
    if abs(sum(groups.values()) - figures["power_mw"] / 1e3) > SUM_TOLERANCE * max(figures["power_mw"] / 1e3, 1e-15):
        raise InputError(f"{path}: the groups add up to {1e3 * sum(groups.values()):.4g} mW and power_mw is "
                         f"{figures['power_mw']:.4g} mW")
    return groups


def cell_power(paths, label):
    """Return the standard-cell power in mW summed over the reports, printing each."""
    summed = 0.0
    for path in paths:
        groups = read_figures(path) if path.endswith(".json") else read_report(path)
        cells = 1e3 * sum(groups.get(name, 0.0) for name in CELL_GROUPS)
        parts = ", ".join(f"{name.lower()} {1e3 * groups.get(name, 0.0):.4g}" for name in CELL_GROUPS)
        left_out = ", ".join(f"{name.lower()} {1e3 * groups.get(name, 0.0):.4g}" for name in EXCLUDED_GROUPS)
        print(f"{label} {path}: standard cells {cells:.4g} mW ({parts}); left out: {left_out} mW")
        summed += cells
    return summed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", nargs="+", required=True,
                        help="power summaries (report_power) or sign-off reports (report.json) of the idle run: "
                             "one flat report, or the top's and every tile's")
    parser.add_argument("--full", nargs="+", required=True,
                        help="power summaries of the full-load run, for the same levels")
    arguments = parser.parse_args()

    print(f"measure_power: idle from {len(arguments.idle)} report(s), full load from {len(arguments.full)}")
    try:
        if len(arguments.idle) != len(arguments.full):
            raise InputError(f"{len(arguments.idle)} idle reports and {len(arguments.full)} full-load reports; "
                             "give the same levels for both")
        idle = cell_power(arguments.idle, "idle")
        full = cell_power(arguments.full, "full load")
        if full <= 0.0:
            raise InputError("the full-load standard-cell power is zero")
    except InputError as error:
        print(f"FAIL  {error}")
        print("measure_power: FAIL, an input could not be read")
        return 1
    share = 100.0 * idle / full
    passed = share <= IDLE_LIMIT
    print(("PASS  " if passed else "FAIL  ") + f"idle standard-cell power {idle:.4g} mW against {full:.4g} mW at "
          f"full load ({share:.1f}%), target at most {IDLE_LIMIT:.0f}%")
    print(f"measure_power: {'PASS' if passed else 'FAIL, 1 failed'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
