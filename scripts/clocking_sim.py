#!/usr/bin/env python3
"""Directed Verilator runs of the top's test clocking: capture edges and the scan phase marker."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

BENCHES = {
    "capture": "capture_tb",
    "marker": "marker_tb",
}

# The capture bench holds clk_core low, so only the marker bench takes the core period.
CORE_CLOCKED = {"marker"}


def build_and_run(name, top_module, work, timeout, plusargs):
    label = f"sim-clocking {name}"
    with open(os.path.join(gate_sim.ROOT, "designs", "mvi_top.json")) as handle:
        rtl = [os.path.join(gate_sim.ROOT, path) for path in json.load(handle)["files"]]
    benches = os.path.join(gate_sim.ROOT, "tests", "test_clocking")
    sources = [os.path.join(benches, "cells.sv"), gate_sim.SRAM_MODEL] + rtl + [os.path.join(benches, f"{top_module}.sv")]
    gate_sim.require(sources, label)

    objects = os.path.join(work, name)
    os.makedirs(objects, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", top_module, "--Mdir", objects,
               "-o", top_module, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-I" + os.path.join(gate_sim.ROOT, "rtl")] + sources
    build_seconds = gate_sim.run(command, os.path.join(work, f"{name}_build.log"), timeout, label)
    log = os.path.join(work, f"{name}.log")
    run_seconds = gate_sim.run([os.path.join(objects, top_module)] + plusargs, log, timeout, label)
    print(f"NOTE {label}: build {build_seconds:.0f} s, run {run_seconds:.0f} s, log {log}")
    with open(log) as handle:
        gate_sim.verdict(label, handle.read().splitlines())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    gate_sim.add_period_option(parser)
    args = parser.parse_args()
    period = gate_sim.period_plusargs(args.period_ns, "sim-clocking")

    failed = []
    for name in args.benches:
        if name not in BENCHES:
            gate_sim.fail(f"unknown bench {name}", "sim-clocking")
        try:
            build_and_run(name, BENCHES[name], args.work, args.timeout, period if name in CORE_CLOCKED else [])
        except SystemExit as result:
            if result.code:
                failed.append(name)
    if failed:
        print(f"FAIL sim-clocking: {' '.join(failed)}")
        sys.exit(1)
    print("PASS sim-clocking")


if __name__ == "__main__":
    main()
