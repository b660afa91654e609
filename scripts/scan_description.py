#!/usr/bin/env python3
"""Write the scan chain description of a level from its stitched chains and its shift clocks."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

LABEL = "scan_description"
CHAINS = 8
REGIONS = 4
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
STEP_NS = 40.0                   # one shift step, four test clock cycles
LATCH = re.compile(r"(g_chain|gen_scan_lockup)\[\d+\]\.u_lockup(_latch)?\.u_cell$")
NOTES = [
    "rise_ns counts from the clk_test edge at which shift phase 0 rises, the edge that starts the clk_test "
    "cycle in which scan_phase0 is high",
    "flops and lockup_latch are cells of the segment's own netlist, under instance for a partition segment, "
    "listed from scan_in to scan_out",
]


class DescriptionError(Exception):
    pass


def fail(message):
    print(f"FAIL {LABEL}: {message}")
    sys.exit(1)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# STITCHED CHAINS
def read_stitch(path, top):
    """Return {chain: entry} from the scan_chains.txt that a stitch stage traced."""
    header = re.compile(r"chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+) (top )?flops$")
    segment = re.compile(r"(u_region\d+) (scan_in\[(\d+)\]) to (scan_out\[(\d+)\])$")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = header.match(text)
            if match:
                current = int(match[1])
                if current in chains:
                    raise DescriptionError(f"{path}:{number}: chain {current} is described twice")
                if bool(match[5]) != top:
                    raise DescriptionError(f"{path}:{number}: '{text}' is not a chain of the {'top' if top else 'partition'}")
                chains[current] = {"scan_in": match[2], "scan_out": match[3], "count": int(match[4]),
                                   "names": [], "regions": []}
                continue
            match = segment.match(text)
            if top and match and current is not None:
                if match[3] != match[5]:
                    raise DescriptionError(f"{path}:{number}: '{text}' leaves by another chain than it enters")
                chains[current]["regions"].append((match[1], match[2], match[4], int(match[3])))
                continue
            if current is None or " " in text or chains[current]["regions"]:
                raise DescriptionError(f"{path}:{number}: unexpected line '{text}'")
            chains[current]["names"].append(text)

    if sorted(chains) != list(range(CHAINS)):
        raise DescriptionError(f"{path} describes chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        # Each segment ends in its lockup latch.
        if len(entry["names"]) != entry["count"] + 1 or not LATCH.match(entry["names"][-1]):
            raise DescriptionError(f"{path}: chain {chain} lists {len(entry['names'])} cells for {entry['count']} flops "
                                   f"and a lockup latch, the last being {entry['names'][-1] if entry['names'] else 'none'}")
        if top and len(entry["regions"]) != REGIONS:
            raise DescriptionError(f"{path}: chain {chain} passes {len(entry['regions'])} partitions")
    return chains


# SHIFT CLOCKS
def trace_clocks(design, netlists, sdc, work):
    """Return the shift clocks {name: (period, rise)} and the clocks at each register {cell: [clocks]}."""
    output = os.path.join(work, "phases.txt")
    log = os.path.join(work, "phases.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, DESIGN=design, NETLISTS=" ".join(netlists), SHIFT_SDC=sdc, PHASES_OUT=output)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-exit", os.path.join(SCRIPTS, "scan_phases.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=600)
        except FileNotFoundError:
            fail("sta is not installed")
    with open(log) as handle:
        messages = handle.read()
    if result.returncode != 0 or re.search(r"^(Error|Warning)", messages, re.MULTILINE):
        lines = [line for line in messages.splitlines() if re.match(r"(Error|Warning)", line)]
        fail(f"sta on {design} ended with status {result.returncode}: {' / '.join(lines[:3]) or 'no message'}, see {log}")

    clocks = {}
    registers = {}
    with open(output) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{output} is incomplete")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        if fields[0] == "clock" and len(fields) == 4:
            clocks[fields[1]] = (round(float(fields[2]), 2), round(float(fields[3]), 2))
        elif fields[0] == "pin" and len(fields) >= 2:
            registers.setdefault(fields[1].rsplit("/", 1)[0], []).append(fields[2:])
        else:
            fail(f"{output}:{number}: unexpected line '{line}'")
    return clocks, registers


def segment_clock(registers, prefix, names, where):
    """The one clock that reaches every register of a segment."""
    found = set()
    for name in names:
        pins = registers.get(prefix + name)
        if pins is None:
            fail(f"{where}: {prefix}{name} is no register of the netlist")
        if len(pins) != 1 or len(pins[0]) != 1:
            fail(f"{where}: {prefix}{name} is reached by {pins}, not by one clock")
        found.add(pins[0][0])
    if len(found) != 1:
        fail(f"{where}: the segment runs on {sorted(found)}")
    return found.pop()


# DESCRIPTION
def describe(args):
    work = os.path.splitext(args.out)[0] + "_phases"
    os.makedirs(work, exist_ok=True)
    inputs = [args.chains, args.netlist, args.shift_sdc] + ([args.region_chains, args.region_netlist] if args.region_chains else [])
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    try:
        own = read_stitch(args.chains, top=args.design == "mvi_top")
        region = read_stitch(args.region_chains, top=False) if args.design == "mvi_top" else None
    except (DescriptionError, OSError) as error:
        fail(str(error))

    netlists = [args.netlist] + ([args.region_netlist] if region else [])
    clocks, registers = trace_clocks(args.design, netlists, args.shift_sdc, work)

    description = {
        "design": args.design,
        "generated_by": "scripts/scan_description.py",
        "inputs": {path: digest(path) for path in inputs},
        "notes": list(NOTES),
        "shift": {"marker": "scan_phase0", "step_ns": STEP_NS, "clocks": []},
        "chains": [],
    }
    if region:
        if "test_clk" not in clocks:
            fail(f"{args.shift_sdc} defines no test_clk")
        test_period = clocks["test_clk"][0]
        if abs(4 * test_period - STEP_NS) > 0.01:
            fail(f"{args.shift_sdc}: test_clk has a period of {test_period} ns, not a quarter of the {STEP_NS:g} ns step")
    else:
        description["notes"].append("the partition shifts on its clk port, and at the top partition p runs on "
                                    "phase p, as the top's description gives")

    used = {}
    for chain in range(CHAINS):
        entry = own[chain]
        where = f"{args.design} chain {chain}"
        segments = [{
            "name": "top" if region else args.design,
            "instance": None,
            "length": entry["count"],
            "lockup_latch": entry["names"][-1],
            "clock": segment_clock(registers, "", entry["names"], where),
            "flops": entry["names"][:-1],
        }]
        for instance, scan_in, scan_out, inner in entry["regions"]:
            part = region[inner]
            segments.append({
                "name": instance,
                "instance": instance,
                "ports": {"scan_in": scan_in, "scan_out": scan_out},
                "partition_chain": inner,
                "length": part["count"],
                "lockup_latch": part["names"][-1],
                "clock": segment_clock(registers, f"{instance}/", part["names"], f"{where}, {instance}"),
                "flops": part["names"][:-1],
            })

        last = None
        for segment in segments:
            period, rise = clocks[segment["clock"]]
            if abs(period - STEP_NS) > 0.01:
                fail(f"{where}: {segment['name']} runs on {segment['clock']} of {period} ns, not on a {STEP_NS:g} ns shift clock")
            used[segment["clock"]] = (period, rise)
            segment["rise_ns"] = rise
            if region:
                segment["phase"] = round(rise / test_period)
                # Each step to a later phase goes through the latch at the end of the segment before.
                if last is not None and segment["phase"] < last:
                    fail(f"{where}: {segment['name']} runs on phase {segment['phase']}, after phase {last}")
                last = segment["phase"]
        if region and len({segment["phase"] for segment in segments[1:]}) != REGIONS:
            fail(f"{where}: the partitions shift on phases {[segment['phase'] for segment in segments[1:]]}, "
                 f"not on staggered ones, so {args.shift_sdc} is no shift SDC")
        order = ("name", "instance", "ports", "partition_chain", "length", "lockup_latch", "clock", "phase", "rise_ns", "flops")
        segments = [{key: segment[key] for key in order if key in segment} for segment in segments]
        description["chains"].append({
            "chain": chain,
            "scan_in": entry["scan_in"],
            "scan_out": entry["scan_out"],
            "length": sum(segment["length"] for segment in segments),
            "segments": segments,
        })

    for name, (period, rise) in sorted(used.items(), key=lambda item: item[1][1]):
        clock = {"name": name, "period_ns": period, "rise_ns": rise}
        if region:
            clock["phase"] = round(rise / test_period)
        description["shift"]["clocks"].append(clock)

    with open(args.out, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")

    lengths = [chain["length"] for chain in description["chains"]]
    print(f"PASS {LABEL} {args.design}: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
          f"shift clocks {', '.join(clock['name'] for clock in description['shift']['clocks'])}, written to {args.out}")


# READING
def load(path, design):
    """Read a description back for simulation, and check that it holds together."""
    try:
        with open(path) as handle:
            description = json.load(handle)
    except (OSError, ValueError) as error:
        raise DescriptionError(f"{path}: {error}")
    if description.get("design") != design:
        raise DescriptionError(f"{path} describes {description.get('design')!r}, not {design}")
    chains = description.get("chains", [])
    if [chain.get("chain") for chain in chains] != list(range(CHAINS)):
        raise DescriptionError(f"{path} lists chains {[chain.get('chain') for chain in chains]}")
    for chain in chains:
        segments = chain.get("segments", [])
        expected = REGIONS + 1 if design == "mvi_top" else 1
        if len(segments) != expected:
            raise DescriptionError(f"{path}: chain {chain['chain']} has {len(segments)} segments, not {expected}")
        for segment in segments:
            if len(segment.get("flops", [])) != segment.get("length"):
                raise DescriptionError(f"{path}: chain {chain['chain']}, {segment.get('name')}: "
                                       f"{len(segment.get('flops', []))} flops for length {segment.get('length')}")
        if sum(segment["length"] for segment in segments) != chain.get("length"):
            raise DescriptionError(f"{path}: chain {chain['chain']}: the segments don't add up to {chain.get('length')}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", choices=("mvi_region", "mvi_top"), required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level's stitch stage")
    parser.add_argument("--netlist", required=True, help="the level's netlist written after the stitch")
    parser.add_argument("--region-chains", help="the partition's scan_chains.txt, for the top")
    parser.add_argument("--region-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if (args.design == "mvi_top") != bool(args.region_chains and args.region_netlist):
        parser.error("--region-chains and --region-netlist are given for mvi_top, and only for it")
    describe(args)


if __name__ == "__main__":
    main()
