#!/usr/bin/env python3
"""Four-state Icarus run of the top from an unknown state through reset and a short frame."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

LABEL = "sim-x"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", help="omit both netlists to run on the RTL")
    parser.add_argument("--region-netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    gate_sim.add_period_option(parser)
    args = parser.parse_args()
    period = gate_sim.period_plusargs(args.period_ns, LABEL)

    gate_level = bool(args.top_netlist or args.region_netlist)
    defines = {}
    os.makedirs(args.work, exist_ok=True)
    if gate_level:
        os.makedirs(args.work, exist_ok=True)
        sources = gate_sim.snapshot([args.top_netlist, args.region_netlist], args.work, LABEL)
        gate_sim.write_sdf("mvi_top", "xcheck_tb.dut", sources, args.work, LABEL)
        defines["SDF_ANNOTATE"] = "1"
        print(f"NOTE {LABEL}: netlists {args.top_netlist} and {args.region_netlist}")
    else:
        with open(os.path.join(gate_sim.ROOT, "designs", "mvi_top.json")) as handle:
            sources = [os.path.join(gate_sim.ROOT, name) for name in json.load(handle)["files"]]
        print(f"NOTE {LABEL}: RTL of mvi_top")
    sources = [os.path.join(gate_sim.ROOT, "tests", "xcheck", "xcheck_tb.sv"), gate_sim.SRAM_MODEL] + sources

    lines = gate_sim.compile_and_run(LABEL, args.work, "xcheck_tb", sources, defines, period, args.timeout, gate_level)
    gate_sim.verdict(LABEL, lines)
    print(f"PASS {LABEL}")


if __name__ == "__main__":
    main()
