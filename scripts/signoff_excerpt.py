#!/usr/bin/env python3
"""Short excerpt of sign-off runs for runs/excerpts.

Reads each run's log and report.json, and the level's final congestion
report, and prints the check lines, the worst slack per mode and corner,
the worst failing paths, the congestion table and the IR items. A missing
log, report or section stops it with an error.

    scripts/signoff_excerpt.py --title "signoff-2, commit ..." \
        --congestion build/mvi_region/logs/9_global_route.log \
        build/signoff/mvi_region build/signoff/mvi_region-shift
"""
import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"signoff_excerpt: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    return json.loads(path.read_text())


def check_lines(run):
    log = run.parent / f"{run.name}.log"
    if not log.is_file():
        fail(f"{log} is missing")
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if re.match(r"^(PASS|FAIL|OPEN|ERROR|N/A|SKIP)\s", line) or line.startswith("SIGNOFF ")]
    if not any(line.startswith("SIGNOFF ") for line in lines):
        fail(f"{log} has no verdict line")
    return lines


def slack_table(report):
    figures = report.get("figures", {})
    rows = []
    for key, value in figures.items():
        match = re.match(r"^(setup|hold)_slack_(func|shift|capture)_(\S+)_ns$", key)
        if match:
            rows.append((match.group(2), match.group(3), match.group(1), value))
    if not rows:
        fail("report.json has no slack figures per mode and corner")
    table = {}
    for mode, corner, kind, value in rows:
        table.setdefault((mode, corner), {})[kind] = value
    order = {"func": 0, "shift": 1, "capture": 2}
    corner_order = {"slow": 0, "typ": 1, "fast": 2}
    lines = []
    for (mode, corner) in sorted(table, key=lambda item: (order[item[0]], corner_order.get(item[1].split("_")[0], 3))):
        entry = table[(mode, corner)]
        lines.append(f"{mode:8s} {corner:16s} setup {entry.get('setup', float('nan')):+.3f} ns"
                     f"  hold {entry.get('hold', float('nan')):+.3f} ns")
    return lines


def failing_items(report, check):
    section = report.get("checks", {}).get(check)
    if section is None:
        fail(f"report.json has no {check} check")
    lines = []
    for item in section.get("items", []):
        if item.get("status") != "pass" and not item["name"].startswith("pending/"):
            text = re.sub(r" \[open: .*\]$", " [pending]", item["text"])
            lines.append(f"{item['name']}: {text}")
    return lines


def congestion(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text(errors="replace").splitlines()
    start = [i for i, line in enumerate(text) if line.startswith("Layer") and "Resource" in line]
    if not start:
        fail(f"{path} has no congestion table")
    table = []
    for line in text[start[-1]:]:
        table.append(line)
        if line.startswith("Total"):
            return table
    fail(f"{path} has a congestion table without its total line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--congestion", type=Path)
    parser.add_argument("runs", nargs="+", type=Path)
    args = parser.parse_args()

    print(f"{args.title}")
    print("Written by scripts/signoff_excerpt.py from the runs' logs and report.json.")
    for run in args.runs:
        report = read_report(run)
        print(f"\n== {run.name}: check lines")
        for line in check_lines(run):
            print(line)
        print(f"\n== {run.name}: worst slack per mode and corner (report.json figures)")
        for line in slack_table(report):
            print(line)
        print(f"\n== {run.name}: failing timing, clock and electrical items")
        for check in ("slack", "clocks", "electrical"):
            for line in failing_items(report, check):
                print(f"{check} {line}")
        print(f"\n== {run.name}: power and IR")
        for check in ("power", "ir"):
            section = report.get("checks", {}).get(check)
            if section is None:
                fail(f"{run}/report.json has no {check} check")
            for item in section.get("items", []):
                if not item["name"].startswith("pending/"):
                    print(f"{check} {item['name']} {item['status']}: {item['text']}")
    if args.congestion:
        print(f"\n== global route, last congestion table in {args.congestion.name}")
        for line in congestion(args.congestion):
            print(line)


if __name__ == "__main__":
    main()
