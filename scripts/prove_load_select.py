#!/usr/bin/env python3
"""Proof of the load data isolation's select on the top's RTL."""

import argparse
import os
import shutil
import sys
import time

from formal_run import CELLS, MACROS, design_sources, enable_summary, prove, read_harness, source_line

HARNESS = "tests/formal/load_select.sv"
BOXES = ["wre_tile", "wre_ahb", "wre_cdc", "wre_readback", "wre_sched", "wre_xbar", "wre_mbist", "wre_reset_sync",
         "fakeram7_256x256", "fakeregfile_128x64"]


def say(text):
    print(f"load select: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--replace", nargs="*", default=[], help="RTL files that stand in for those of the same name")
    parser.add_argument("--depth", type=int, default=2, help="depth of the induction")
    parser.add_argument("--search", type=int, default=24, help="cycles searched for a failure after an undecided "
                        "induction")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run of the prover")
    parser.add_argument("--solver", default="yices")
    arguments = parser.parse_args()

    for tool in ("yosys", "sby"):
        if shutil.which(tool) is None:
            say(f"FAIL, {tool} is not installed")
            sys.exit(1)
    started = time.time()
    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    try:
        files = design_sources(arguments.replace)
    except SystemExit as error:
        say(str(error))
        sys.exit(1)
    for path in arguments.replace:
        say(f"{path} stands in for rtl/{os.path.basename(path)}")

    # Read the top with the units that the select does not reach as boxes
    harness = os.path.abspath(HARNESS)
    top = os.path.splitext(os.path.basename(harness))[0]
    shared = [os.path.abspath(CELLS)] + [os.path.abspath(path) for path in MACROS]
    say(f"the top's RTL with {', '.join(BOXES)} as boxes whose outputs are free")
    problem = read_harness(work, shared + files + [harness], top, BOXES, ["--free-boxes"])
    if problem:
        say(f"FAIL, {problem}")
        sys.exit(1)
    for line in enable_summary(work):
        say(line)

    # Prove by induction from the reset
    sources = {os.path.basename(harness): source_line(harness)}
    say(f"proof by induction, depth {arguments.depth}, solver {arguments.solver}, {arguments.timeout} s at most")
    proof_started = time.time()
    verdict, named, log_path = prove(work, top, "prove", arguments.depth, arguments.solver, arguments.timeout,
                                     sources)
    proof_seconds = time.time() - proof_started
    if verdict == "PASS":
        say(f"PASS, every property proved in {proof_seconds:.0f} s ({time.time() - started:.0f} s in all)")
        return
    if verdict == "FAIL":
        for line in named:
            say(f"FAIL  {line}")
        say(f"FAIL, {len(named)} of the properties fail{'s' if len(named) == 1 else ''}; trace in {work}/prove")
        sys.exit(1)
    if verdict == "TIMEOUT":
        say(f"FAIL, undecided: the proof was stopped after {proof_seconds:.0f} s")
        sys.exit(1)
    if verdict != "UNKNOWN":
        say(f"FAIL, the prover ended without a verdict, log in {log_path}")
        sys.exit(1)

    # Look for a failure within a few cycles, to tell a fault from a weak induction
    say(f"undecided: induction at depth {arguments.depth} fails on " + "; ".join(named[:8]))
    if not arguments.search:
        say("FAIL, undecided")
        sys.exit(1)
    say(f"looking for a failure within {arguments.search} cycles, without the induction's invariants")
    search = os.path.join(work, "search")
    os.makedirs(search)
    problem = read_harness(search, shared + files + [harness], top, BOXES, ["--free-boxes"], defines=["SEARCH"])
    if problem:
        say(f"FAIL, undecided, and the search could not start: {problem}")
        sys.exit(1)
    verdict, found, _ = prove(search, top, "bmc", arguments.search, arguments.solver, arguments.timeout, sources)
    if verdict == "FAIL":
        for line in found:
            say(f"FAIL  {line}")
        say(f"FAIL, {len(found)} of the properties fail{'s' if len(found) == 1 else ''}; trace in {search}/bmc")
    elif verdict == "PASS":
        say(f"FAIL, undecided: no failure within {arguments.search} cycles, and the induction does not close")
    else:
        say("FAIL, undecided: the search for a failure ended without an answer")
    sys.exit(1)


if __name__ == "__main__":
    main()
