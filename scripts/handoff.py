#!/usr/bin/env python3
"""Hand-off views of the tile and the top, with their manifest."""

import argparse
import csv
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys

# Liberty views by corner, and the supply and temperature that each must state
LIBERTY_CORNERS = [("slow", "SS", 0.63, 100.0), ("typical", "TT", 0.70, 25.0), ("fast", "FF", 0.77, 0.0)]
MANIFEST_FIELDS = ["file", "level", "view", "corner", "mode", "commit", "tree", "sha256", "bytes", "note"]


class HandoffError(Exception):
    pass


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def tree_state():
    """Return the commit and a note of tracked files that differ from it."""
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    if not changed:
        return commit, "clean"
    return commit, f"dirty, {len(changed)} tracked files changed: {' '.join(sorted(changed))}"


def head_text(path, size=65536):
    with open(path, "rb") as stream:
        return stream.read(size).decode("utf-8", errors="replace")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def extraction_models(rules):
    """Count the RC models that the extraction rules hold."""
    with open(rules) as stream:
        return len(re.findall(r"^DensityModel\s+\d+", stream.read(), re.MULTILINE))


def expect(condition, path, what):
    if not condition:
        raise HandoffError(f"{path}: {what}")


def check_view(entry):
    """Check that a file is the view of its level that its row says."""
    path, level, view = entry["source"], entry["level"], entry["view"]
    expect(os.path.isfile(path), path, "missing; build it first")
    expect(os.path.getsize(path) > 0, path, "empty")
    if view == "gds":
        with open(path, "rb") as stream:
            expect(stream.read(4) == b"\x00\x06\x00\x02", path, "no GDSII header record")
        return
    text = head_text(path)
    if view == "lef":
        expect(re.search(rf"^MACRO {level}\s*$", text, re.MULTILINE), path, f"no MACRO {level}")
    elif view == "liberty":
        expect(re.search(rf"^\s*library\s*\(\s*{level}", text, re.MULTILINE), path, f"no library {level}")
        volts = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
        degrees = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
        expect(volts and degrees, path, "no nom_voltage or nom_temperature")
        expect(abs(float(volts.group(1)) - entry["volts"]) < 1e-6, path,
               f"nom_voltage {volts.group(1)} V, where the {entry['name']} corner has {entry['volts']} V")
        expect(abs(float(degrees.group(1)) - entry["degrees"]) < 1e-6, path,
               f"nom_temperature {degrees.group(1)} C, where the {entry['name']} corner has {entry['degrees']} C")
    elif view == "netlist":
        expect(re.search(rf"^module {level}\b", text, re.MULTILINE), path, f"no module {level}")
    elif view == "spef":
        expect(re.search(rf'^\*DESIGN "{level}"', text, re.MULTILINE), path, f"not the SPEF of {level}")
    elif view == "sdc":
        text = open(path).read()
        expect("create_clock" in text, path, "no create_clock")
        expect(text.startswith("# Hand-off constraints of "), path, "no header of the written constraints")
        commands = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
        sources = [line for line in commands if re.search(r"(^|[;\[{])\s*source\s", line)]
        expect(not sources, path, f"sources a file, which the hand-off does not carry: {sources[0] if sources else ''}")


def level_entries(level, build, modes, rules):
    final = os.path.join(build, level, "final")
    views = os.path.join(build, level, "views")
    entries = [{"level": level, "view": "gds", "corner": "all", "mode": "all",
                "source": os.path.join(final, f"{level}.gds"), "note": "final layout with the GDS of its cells and macros merged"},
               {"level": level, "view": "lef", "corner": "all", "mode": "all",
                "source": os.path.join(views, f"{level}.lef"), "note": "abstract of the final layout"}]
    for name, corner, volts, degrees in LIBERTY_CORNERS:
        entries.append({"level": level, "view": "liberty", "corner": f"{corner} {volts:.2f} V {degrees:.0f} C",
                        "mode": "func and shift", "source": os.path.join(views, f"{level}_{name}.lib"),
                        "name": corner, "volts": volts, "degrees": degrees,
                        "note": f"timing model from the final layout and its SPEF, constraints/{level}_views.sdc"})
    entries.append({"level": level, "view": "netlist", "corner": "all", "mode": "all",
                    "source": os.path.join(final, f"{level}.v"), "note": "final netlist without physical-only cells"})
    entries.append({"level": level, "view": "spef", "corner": f"RC model 0 of {os.path.basename(rules)}",
                    "mode": "all", "source": os.path.join(final, f"{level}.spef"),
                    "note": "the platform's only RC model, so it serves the SS, TT and FF corners"})
    for mode in modes:
        sdc = os.path.join(build, level, "handoff", f"{level}_{mode}.sdc")
        entries.append({"level": level, "view": "sdc", "corner": "all", "mode": mode, "source": sdc,
                        "note": sdc_note(sdc, os.path.join("constraints", f"{level}_{mode}.sdc"))})
    return entries


