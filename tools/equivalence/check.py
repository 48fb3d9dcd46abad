#!/usr/bin/env python3
"""Equivalence check of one netlist against the RTL."""

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

# Exit codes of eqcheck that the summary names; only 0 passes.
VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "checker could not run",
}
# Exit code of this script when the check could not be set up.
SETUP_FAILED = 6
# Seconds that the checker gets beyond its own wall budget before it is stopped.
WALL_GRACE = 120


def progress(name, text):
    print(f"equivalence {name}: {text}", flush=True)


def fail_setup(name, text):
    progress(name, f"FAIL, {text}")
    sys.exit(SETUP_FAILED)


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_fresh(name, pairs, recorded):
    """Hold each stage's output to its stamp: newer than the stamp, made from the recorded inputs as they are now."""
    recorded = set(recorded)
    changed = []
    for stamp, output in pairs:
        if not os.path.exists(stamp):
            fail_setup(name, f"{stamp} is missing, so the age of {output} is unknown")
        if not os.path.exists(output):
            fail_setup(name, f"{output} is missing")
        if os.path.getmtime(output) < os.path.getmtime(stamp):
            changed.append(f"{output} (older than its stamp)")
        matched = 0
        with open(stamp) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("  ", 1)
                if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]) or fields[1] not in recorded:
                    continue
                matched += 1
                if not os.path.exists(fields[1]) or sha256_of(fields[1]) != fields[0]:
                    changed.append(fields[1])
        if matched == 0:
            fail_setup(name, f"{stamp} records none of the inputs of {output}")
    if changed:
        fail_setup(name, "the netlist was built from other inputs than the current ones: "
                   + ", ".join(sorted(set(changed))) + ". Run the flow up to this stage first.")


