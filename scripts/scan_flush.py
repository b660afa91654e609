#!/usr/bin/env python3
"""Scan shift and capture simulation of the partition or of the top with its four partitions."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
import scan_description  # noqa: E402

LABEL = "sim-scan"
CHAINS = scan_description.CHAINS
REGIONS = scan_description.REGIONS


def read_description(path, design):
    try:
        return scan_description.load(path, design)
    except scan_description.DescriptionError as error:
        gate_sim.fail(str(error), LABEL)


def reference(prefix, name):
    return f"{prefix}\\{name} "


def write_include(path, chains):
    lengths = [len(chains[k]) for k in range(CHAINS)]
    lines = [
        f"localparam int CHAINS = {CHAINS};",
        f"int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"localparam int MIN_LENGTH = {min(lengths)};",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        "",
    ]
    for chain in range(CHAINS):
        for position, flop in enumerate(chains[chain]):
            lines.append(f"always @(posedge {flop}.CLK) flop_edge({chain}, {position}, {flop}.D);")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("region", "top"), required=True)
    parser.add_argument("--region-netlist", required=True)
    parser.add_argument("--region-chains", required=True, help="the partition's chain description")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains", help="the top's chain description; omit for a top whose segments are not stitched")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()

    tests = os.path.join(gate_sim.ROOT, "tests", "scan")
    os.makedirs(args.work, exist_ok=True)
    args.region_netlist, args.region_chains = gate_sim.snapshot([args.region_netlist, args.region_chains], args.work, LABEL)
    region = [chain["segments"][0]["flops"] for chain in read_description(args.region_chains, "mvi_region")]

    if args.level == "region":
        chains = {k: [reference("dut.", name) for name in region[k]] for k in range(CHAINS)}
        netlists = [args.region_netlist]
        bench = "region_scan_tb"
        sdf_top = "mvi_region"
    else:
        [args.top_netlist] = gate_sim.snapshot([args.top_netlist], args.work, LABEL)
        if args.top_chains:
            [args.top_chains] = gate_sim.snapshot([args.top_chains], args.work, LABEL)
            top = [chain["segments"] for chain in read_description(args.top_chains, "mvi_top")]
        else:
            # An unstitched top passes scan_in straight to its lockup latches.
            top = [[{"instance": None, "flops": []}] +
                   [{"instance": f"u_region{r}", "partition_chain": k, "flops": region[k]} for r in range(REGIONS)]
                   for k in range(CHAINS)]
            print(f"NOTE {LABEL}: no top chain description, so the top segments are taken as empty")
        chains = {}
        for k in range(CHAINS):
            chains[k] = []
            for segment in top[k]:
                instance = segment["instance"]
                # The top's description carries the partition's chains as well, and must
                # carry the ones of the partition's own description.
                if instance and segment["flops"] != region[segment["partition_chain"]]:
                    gate_sim.fail(f"chain {k}: {instance} holds other flops in {args.top_chains} than chain "
                                  f"{segment['partition_chain']} in {args.region_chains}", LABEL)
                prefix = f"dut.{instance}." if instance else "dut."
                chains[k] += [reference(prefix, name) for name in segment["flops"]]
        netlists = [args.top_netlist, args.region_netlist]
        bench = "top_scan_tb"
        sdf_top = "mvi_top"

    lengths = write_include(os.path.join(args.work, "scan_flops.svh"), chains)
    print(f"NOTE {LABEL}: {args.level}, {CHAINS} chains of {min(lengths)} to {max(lengths)} flops")
    gate_sim.write_sdf(sdf_top, f"{bench}.dut", netlists, args.work, LABEL)

    lines = gate_sim.compile_and_run(
        LABEL, args.work, bench,
        [os.path.join(tests, f"{bench}.sv"), gate_sim.SRAM_MODEL] + netlists,
        {}, args.plusargs, args.timeout)
    gate_sim.verdict(LABEL, lines)
    print(f"PASS {LABEL} {args.level}")


if __name__ == "__main__":
    main()