def sdc_note(path, origin):
    """Describe a written constraint file by the mode file and the sourced files that it was resolved from."""
    header = head_text(path, 4096) if os.path.isfile(path) else ""
    sourced = re.findall(r"^# Source resolved: (.+?)\s*$", header, re.MULTILINE)
    note = f"{origin} with its budgets resolved on the final layout and SPEF"
    if sourced:
        note += f"; it sourced {' and '.join(sourced)}, and loads without them"
    return note


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder that holds each level's final/ and views/")
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--level", action="append", required=True, help="level name, once for each level")
    parser.add_argument("--modes", nargs="+", required=True, help="sign-off modes, each with constraints/LEVEL_MODE.sdc")
    parser.add_argument("--rc-rules", required=True, help="the platform's extraction rules")
    parser.add_argument("--sdc-check", required=True,
                        help="command that loads one delivered constraint file alone, with {level} and {mode} in it")
    arguments = parser.parse_args()

    try:
        # Check the extraction corners
        models = extraction_models(arguments.rc_rules)
        if models != 1:
            raise HandoffError(f"{arguments.rc_rules} holds {models} RC models, and the flow writes the SPEF of one")

        # Check every view before anything is copied
        commit, tree = tree_state()
        entries = [entry for level in arguments.level
                   for entry in level_entries(level, arguments.build, arguments.modes, arguments.rc_rules)]
        for entry in entries:
            check_view(entry)
            print(f"handoff: {entry['source']}: {entry['view']} of {entry['level']}, {entry['corner']}, {entry['mode']}")

        # Copy the views, never link them: the flow writes its outputs in place.
        shutil.rmtree(arguments.out, ignore_errors=True)
        rows = []
        for entry in entries:
            target = os.path.join(arguments.out, entry["level"], os.path.basename(entry["source"]))
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(entry["source"], target)
            rows.append({"file": os.path.relpath(target, arguments.out), "level": entry["level"], "view": entry["view"],
                         "corner": entry["corner"], "mode": entry["mode"], "commit": commit, "tree": tree,
                         "sha256": sha256(target), "bytes": os.path.getsize(target), "note": entry["note"]})

        # Load each delivered constraint file alone, from the hand-off folder
        failed = []
        for entry in entries:
            if entry["view"] != "sdc":
                continue
            print(f"handoff: loading the {entry['mode']} constraints of {entry['level']} from {arguments.out} alone",
                  flush=True)
            command = arguments.sdc_check.format(level=entry["level"], mode=entry["mode"])
            if subprocess.run(shlex.split(command), check=False).returncode != 0:
                failed.append(f"{entry['level']} {entry['mode']}")
        if failed:
            raise HandoffError(f"the constraints of {', '.join(failed)} do not load from the hand-off folder alone; "
                               "no manifest written")

        # Write the manifest
        manifest = os.path.join(arguments.out, "manifest.csv")
        with open(manifest + ".new", "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=MANIFEST_FIELDS)
            writer.writeheader()
            writer.writerows(rows)
        os.replace(manifest + ".new", manifest)
    except (HandoffError, OSError) as error:
        print(f"handoff: FAIL, {error}")
        return 1

    print(f"handoff: PASS, {len(rows)} files of {' and '.join(arguments.level)} in {arguments.out}, "
          f"commit {commit[:12]} ({tree.split(',')[0]}), manifest {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
