#!/usr/bin/env python3
"""Scan shift and capture simulation of the partition or of the top with its four partitions."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

LABEL = "sim-scan"
CHAINS = 8
REGIONS = 4


def read_chains(path, top):
    """Return {chain: (flop names, {region: partition chain})} from a chain description."""
    header = re.compile(r"chain (\d+) scan_in\[\d+\] scan_out\[\d+\] (\d+) (top )?flops$")
    segment = re.compile(r"(u_region\d+) scan_in\[(\d+)\] to scan_out\[\d+\]$")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = header.match(text)
            if match:
                current = int(match.group(1))
                chains[current] = {"count": int(match.group(2)), "names": [], "regions": {}}
                continue
            match = segment.match(text)
            if top and match and current is not None:
                chains[current]["regions"][int(match.group(1)[len("u_region"):])] = int(match.group(2))
                continue
            if current is None or " " in text:
                gate_sim.fail(f"{path}:{number}: unexpected line '{text}'", LABEL)
            chains[current]["names"].append(text)

    if sorted(chains) != list(range(CHAINS)):
        gate_sim.fail(f"{path} describes chains {sorted(chains)}, expected 0 to {CHAINS - 1}", LABEL)
    for chain, entry in chains.items():
        # The last name of every segment is its lockup latch.
        if len(entry["names"]) != entry["count"] + 1:
            gate_sim.fail(f"{path}: chain {chain} lists {len(entry['names'])} cells for {entry['count']} flops and a latch", LABEL)
        if top and sorted(entry["regions"]) != list(range(REGIONS)):
            gate_sim.fail(f"{path}: chain {chain} passes partitions {sorted(entry['regions'])}", LABEL)
        entry["flops"] = entry["names"][:-1]
    return chains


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
    parser.add_argument("--region-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains", help="omit for a top netlist whose segments are not stitched")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()

    tests = os.path.join(gate_sim.ROOT, "tests", "scan")
    os.makedirs(args.work, exist_ok=True)
    args.region_netlist, args.region_chains = gate_sim.snapshot([args.region_netlist, args.region_chains], args.work, LABEL)
    region = read_chains(args.region_chains, top=False)

    if args.level == "region":
        chains = {k: [reference("dut.", name) for name in region[k]["flops"]] for k in range(CHAINS)}
        netlists = [args.region_netlist]
        bench = "region_scan_tb"
        sdf_top = "mvi_region"
    else:
        [args.top_netlist] = gate_sim.snapshot([args.top_netlist], args.work, LABEL)
        if args.top_chains:
            [args.top_chains] = gate_sim.snapshot([args.top_chains], args.work, LABEL)
            top = read_chains(args.top_chains, top=True)
        else:
            # An unstitched top passes scan_in straight to its lockup latches.
            top = {k: {"flops": [], "regions": {r: k for r in range(REGIONS)}} for k in range(CHAINS)}
            print(f"NOTE {LABEL}: no top chain description, so the top segments are taken as empty")
        chains = {}
        for k in range(CHAINS):
            chains[k] = [reference("dut.", name) for name in top[k]["flops"]]
            for r in range(REGIONS):
                inner = top[k]["regions"][r]
                chains[k] += [reference(f"dut.u_region{r}.", name) for name in region[inner]["flops"]]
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
