"""Shared steps of the formal checks: read a harness flat, read its clock gates as enables, prove."""

import json
import os
import re
import signal
import subprocess
import sys

CELLS = "tests/formal/cells.sv"
MACROS = ["rtl/macros/fakeram7_256x256.sv", "rtl/macros/fakeregfile_128x64.sv"]
ENABLES = "scripts/clock_gates_as_enables.py"


def run(command, log, cwd=None, timeout=None):
    """Run a command into a log, and stop its whole process group at the time-out."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def log_lines(path, count=10, errors_only=False):
    """The last lines of a log, or its error lines."""
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError:
        return []
    if errors_only:
        found = [line for line in lines if "error" in line.lower()]
        lines = found or lines
    return lines[-count:]


def design_sources(replacements=()):
    """The top's RTL files as the design file lists them, some replaced by files of the same name."""
    with open("designs/wre_top.json") as handle:
        design = json.load(handle)
    replace = {os.path.basename(path): os.path.abspath(path) for path in replacements}
    files = [replace.pop(os.path.basename(path), os.path.abspath(path)) for path in design["files"]]
    if replace:
        raise SystemExit(f"FAIL, no RTL file of the design is named {', '.join(sorted(replace))}")
    return files


def slang_command(files, top, boxes, include=None, defines=()):
    words = ["read_slang"] + files + ["--top", top]
    for box in boxes:
        words += ["--blackboxed-module", box]
    if include:
        words += ["-I", include]
    for define in defines:
        words += ["-D", define]
    return " ".join(words)


def read_harness(work, files, top, boxes, enable_options, defines=()):
    """Read the harness flat, fold the test clock muxes, and read its clock gates as enables.

    Returns None, or the reason why it failed, after printing the lines that tell it."""
    script = "; ".join([
        slang_command(files, top, boxes, include=work, defines=defines),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        # Three rounds take the test clock muxes, whose select is held, out of the clock paths.
        "opt_expr -full", "opt_clean", "opt_expr -full", "opt_clean", "opt_expr -full", "opt_clean",
        "check -assert",
        "dffunmap",
        f"write_json {os.path.join(work, 'harness.json')}",
    ])
    if run(["yosys", "-p", script], os.path.join(work, "harness.log")) != 0:
        for line in log_lines(os.path.join(work, "harness.log"), errors_only=True):
            print(line, flush=True)
        return "yosys could not read the harness"
    command = [sys.executable, os.path.abspath(ENABLES), "--top", top, "--clock", "clk"] + enable_options
    command += [os.path.join(work, "harness.json"), os.path.join(work, "enables.json")]
    if run(command, os.path.join(work, "enables.log")) != 0:
        for line in log_lines(os.path.join(work, "enables.log")):
            print(line, flush=True)
        return "the clock gates could not be read as enables"
    return None


def enable_summary(work):
    return [line.replace("clock gates as enables: ", "") for line in log_lines(os.path.join(work, "enables.log"), 4)]


def prove(work, top, mode, depth, solver, timeout, sources):
    """One run of the prover in the work folder: its verdict and the assertions that failed, named.

    sources maps a file name to a function that names the assertion on a line of that file."""
    with open(os.path.join(work, f"{mode}.sby"), "w") as handle:
        handle.write("\n".join([
            "[options]",
            f"mode {mode}",
            f"depth {depth}",
            "",
            "[engines]",
            f"smtbmc {solver}",
            "",
            "[script]",
            "read_json enables.json",
            f"prep -top {top}",
            "",
            "[files]",
            "enables.json",
            "",
        ]))
    log_path = os.path.join(work, f"{mode}.log")
    status = run(["sby", "-f", f"{mode}.sby"], log_path, cwd=work, timeout=timeout)
    if status is None:
        return "TIMEOUT", [], log_path
    with open(log_path, errors="replace") as handle:
        log = handle.read()
    named = []
    for line in re.findall(r"failed assertion (.*)", log):
        step = re.search(r" (step \d+)$", line)
        where = re.search(r" at (\S+?):(\d+)\.\d+-\S+", line)
        box = re.search(r"box_check_(\S+?)_\d+ at", line)
        label = line.split()[0].replace("._witness_.", ".").split(".", 1)[-1].replace("\\", "")
        if box:
            what = f"box input {box.group(1)}"
        elif not re.fullmatch(r"(check|assert)_\d+", label):
            what = label
        elif where and os.path.basename(where.group(1)) in sources:
            what = sources[os.path.basename(where.group(1))](int(where.group(2)))
        else:
            what = label
        named.append(f"{what}{' at ' + step.group(1) if step else ''}")
    named = sorted(set(named))

    # A counterexample from the reset names its own failures; the induction's come with it and tell less.
    reached = [name for name in named if " at step " in name]
    if "DONE (FAIL" in log and reached:
        named = reached
    for verdict in ("PASS", "FAIL", "UNKNOWN"):
        if f"DONE ({verdict}" in log:
            return verdict, named, log_path
    return "ERROR", named, log_path


def source_line(path):
    """A function that gives the text of a line of a file, without its closing semicolon."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    return lambda number: lines[number - 1].strip().rstrip(";") if 0 < number <= len(lines) else f"line {number}"
