"""Compile and run an Icarus simulation of gate netlists with the kit's cell models."""

import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
SRAM_MODEL = os.path.join(ROOT, "tb", "sram_model.sv")
RELEASED_PERIOD_NS = 8.4595


def add_period_option(parser):
    """The core period follows CORE_PERIOD_NS, as the SDCs do, and is the released one where that is empty."""
    parser.add_argument("--period-ns", type=float, default=float(os.environ.get("CORE_PERIOD_NS") or RELEASED_PERIOD_NS),
                        help="core clock period")


def period_plusargs(period_ns, label):
    if not period_ns > 0:
        fail(f"core period {period_ns} ns", label)
    if period_ns != RELEASED_PERIOD_NS:
        print(f"NOTE {label}: core clock {period_ns:g} ns")
    return [f"+period_ns={period_ns:g}"]


def cell_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    directory = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    models = [os.path.join(directory, name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    require(models)
    return models


def fail(message, label="sim"):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def require(paths, label="sim"):
    for path in paths:
        if not path or not os.path.isfile(path):
            fail(f"missing input {path}", label)


def snapshot(paths, work, label):
    """Copy the inputs into the work area, so that a rebuild meanwhile can't change them."""
    require(paths, label)
    inputs = os.path.join(work, "inputs")
    os.makedirs(inputs, exist_ok=True)
    copies = []
    for path in paths:
        copy = os.path.join(inputs, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_" + os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
    return copies


def run(command, log, timeout, label):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} passed its limit of {timeout} s, see {log}", label)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed", label)
    seconds = time.time() - started
    if result.returncode != 0:
        with open(log) as handle:
            lines = handle.read().splitlines()
        print("\n".join(line for line in lines[-15:] if "ifnone" not in line))
        fail(f"{os.path.basename(command[0])} ended with status {result.returncode}, see {log}", label)
    return seconds


def write_sdf(top, scope, netlists, work, label):
    command = [sys.executable, os.path.join(SCRIPTS, "netlist_sdf.py"), "--top", top, "--scope", scope,
               "--work", work] + netlists
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(result.stderr.strip() or result.stdout.strip(), label)
    print(result.stdout.strip())


def compile_and_run(label, work, top_module, sources, defines, plusargs, timeout, gate_level=True):
    """Build with iverilog, run with vvp, and return the simulation log's lines."""
    os.makedirs(work, exist_ok=True)
    binary = os.path.join(work, f"{top_module}.vvp")
    flags = ["-g2012", "-gsupported-assertions", "-s", top_module, "-I", work, "-o", binary]
    if gate_level:
        flags.append("-gspecify")
    sources = sources + cell_models()
    flags += [f"-D{name}={value}" for name, value in defines.items()]
    compile_seconds = run(["iverilog"] + flags + sources, os.path.join(work, "compile.log"), timeout, label)
    log = os.path.join(work, "sim.log")
    run_seconds = run(["vvp", "-n", binary] + plusargs, log, timeout, label)
    print(f"NOTE {label}: compile {compile_seconds:.0f} s, run {run_seconds:.0f} s, log {log}")
    with open(log) as handle:
        return handle.read().splitlines()


def verdict(label, lines):
    """Print the bench's result lines and exit non-zero unless it passed."""
    shown = [line for line in lines if re.match(r"(PASS|FAIL|ERROR|FIGURE|NOTE|sram_model)", line)]
    print("\n".join(shown))
    problems = [line for line in lines if re.search(r"SDF ERROR|SDF WARNING|Unable to", line)]
    if problems:
        fail(f"SDF annotation incomplete: {problems[0]}", label)
    passed = [line for line in lines if line.startswith("PASS")]
    failed = [line for line in lines if line.startswith(("FAIL", "ERROR"))]
    if failed or not passed:
        fail("the bench did not pass" if failed else "the bench printed no result line", label)
