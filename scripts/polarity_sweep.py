#!/usr/bin/env python3
"""Sync polarity segment of the top bench across core periods and register clock phases, and on faulty RTL.

Every run of the top bench (the plusargs of designs/mvi_top_142.json) is also run at four core periods and
three register clock phases, since each run takes its timing from +period_ns and +reg_phase_ns."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELLS = os.path.join(ROOT, "tests", "test_clocking", "cells.sv")
FAULTS = os.path.join(ROOT, "tests", "cases", "polarity", "faults")
BOUNDARY = re.compile(r"NOTE polarity boundary: writes registered (-?\d+) core cycles or more")

# Core periods around both speed grades, and clk_reg phases spread over its 50 ns period
PERIODS = ["6.5", "7.0496", "7.5", "8.0", "8.4595", "9.0", "10.0"]
PHASES = ["3.1", "17.0", "41.3"]
BAD_PERIODS = ["7.0496", "8.4595"]
# Every bench run at both grades' periods and the ends of the sweep
SPREAD_PERIODS = ["6.5", "7.0496", "8.4595", "10.0"]


class Failure(Exception):
    pass


def require(path):
    if not os.path.exists(path):
        raise Failure(f"missing input {path}")


def top_design():
    with open(os.path.join(ROOT, "designs", "mvi_top_142.json")) as handle:
        return json.load(handle)


def rtl_files(rtl):
    design = top_design()
    return [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]


def build(name, rtl, work, timeout):
    objects = os.path.join(work, name)
    shutil.rmtree(objects, ignore_errors=True)
    bench = os.path.join(ROOT, "tb")
    sources = [CELLS] + rtl_files(rtl) + [os.path.join(bench, "sram_model.sv"), os.path.join(bench, "mvi_top_tb.sv")]
    for path in sources:
        require(path)

    # Unoptimised C++ builds in a quarter of the time, and the runs stay short.
    command = ["verilator", "--binary", "--timing", "-j", "1", "--top-module", "mvi_top_tb", "--Mdir", objects,
               "-o", "mvi_top_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
    log = os.path.join(work, f"{name}_build.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"build of {name} passed its limit of {timeout} s, see {log}")
        except FileNotFoundError:
            raise Failure("verilator is not installed")
    binary = os.path.join(objects, "mvi_top_tb")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise Failure(f"build of {name} failed, see {log}")
    return binary


def faulty_rtl(patch, work):
    name = os.path.splitext(os.path.basename(patch))[0]
    copy = os.path.join(work, f"fault_{name}")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    with open(patch) as handle:
        result = subprocess.run(["patch", "-d", copy, "-p1", "--no-backup-if-mismatch"], stdin=handle,
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"fault {name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return os.path.join(copy, "rtl")


def run(binary, name, period, phase, work, timeout, plusargs="+test=polarity"):
    label = plusargs.replace("+", "").replace(" ", ",").replace("=", "-")
    log = os.path.join(work, f"{name}_{period}_{phase}.log" if plusargs == "+test=polarity"
                       else f"{name}_{label}_{period}_{phase}.log")
    command = [binary] + plusargs.split() + [f"+reg_phase_ns={phase}", f"+period_ns={period}"]
    with open(log, "w") as handle:
        try:
            subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "none", f"time-out after {timeout} s", None, log
    with open(log) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    boundary = None
    for line in lines:
        match = BOUNDARY.match(line)
        if match:
            boundary = int(match.group(1))
    if any(line.startswith("BENCH FAIL") for line in verdicts):
        return "FAIL", verdicts[-1], boundary, log
    if verdicts == ["BENCH PASS"]:
        return "PASS", "", boundary, log
    return "none", "no verdict", boundary, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "check", "polarity"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=240)
    parser.add_argument("--faults", default=FAULTS, help="folder of patches on the RTL, each must fail")
    parser.add_argument("--periods", default=",".join(PERIODS))
    parser.add_argument("--phases", default=",".join(PHASES))
    parser.add_argument("--spread-periods", default=",".join(SPREAD_PERIODS),
                        help="core periods at which every bench run is run, at each phase")
    parser.add_argument("--spread-rtl", default="rtl",
                        help="RTL for those runs, each of which must pass: rtl or a fault's name")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    # BUILDS
    try:
        faults = sorted(glob.glob(os.path.join(args.faults, "*.patch")))
        if not faults:
            raise Failure(f"no fault patches in {args.faults}")
        sources = {"rtl": os.path.join(ROOT, "rtl")}
        for patch in faults:
            sources[os.path.splitext(os.path.basename(patch))[0]] = faulty_rtl(patch, args.work)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {name: pool.submit(build, name, rtl, args.work, args.timeout) for name, rtl in sources.items()}
            binaries = {name: job.result() for name, job in jobs.items()}
    except Failure as problem:
        print(f"FAIL polarity sweep: {problem}")
        sys.exit(1)
    print(f"NOTE {len(binaries)} benches built in {time.time() - started:.0f} s")

    # RUNS
    cases = [("rtl", period, phase) for period in args.periods.split(",") for phase in args.phases.split(",")]
    cases += [(name, period, PHASES[0]) for name in binaries if name != "rtl" for period in BAD_PERIODS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [(case, pool.submit(run, binaries[case[0]], *case, args.work, args.timeout)) for case in cases]
        results = [(case, job.result()) for case, job in jobs]

    misses = []
    boundaries = set()
    print(f"{'RTL':<10} {'period':>8} {'phase':>6}  verdict")
    for (name, period, phase), (verdict, detail, boundary, log) in results:
        want = "PASS" if name == "rtl" else "FAIL"
        shown = f"{verdict} {detail}".strip()
        if name == "rtl" and boundary is not None:
            shown += f" (boundary {boundary} cycles)"
            boundaries.add(boundary)
        print(f"{name:<10} {period:>8} {phase:>6}  {shown}")
        if verdict != want:
            misses.append(f"{name} at {period} ns, phase {phase} ns: {verdict}, expected {want} ({log})")
        elif name == "rtl" and boundary is None:
            misses.append(f"rtl at {period} ns, phase {phase} ns: no load boundary reported ({log})")
    if len(boundaries) > 1:
        misses.append(f"load boundary differs between runs: {sorted(boundaries)} core cycles")

    # EVERY BENCH RUN AT THE SPREAD OF CLOCKS
    if args.spread_rtl not in binaries:
        print(f"FAIL polarity sweep: no RTL named {args.spread_rtl}")
        sys.exit(1)
    spread = [(plusargs, period, phase) for plusargs in top_design()["bench"]["plusargs"]
              for period in args.spread_periods.split(",") for phase in args.phases.split(",")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [(case, pool.submit(run, binaries[args.spread_rtl], args.spread_rtl, case[1], case[2], args.work,
                                   args.timeout, case[0])) for case in spread]
        spread_results = [(case, job.result()) for case, job in jobs]
    if not spread_results:
        misses.append("no bench runs in the spread")
    failed = {}
    for (plusargs, period, phase), (verdict, detail, boundary, log) in spread_results:
        if verdict != "PASS":
            failed.setdefault(plusargs, []).append(f"{period} ns, phase {phase} ns: {verdict} {detail} ({log})")
    runs_per = len(args.spread_periods.split(",")) * len(args.phases.split(","))
    print(f"{'bench run (' + args.spread_rtl + ' RTL)':<90} passed of {runs_per} (periods {args.spread_periods} ns,"
          f" phases {args.phases} ns)")
    for plusargs in top_design()["bench"]["plusargs"]:
        print(f"{plusargs:<90} {runs_per - len(failed.get(plusargs, [])):>6}")
    misses += [f"{plusargs} at {case}" for plusargs, cases in failed.items() for case in cases]

    print(f"NOTE {len(results) + len(spread_results)} runs in {time.time() - started:.0f} s")
    if misses:
        print("\n".join(f"MISS {miss}" for miss in misses))
        print(f"FAIL polarity sweep: {len(misses)} misses in {len(results) + len(spread_results)} runs")
        sys.exit(1)
    print("PASS polarity sweep")


if __name__ == "__main__":
    main()
