#!/usr/bin/env python3
"""Memory BIST of the top through the register port, on netlists or on the RTL."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

LABEL = "sim-bist"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", help="omit both netlists to run on the RTL")
    parser.add_argument("--region-netlist")
    parser.add_argument("--fault", required=True, help="instance path substring of the faulty macro")
    parser.add_argument("--fault-bit", type=int, required=True, help="data bit stuck at 1")
    parser.add_argument("--fail-bit", type=int, required=True, help="BIST_FAIL bit of that macro, 4r + b")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    gate_sim.add_period_option(parser)
    args = parser.parse_args()
    period = gate_sim.period_plusargs(args.period_ns, LABEL)

    tests = os.path.join(gate_sim.ROOT, "tests", "bist")
    gate_level = bool(args.top_netlist or args.region_netlist)
    defines = {}
    if gate_level:
        os.makedirs(args.work, exist_ok=True)
        sources = gate_sim.snapshot([args.top_netlist, args.region_netlist], args.work, LABEL)
        gate_sim.write_sdf("mvi_top", "bist_tb.dut", sources, args.work, LABEL)
        defines["SDF_ANNOTATE"] = "1"
        print(f"NOTE {LABEL}: netlists {args.top_netlist} and {args.region_netlist}")
    else:
        with open(os.path.join(gate_sim.ROOT, "designs", "mvi_top.json")) as handle:
            sources = [os.path.join(gate_sim.ROOT, name) for name in json.load(handle)["files"]]
        print(f"NOTE {LABEL}: RTL of mvi_top")
    sources = [os.path.join(tests, "bist_tb.sv"), gate_sim.SRAM_MODEL] + sources

    runs = [
        ("clean", [], 0),
        ("fault", [f"+sram_fault={args.fault}", f"+sram_fault_bit={args.fault_bit}"], 1 << args.fail_bit),
    ]
    for name, plusargs, want in runs:
        work = os.path.join(args.work, name)
        if gate_level:
            os.makedirs(work, exist_ok=True)
            for entry in os.listdir(args.work):
                if entry.endswith((".sdf", ".svh")):
                    source = os.path.join(args.work, entry)
                    with open(source) as reader, open(os.path.join(work, entry), "w") as writer:
                        writer.write(reader.read())
        print(f"NOTE {LABEL}: {name} run, BIST_FAIL {want:04x} expected")
        lines = gate_sim.compile_and_run(LABEL, work, "bist_tb", sources, defines,
                                         plusargs + [f"+bist_fail={want:x}"] + period, args.timeout, gate_level)
        faults = [line for line in lines if line.startswith("sram_model: bit")]
        if plusargs and len(faults) != 1:
            gate_sim.fail(f"+sram_fault={args.fault} selects {len(faults)} macros, expected exactly one", LABEL)
        if not plusargs and faults:
            gate_sim.fail("a fault is injected in the clean run", LABEL)
        gate_sim.verdict(LABEL, lines)
    print(f"PASS {LABEL}: clean run passes, stuck bit {args.fault_bit} of {args.fault} sets BIST_FAIL bit {args.fail_bit} alone")


if __name__ == "__main__":
    main()