def remove_output_ports(text, top, ports):
    """Take output ports off the top module; their nets stay as wires that nothing reads."""
    header = re.search(r"^\s*module\s+([A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.S | re.M)
    if header is None or header.group(1) != top:
        raise ValueError(f"the netlist does not begin with module {top}")
    names = [item.strip() for item in header.group(2).split(",")]
    for port in ports:
        if port not in names:
            raise ValueError(f"{port} is no port of {top}")
        names.remove(port)
    start, end = header.span()
    head = f"module {top} (" + ",\n    ".join(names) + ");"
    body = text[end:]
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        body, count = re.subn(pattern, r"\1wire\2" + port + ";", body, count=0, flags=re.M)
        if count != 1:
            raise ValueError(f"no single output declaration of {port}")
    return text[:start] + head + body


# Statements of a netlist body; an escaped name ends at white space and may hold any other character.
STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def output_pins(libs, masters):
    """Return the output pins of each of the given masters, read from the Liberty files."""
    found = {}
    for path in libs:
        if set(masters) <= set(found):
            break
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("cell ("):
                    cell = text[6:text.index(")")].strip()
                    cell = cell if cell in masters else None
                    if cell:
                        found.setdefault(cell, set())
                elif cell and text.startswith("pin ("):
                    pin = text[5:text.index(")")].strip()
                elif cell and pin and text.startswith("direction :") and "output" in text:
                    found[cell].add(pin)
    missing = sorted(set(masters) - set(found))
    if missing:
        raise ValueError(f"no Liberty cell for the spare masters {', '.join(missing)}")
    return found


def base_name(text):
    name = text.strip()
    if name.startswith("\\"):
        return name[1:].split()[0]
    return re.sub(r"\s*\[.*$", "", name)


def strip_spares(text, top, libs):
    """Take every instance named spare_* and every spare_* net that is then unused out of the top module.

    Fails where a spare drives a net that anything else reads, so that a spare can never stand in for design logic.
    Returns the text and the counts of cells, clusters and nets taken out.
    """
    header = re.search(r"^\s*module\s+([A-Za-z_][\w$]*)\s*\(.*?\);", text, re.S | re.M)
    if header is None or header.group(1) != top:
        raise ValueError(f"the netlist does not begin with module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ValueError(f"module {top} has no endmodule")
    body = text[header.end():end]
    statements = STATEMENT.findall(body)
    if re.sub(r"\s", "", "".join(statements)) != re.sub(r"\s", "", body):
        raise ValueError("a statement of the netlist cannot be read")

    # Sort the statements into spares and the rest
    spares = []
    kept = []
    for statement in statements:
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS and base_name(match.group(2)).startswith("spare_"):
            pins = [(pin, net) for pin, net in CONNECTION.findall(match.group(3)) if net]
            spares.append((match.group(1), base_name(match.group(2)), pins))
        else:
            kept.append(statement)
    if not spares:
        return text, (0, 0, 0)

    # Names that the rest of the netlist uses, outside net declarations
    used = {}
    for statement in kept:
        words = statement.split(None, 1)
        if words and words[0] == "wire":
            continue
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            owner = f"the instance {base_name(match.group(2))}"
            names = [name for _, net in CONNECTION.findall(match.group(3)) for name in NAME.findall(net)]
        else:
            owner = f"the statement '{' '.join(statement.split())[:60]}'"
            names = NAME.findall(statement)
        for name in names:
            used.setdefault(base_name(name + " "), owner)

    # No spare may drive what the rest reads
    outputs = output_pins(libs, {master for master, _, _ in spares})
    for master, inst, pins in spares:
        for pin, net in pins:
            if pin in outputs[master] and base_name(net + " ") in used:
                raise ValueError(f"the spare {inst} drives {net} from its pin {pin}, which "
                                 f"{used[base_name(net + ' ')]} reads; a spare must not stand in for design logic")

    # Drop the spare nets that nothing else uses
    nets = 0
    remaining = []
    for statement in kept:
        match = re.match(r"^\s*wire\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*;\s*$", statement)
        if match and base_name(match.group(1)).startswith("spare_") and base_name(match.group(1)) not in used:
            nets += 1
            continue
        remaining.append(statement)
    clusters = {re.sub(r"^(spare_c\d+)_.*$", r"\1", inst) for _, inst, _ in spares}
    return text[:header.end()] + "".join(remaining) + "\n" + text[end:], (len(spares), len(clusters), nets)


def held_text(constants):
    if not constants:
        return ""
    if len(constants) <= 4:
        return ", held " + " ".join(constants)
    return f", held {constants[0]} and {len(constants) - 1} more inputs (job.yaml lists them)"


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(path, arguments):
    golden = "in/golden.v" if arguments.golden_netlist else "in/reference.v"
    lines = [
        "input_paths:",
        f"  - ['{golden}', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted_list(arguments.libs)}",
    ]
    # A netlist that keeps every register under its own name is compared register by register.
    if arguments.golden_netlist:
        lines += ["mode: strict", "registers: paired"]
    else:
        lines += ["mode: replace", "coarse_cells: true"]
    lines += [
        "golden_x: free",
        f"clock: {quoted_list(arguments.clocks)}",
    ]
    if arguments.constants:
        held = ", ".join(f"'{name}': {value}" for name, value in
                         (item.split("=", 1) for item in arguments.constants))
        lines.append(f"constants: {{{held}}}")
    if len(arguments.clocks) > 1:
        lines.append("control_rule: off")
    lines += [
        f"no_guess: {'true' if arguments.no_guess else 'false'}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        f"budget_rss_gb: {arguments.memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_logged(command, log_path, cwd=None, timeout=None, environment=None):
    """Run a command with its output in a log, stopping its whole process group at the time-out."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def read_summary(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split(None, 1)
            if len(fields) == 2 and fields[0] not in rows:
                rows[fields[0]] = fields[1]
    return rows


def check_chain(name, summary, golden_netlist):
    """Hold the golden netlist to a passed check of the same file against the RTL."""
    if not os.path.exists(summary):
        fail_setup(name, f"{summary} is missing, so {golden_netlist} is not proved against the RTL")
    rows = read_summary(summary)
    if rows.get("result") != "PASS" or rows.get("exit_code") != "0":
        fail_setup(name, f"{golden_netlist} did not pass against the RTL ({summary})")
    if rows.get("netlist_sha256") != sha256_of(golden_netlist):
        fail_setup(name, f"{summary} was written for another content of {golden_netlist}")
    return rows


def tail(path, count):
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()[-count:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="level and stage, for messages")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="real folder of the check")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--boxes", nargs="*", default=[])
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=VALUE inputs held")
    parser.add_argument("--remove-ports", nargs="*", default=[], help="outputs taken off both designs")
    parser.add_argument("--netlist", help="netlist file")
    parser.add_argument("--database", help="layout database, written out as the netlist")
    parser.add_argument("--golden-netlist", help="netlist that stands for the RTL, compared register by register")
    parser.add_argument("--chain", help="summary of the passed check of the golden netlist against the RTL")
    parser.add_argument("--write-netlist", help="script that writes a database's netlist")
    parser.add_argument("--physical-cells", default="", help="cells without function, left out of the netlist")
    parser.add_argument("--fresh", nargs=2, action="append", default=[], metavar=("STAMP", "OUTPUT"))
    parser.add_argument("--recorded", nargs="*", default=[], help="inputs whose stamped content must match")
    parser.add_argument("--no-guess", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=300)
    parser.add_argument("--memory", type=int, default=16)
    arguments = parser.parse_args()
    name = arguments.name

    # Refuse a folder behind a link, which the checker refuses too.
    work = arguments.work
    if os.path.realpath(work) != os.path.abspath(work):
        fail_setup(name, f"{work} lies behind a symbolic link")
    if bool(arguments.netlist) == bool(arguments.database):
        fail_setup(name, "give exactly one of --netlist and --database")
    source_file = arguments.netlist or arguments.database
    if not os.path.exists(source_file):
        fail_setup(name, f"{source_file} does not exist; run the flow up to this stage first")
    check_fresh(name, arguments.fresh, arguments.recorded)
    if bool(arguments.golden_netlist) != bool(arguments.chain):
        fail_setup(name, "--golden-netlist and --chain go together")
    if arguments.golden_netlist:
        check_chain(name, arguments.chain, arguments.golden_netlist)

    # Start from an empty folder, so that no earlier report is read.
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    if os.path.exists(arguments.summary):
        os.remove(arguments.summary)
    started = time.time()

    # Write the netlist of a database.
    full_netlist = os.path.join(inputs, "netlist_full.v")
    if arguments.database:
        progress(name, f"writing the netlist of {arguments.database}")
        environment = dict(os.environ, ODB_FILE=arguments.database, NETLIST_FILE=full_netlist,
                           PHYSICAL_CELLS=arguments.physical_cells)
        status = run_logged(["laypnr", "-exit", "-no_init", "-threads", str(arguments.threads),
                             arguments.write_netlist], os.path.join(work, "write_netlist.log"),
                            environment=environment)
        if status != 0 or not os.path.exists(full_netlist):
            print("\n".join(tail(os.path.join(work, "write_netlist.log"), 20)))
            fail_setup(name, "the netlist could not be written from the database")
    else:
        shutil.copyfile(arguments.netlist, full_netlist)
    netlist_sha = sha256_of(full_netlist)

    # Take the spare cells, which the layout adds after synthesis, off the netlist's copy.
    with open(full_netlist) as handle:
        text = handle.read()
    try:
        text, spares = strip_spares(text, arguments.top, arguments.libs)
    except (ValueError, OSError) as error:
        fail_setup(name, f"{source_file}: {error}")
    if spares[0]:
        progress(name, f"{spares[0]} spare cells of {spares[1]} clusters and {spares[2]} spare tie nets (spare_*) "
                 f"taken out of the netlist copy; no spare drives a net that the design reads")
    else:
        progress(name, "no spare cells (spare_*) in the netlist")
    stripped_netlist = os.path.join(inputs, "netlist_nospare.v")
    with open(stripped_netlist, "w") as handle:
        handle.write(text)

    # Take the scan outputs off a copy of the netlist, and of the golden netlist.
    copies = [(stripped_netlist, os.path.join(inputs, "netlist.v"), source_file)]
    if arguments.golden_netlist:
        copies.append((arguments.golden_netlist, os.path.join(inputs, "golden.v"), arguments.golden_netlist))
    for original, copy, shown in copies:
        if not arguments.remove_ports:
            shutil.copyfile(original, copy)
            continue
        with open(original) as handle:
            text = handle.read()
        try:
            text = remove_output_ports(text, arguments.top, arguments.remove_ports)
        except ValueError as error:
            fail_setup(name, f"{shown}: {error}")
        with open(copy, "w") as handle:
            handle.write(text)
    if arguments.remove_ports:
        progress(name, "netlist copies without " + ", ".join(arguments.remove_ports))

    # Write the reference from the RTL; beside a golden netlist only its boxes are used.
    progress(name, f"{'boxes' if arguments.golden_netlist else 'reference'} of {arguments.top} from "
             f"{len(arguments.sources)} RTL files"
             + (", boxes " + " ".join(arguments.boxes) if arguments.boxes else ""))
    command = ["gatesyn", "ref", "--top", arguments.top, "--threads", str(arguments.threads),
               "-o", os.path.join(inputs, "reference.v"), "--findings", os.path.join(work, "findings.txt")]
    for library in arguments.libs:
        command += ["--lib", library]
    for box in arguments.boxes:
        command += ["--blackbox", box]
    for port in arguments.remove_ports:
        command += ["--remove-port", port]
    status = run_logged(command + arguments.sources, os.path.join(work, "reference.log"))
    if status != 0:
        print("\n".join(tail(os.path.join(work, "reference.log"), 20)))
        fail_setup(name, "the reference could not be written")
    if not os.path.exists(os.path.join(inputs, "reference.v.boxes")):
        fail_setup(name, "the reference has no file of boxes")

    # Prove.
    write_job(os.path.join(work, "job.yaml"), arguments)
    if arguments.golden_netlist:
        progress(name, f"golden is {arguments.golden_netlist}, proved against the RTL in {arguments.chain}")
    progress(name, f"proof with {arguments.threads} threads, wall budget {arguments.wall} s, clocks "
             + " ".join(arguments.clocks)
             + held_text(arguments.constants))
    proof_started = time.time()
    status = run_logged(["eqcheck", "--config", "job.yaml"], os.path.join(work, "eqcheck.out"), cwd=work,
                        timeout=arguments.wall + WALL_GRACE)
    proof_seconds = time.time() - proof_started
    verdict_lines = [line for line in tail(os.path.join(work, "eqcheck.out"), 50) if "Verdict:" in line]
    verdict_line = verdict_lines[-1].split("[eqcheck] ", 1)[-1] if verdict_lines else ""
    if status is None:
        status = 2
        verdict_line = f"stopped after {proof_seconds:.0f} s, past the wall budget"
    elif not verdict_line:
        verdict_line = "no verdict line; see eqcheck.out"

    # Read the report.
    report = {}
    report_path = os.path.join(work, "report.json")
    if os.path.exists(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
    counted = report.get("counted") or {}
    dropped = counted.get("instances_dropped") or [0, 0]
    result = "PASS" if status == 0 else "FAIL"
    notes = []
    if status == 0 and not report:
        result = "FAIL"
        notes.append("the checker passed but wrote no report")
    if status == 0 and any(dropped):
        result = "FAIL"
        notes.append(f"instances dropped: {dropped[0]} in the reference, {dropped[1]} in the netlist")

    # Summary
    differences = (report.get("comparison") or {}).get("differences") or []
    rows = [
        ("check", name),
        ("result", result),
        ("exit_code", status),
        ("meaning", VERDICTS.get(status, "unknown exit code")),
        ("verdict", verdict_line),
        ("golden", f"{arguments.golden_netlist}, register by register; its proof against the RTL is "
                   f"{arguments.chain}" if arguments.golden_netlist else "RTL"),
        ("netlist_source", source_file),
        ("netlist_sha256", netlist_sha),
        ("spares_removed", f"{spares[0]} cells, {spares[1]} clusters, {spares[2]} nets"),
        ("ports_removed", " ".join(arguments.remove_ports) or "none"),
        ("inputs_held", " ".join(arguments.constants) or "none"),
        ("boxes", " ".join(arguments.boxes) or "none"),
        ("clocks", " ".join(arguments.clocks)),
        ("outputs_compared", counted.get("outputs_compared", "unknown")),
        ("box_pins_compared", counted.get("box_pins_compared", "unknown")),
        ("registers", " ".join(str(value) for value in counted.get("stores", [])) or "unknown"),
        ("instances_dropped", " ".join(str(value) for value in dropped)),
        ("proof_seconds", f"{proof_seconds:.0f}"),
        ("total_seconds", f"{time.time() - started:.0f}"),
        ("peak_memory_mb", (report.get("resources") or {}).get("peak_rss_mb", "unknown")),
        ("work_folder", work),
    ]
    rows += [("note", note) for note in notes]
    for difference in differences[:8]:
        rows.append(("difference", f"{difference.get('golden')} against {difference.get('candidate')}, "
                     f"{difference.get('frames', '?')} frames; the witness is in report.json"))
    with open(arguments.summary, "w") as handle:
        for key, value in rows:
            handle.write(f"{key:<18} {value}\n")

    print(verdict_line)
    for note in notes:
        progress(name, note)
    progress(name, f"{result} (exit {status}, {VERDICTS.get(status, 'unknown exit code')}, "
             f"{proof_seconds:.0f} s), summary in {arguments.summary}")
    sys.exit(status if status != 0 else (0 if result == "PASS" else 2))


if __name__ == "__main__":
    main()
