#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "cases", "rtl", "top_cases_tb.sv")
CELLS = os.path.join(ROOT, "tests", "test_clocking", "cells.sv")
SRAM_MODEL = os.path.join(ROOT, "tb", "sram_model.sv")
TESTS = ["core_reset_read", "core_reset_write", "reg_reset_write", "one_row_frames",
         "swap_stream_late", "swap_stream_no_region"]


class Failure(Exception):
    pass


def rtl_files(rtl):
    with open(os.path.join(ROOT, "designs", "mvi_top_142.json")) as handle:
        design = json.load(handle)
    return [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]


def build(rtl, work, jobs, timeout):
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    sources = [CELLS] + rtl_files(rtl) + [SRAM_MODEL, BENCH]
    for path in sources:
        if not os.path.isfile(path):
            raise Failure(f"missing input {path}")
    if shutil.which("verilator") is None:
        raise Failure("verilator is not installed")

    # Unoptimised C++ builds in half the time, and every run is short.
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "top_cases_tb",
               "--Mdir", objects, "-o", "top_cases_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"build passed its limit of {timeout} s, see {log}")
    binary = os.path.join(objects, "top_cases_tb")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise Failure(f"build failed, see {log}")
    return binary


def run(binary, name, work, timeout):
    log = os.path.join(work, f"{name}.log")
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run([binary, f"+test={name}"], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return "FAIL", f"time-out after {timeout} s ({log})", time.time() - started
    seconds = time.time() - started
    with open(log) as handle:
        verdicts = [line.strip() for line in handle if line.startswith("BENCH ")]
    if any(line.startswith("BENCH FAIL") for line in verdicts):
        return "FAIL", verdicts[-1][len("BENCH FAIL "):] + f" ({log})", seconds
    if verdicts == ["BENCH PASS"] and result.returncode == 0:
        return "PASS", "", seconds
    return "FAIL", f"no verdict, exit status {result.returncode} ({log})", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="*", default=TESTS)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder to build the top from")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "rtl_cases"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each test")
    args = parser.parse_args()
    started = time.time()

    unknown = [name for name in args.tests if name not in TESTS]
    if unknown:
        print(f"FAIL rtl cases: unknown tests {' '.join(unknown)}")
        sys.exit(1)
    os.makedirs(args.work, exist_ok=True)

    # BUILD
    try:
        binary = build(os.path.abspath(args.rtl), args.work, args.jobs, args.build_timeout)
    except Failure as problem:
        print(f"FAIL rtl cases: {problem}")
        sys.exit(1)
    print(f"NOTE bench built in {time.time() - started:.0f} s")

    # RUNS
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [(name, pool.submit(run, binary, name, args.work, args.timeout)) for name in args.tests]
        results = [(name, job.result()) for name, job in jobs]

    failed = 0
    for name, (verdict, detail, seconds) in results:
        if verdict == "PASS":
            print(f"PASS {name}")
        else:
            failed += 1
            print(f"FAIL {name}: {detail}")
    longest = max(seconds for _, (_, _, seconds) in results)
    print(f"NOTE {len(results)} tests in {time.time() - started:.0f} s, the longest run {longest:.0f} s, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
