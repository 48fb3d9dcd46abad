#!/usr/bin/env python3
"""Sequential equivalence of the changed units with their RTL of an earlier release, with the current core reset
entry patched in."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

from formal_run import CELLS, MACROS, design_sources, enable_summary, log_lines, prove, read_harness, run, \
    slang_command, source_line

PREFIX = "rel_"

# Release 1.2 takes the current RTL's core reset entry before the renaming, because that entry changes the load
# unit, the top and the AHB unit's ports.
RELEASE_PATCH = "tests/formal/release_reset_entry.diff"

# Units: harness, top of the new release, boxes, registers that only the new release has, depth of the induction
# and of the search for a difference after an undecided induction
TOP_BOXES = ["wre_tile", "wre_ahb", "wre_cdc", "wre_readback", "wre_sched", "wre_xbar", "wre_reset_sync"]
SELECT_ONLY = "the isolation select, which release 1.2 lacks"
UNITS = {
    "xbar": {
        "harness": "tests/formal/release_xbar.sv",
        "new": "wre_xbar",
        "boxes": [],
        "macros": [],
        "new_only": {},
        "depth": 2,
        "search": 8,
    },
    "load": {
        "harness": "tests/formal/release_load.sv",
        "new": "wre_load",
        "boxes": [],
        "macros": [],
        "new_only": {"write_select": SELECT_ONLY},
        "depth": 2,
        "search": 20,
    },
    "sched": {
        "harness": "tests/formal/release_sched.sv",
        "new": "wre_sched",
        "boxes": [],
        "macros": [],
        "new_only": {},
        "depth": 2,
        "search": 10,
    },
    "top": {
        "harness": "tests/formal/release_top.sv",
        "new": "wre_top",
        "boxes": TOP_BOXES,
        "macros": ["fakeram7_256x256", "fakeregfile_128x64"],
        "new_only": {"u_load.write_select": SELECT_ONLY},
        "depth": 2,
        "search": 0,
    },
}

# An SRAM pin matters only while the SRAM reads or writes, as the project's SRAM models show.
BOX_CONDITIONS = [
    "fakeram7_256x256.we_in=ce_in",
    "fakeram7_256x256.addr_in=ce_in",
    "fakeram7_256x256.wd_in=ce_in&we_in",
    "fakeregfile_128x64.raddr_in=ren_in",
    "fakeregfile_128x64.waddr_in=wen_in",
    "fakeregfile_128x64.wdata_in=wen_in",
    "fakeregfile_128x64.wmask_in=wen_in",
]


def say(unit, text):
    print(f"release equivalence {unit}: {text}", flush=True)


def extract_release(commit, folder):
    """Write the release's RTL with the patch into the folder, every module and package renamed with the prefix."""
    os.makedirs(folder, exist_ok=True)
    shown = subprocess.run(["git", "show", f"{commit}:designs/wre_top.json"], capture_output=True, text=True)
    if shown.returncode != 0:
        raise SystemExit(f"release equivalence: FAIL, cannot read the release's design file at {commit}")
    paths = json.loads(shown.stdout)["files"]

    # Take the files as the release has them
    source = os.path.join(folder, "source")
    for path in paths:
        shown = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
        if shown.returncode != 0:
            raise SystemExit(f"release equivalence: FAIL, {path} is not in {commit}")
        os.makedirs(os.path.dirname(os.path.join(source, path)), exist_ok=True)
        with open(os.path.join(source, path), "w") as handle:
            handle.write(shown.stdout)

    # Apply the patch whole or not at all
    patch = os.path.abspath(RELEASE_PATCH)
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", source,
               "-i", patch]
    for check in (["--dry-run"], []):
        applied = subprocess.run(command + check, capture_output=True, text=True)
        if applied.returncode != 0:
            for line in (applied.stdout + applied.stderr).splitlines():
                print(line, flush=True)
            raise SystemExit(f"release equivalence: FAIL, {RELEASE_PATCH} does not apply to the release at {commit}")
    patched = [line.split()[-1] for line in applied.stdout.splitlines() if line.startswith("patching file")]

    # Rename the modules and packages
    files = []
    for path in paths:
        with open(os.path.join(source, path)) as handle:
            text = handle.read()
        target = os.path.join(folder, PREFIX + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(re.sub(r"\bwre_", PREFIX + "wre_", text))
        files.append(target)
    return files, patched


def list_registers(work, files, top, boxes):
    """Names of the flip-flops of one release's unit, relative to its top, or None and the reason."""
    listing = os.path.join(work, f"registers_{top}.txt")
    others = os.path.join(work, f"registers_{top}_other.txt")
    script = "; ".join([
        slang_command(files, top, boxes),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        f"tee -q -o {listing} select -list t:$*ff* %co:+[Q] w:* %i",
        f"tee -q -o {others} select -list t:$*latch* t:$mem* t:$sr",
    ])
    log = os.path.join(work, f"registers_{top}.log")
    if run(["yosys", "-p", script], log) != 0:
        for line in log_lines(log, errors_only=True):
            print(line, flush=True)
        return None, f"yosys could not read {top}"
    with open(others) as handle:
        storage = [line.strip() for line in handle if line.strip()]
    if storage:
        return None, f"{top} holds latches or memories, which the check does not pair: {', '.join(storage[:5])}"
    names = set()
    unreachable = []
    with open(listing) as handle:
        for line in handle:
            if not line.strip():
                continue
            name = line.strip().split("/", 1)[1].replace("$driver$", "")
            if "$" in name:
                unreachable.append(name)
            else:
                names.add(name)
    if unreachable:
        return None, f"{top} has registers that no harness can name: {', '.join(unreachable[:5])}"
    return names, None


def check_unit(unit, spec, arguments, new_files, old_files):
    started = time.time()
    work = os.path.join(arguments.work, unit)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    new_top = spec["new"]
    old_top = PREFIX + new_top
    boxes = spec["boxes"] + [PREFIX + box for box in spec["boxes"]] + spec["macros"]
    shared = [os.path.abspath(CELLS)] + [os.path.abspath(path) for path in MACROS]

    def result(verdict, text):
        return unit, verdict, text, time.time() - started

    # Pair the registers of the two releases by name
    new_names, problem = list_registers(work, shared + new_files, new_top, boxes)
    if problem:
        return result("FAIL", problem)
    old_names, problem = list_registers(work, shared + old_files, old_top, boxes)
    if problem:
        return result("FAIL", problem)
    paired = sorted(new_names & old_names)
    for name in sorted(new_names - old_names):
        if name in spec["new_only"]:
            say(unit, f"{name} has no partner in release 1.2: {spec['new_only'][name]}")
    unexplained = sorted(name for name in new_names - old_names if name not in spec["new_only"])
    unexplained += sorted(old_names - new_names)
    if unexplained:
        return result("FAIL", "registers without a partner: " + ", ".join(unexplained[:10]))
    say(unit, f"{len(paired)} registers paired by name")

    # Write the comparisons that the harness includes
    with open(os.path.join(work, "registers.svh"), "w") as handle:
        for name in paired:
            handle.write(f"      assert (u_new.{name} == u_old.{name});\n")
    with open(os.path.join(work, "power_up.svh"), "w") as handle:
        for name in paired:
            handle.write(f"      assume (u_new.{name} == u_old.{name});\n")

    # Read the harness with both releases, flat, gates as enables
    harness = os.path.abspath(spec["harness"])
    top = os.path.splitext(os.path.basename(harness))[0]
    options = []
    if boxes:
        options = ["--pair", "u_old", "u_new"]
        for condition in BOX_CONDITIONS:
            options += ["--box-condition", condition]
    problem = read_harness(work, shared + old_files + new_files + [harness], top, boxes, options)
    if problem:
        return result("FAIL", problem)
    for line in enable_summary(work):
        say(unit, line)

    # Prove by induction from the reset
    register_name = source_line(os.path.join(work, "registers.svh"))
    sources = {
        "registers.svh": lambda number: re.sub(r"assert \(u_new\.(\S+) == .*", r"\1", register_name(number)),
        os.path.basename(harness): source_line(harness),
    }
    say(unit, f"proof by induction, depth {spec['depth']}, solver {arguments.solver}, {arguments.timeout} s at most")
    proof_started = time.time()
    verdict, named, log_path = prove(work, top, "prove", spec["depth"], arguments.solver, arguments.timeout, sources)
    proof_seconds = time.time() - proof_started
    if verdict == "PASS":
        return result("PASS", f"proved in {proof_seconds:.0f} s")
    if verdict == "FAIL":
        return result("FAIL", "differs from release 1.2: " + "; ".join(named[:8]) + f" (trace in {work}/prove)")
    if verdict == "TIMEOUT":
        return result("FAIL", f"undecided: the proof was stopped after {proof_seconds:.0f} s")
    if verdict != "UNKNOWN":
        return result("FAIL", f"the prover ended without a verdict, log in {log_path}")

    # Look for a difference within a few cycles, to tell a fault from a weak induction
    undecided = f"induction at depth {spec['depth']} fails on " + "; ".join(named[:8])
    if not arguments.search or not spec["search"]:
        return result("FAIL", f"undecided: {undecided}")
    say(unit, f"undecided: {undecided}; looking for a difference within {spec['search']} cycles")
    remaining = max(60, arguments.timeout - int(proof_seconds))
    verdict, found, _ = prove(work, top, "bmc", spec["search"], arguments.solver, remaining, sources)
    if verdict == "FAIL":
        return result("FAIL", "differs from release 1.2: " + "; ".join(found[:8]) + f" (trace in {work}/bmc)")
    if verdict == "PASS":
        return result("FAIL", f"undecided: {undecided}; no difference within {spec['search']} cycles")
    return result("FAIL", f"undecided: {undecided}; the search for a difference ended without an answer")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="commit of the earlier release")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--units", nargs="*", default=list(UNITS))
    parser.add_argument("--replace", nargs="*", default=[], help="RTL files that stand in for those of the same name")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each unit's prover")
    parser.add_argument("--solver", default="yices")
    parser.add_argument("--no-search", dest="search", action="store_false",
                        help="after an undecided induction, look for no difference")
    arguments = parser.parse_args()

    unknown = [unit for unit in arguments.units if unit not in UNITS]
    if unknown:
        raise SystemExit(f"release equivalence: FAIL, no unit {', '.join(unknown)}")
    for tool in ("yosys", "sby", "git", "patch"):
        if shutil.which(tool) is None:
            raise SystemExit(f"release equivalence: FAIL, {tool} is not installed")
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)

    # Take the release's RTL from the history
    commit = subprocess.run(["git", "rev-parse", "--verify", f"{arguments.release}^{{commit}}"],
                            capture_output=True, text=True)
    if commit.returncode != 0:
        raise SystemExit(f"release equivalence: FAIL, {arguments.release} is no commit of this repository")
    release_folder = os.path.join(arguments.work, "release")
    shutil.rmtree(release_folder, ignore_errors=True)
    old_files, patched = extract_release(commit.stdout.strip(), release_folder)
    try:
        new_files = design_sources(arguments.replace)
    except SystemExit as error:
        raise SystemExit(f"release equivalence: {error}")
    print(f"release equivalence: release 1.2 is {commit.stdout.strip()[:12]}, its RTL in {release_folder} "
          f"({len(old_files)} files); units {' '.join(arguments.units)}", flush=True)
    print(f"release equivalence: {RELEASE_PATCH} applied to {', '.join(patched)} of the release", flush=True)
    for path in arguments.replace:
        print(f"release equivalence: {path} stands in for rtl/{os.path.basename(path)}", flush=True)

    # Prove the units side by side
    started = time.time()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(check_unit, unit, UNITS[unit], arguments, new_files, old_files)
                   for unit in arguments.units]
        for future in concurrent.futures.as_completed(futures):
            unit, verdict, text, seconds = future.result()
            say(unit, f"{verdict}, {text} ({seconds:.0f} s in all)")
            results.append((unit, verdict))
    failed = sorted(unit for unit, verdict in results if verdict != "PASS")
    elapsed = time.time() - started
    if failed:
        print(f"release equivalence: FAIL, {len(failed)} of {len(results)} units not proved ({', '.join(failed)}), "
              f"{elapsed:.0f} s", flush=True)
        sys.exit(1)
    print(f"release equivalence: PASS, {len(results)} of {len(results)} units equal to release 1.2 register by "
          f"register, {elapsed:.0f} s", flush=True)


if __name__ == "__main__":
    main()
