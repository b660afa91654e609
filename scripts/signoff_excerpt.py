#!/usr/bin/env python3
"""Short excerpt of sign-off runs for runs/excerpts.

Reads each run's log and report.json, the first run's timing reports, the
level's final congestion report and the flat timing reports of the own
checks, and prints the check lines, the worst slack per mode and corner,
the worst failing paths, the IR items, the worst setup and hold paths, the
congestion table and the flat worst paths. A missing log, report or section
stops it with an error.

    scripts/signoff_excerpt.py --title "signoff-4, mvi_top, commit ..." \
        --flat build/own-checks build/signoff/mvi_top build/signoff/mvi_top-shift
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


# TIMING PATHS
MODES = ("func", "shift", "capture")
PATH_LINES = 60
ROW = re.compile(r"^\s+\d+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ [\^v] ")
EDGE = re.compile(r"^\s+[-\d.]+\s+[-\d.]+\s+clock \S+ \((rise|fall) edge\)$")


def read_paths(path):
    """Every path of an OpenSTA report_checks file, with its group, type and slack."""
    if not path.is_file():
        fail(f"{path} is missing")
    paths = []
    block = None
    borrowing = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("Startpoint: "):
            if block is not None:
                fail(f"{path}:{number}: a path begins before the last one gave its slack")
            block = {"lines": [line], "start": number, "Startpoint": line.split()[1]}
            continue
        if block is None:
            # A latch path gives its time borrowing after its slack.
            if line == "Time Borrowing Information" and paths:
                borrowing = True
            if borrowing:
                borrowing = bool(line.strip())
                paths[-1]["lines"].append(line)
            elif line.strip() and not re.match(r"^(Warning \d+: |\[WARNING [A-Z]+-\d+\] )", line):
                fail(f"{path}:{number}: can't read '{line.strip()}' outside a path")
            continue
        block["lines"].append(line)
        match = re.match(r"^(Endpoint|Path Group|Path Type): (\S.*)$", line)
        if match:
            block[match.group(1)] = match.group(2).split(" (")[0].strip()
        match = re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$", line)
        if match:
            for key in ("Endpoint", "Path Group", "Path Type"):
                if key not in block:
                    fail(f"{path}:{block['start']}: the path has no '{key}' line")
            block["slack"] = float(match.group(1))
            paths.append(block)
            block = None
    if block is not None:
        fail(f"{path}:{block['start']}: the last path has no slack line")
    if not paths:
        fail(f"{path} has no path")
    return paths


def worst_path(candidates, kind):
    """The path of least slack over every group of the given reports, the first of equals."""
    side = {"setup": "max", "hold": "min"}[kind]
    found = [(path["slack"], order, label, path) for order, (label, paths) in enumerate(candidates)
             for path in paths if path["Path Type"] == side]
    if not found:
        fail(f"no {side} path in {', '.join(label for label, _ in candidates)}")
    slack, _, label, path = min(found, key=lambda item: item[:2])
    pair = (path["Startpoint"], path["Endpoint"])
    same = [item[2] for item in found if (item[3]["Startpoint"], item[3]["Endpoint"]) == pair and item[2] != label
            and round(item[0], 3) == round(slack, 3)]
    equals = len({(item[3]["Startpoint"], item[3]["Endpoint"]) for item in found
                  if round(item[0], 3) == round(slack, 3)}) - 1
    return label, path, equals, same


def shortened(lines):
    """The path's lines, with each clock tree cut to its first and last stage."""
    if len(lines) <= PATH_LINES:
        return lines
    result = []
    tree = []
    in_clock = False

    def flush():
        if len(tree) > 4:
            result.extend([tree[0], f"{'':38s}... {len(tree) - 2} clock tree stages left out", tree[-1]])
        else:
            result.extend(tree)
        tree.clear()

    for line in lines:
        if EDGE.match(line):
            in_clock = True
        elif in_clock and ROW.match(line):
            tree.append(line)
            continue
        elif in_clock and "clock source latency" not in line:
            in_clock = False
            flush()
        result.append(line)
    flush()
    return result


def print_path(heading, chosen):
    label, path, equals, same = chosen
    print(f"\n== {heading}")
    print(f"{label}, path group {path['Path Group']}, slack {path['slack']:+.3f} ns")
    if same:
        print(f"The same path has the same slack in {', '.join(same)}.")
    if equals:
        print(f"{equals} other paths have the same slack to 1 ps.")
    print()
    for line in shortened(path["lines"]):
        print(line)


def check_figure(report, key, path, run):
    figure = report.get("figures", {}).get(key)
    if figure is None:
        fail(f"{run}/report.json has no figure {key}")
    if path["Path Group"] == "asynchronous":
        agrees = path["slack"] <= figure + 0.0006
    else:
        agrees = abs(path["slack"] - figure) <= 0.0006
    if not agrees:
        fail(f"{run}: the worst path's slack {path['slack']:.4f} ns does not agree with {key} {figure:.4f} ns")


def level_paths(run, report):
    timing = run / "timing"
    setup_paths = [("func/slow_1p08V_125C", read_paths(timing / "func" / "slow_1p08V_125C" / "setup.rpt"))]
    chosen = worst_path(setup_paths, "setup")
    check_figure(report, "setup_slack_func_slow_1p08V_125C_ns", chosen[1], run)
    print_path(f"{run.name}: worst setup path at func/slow_1p08V_125C (timing/func/slow_1p08V_125C/setup.rpt)", chosen)

    hold_paths = [(f"{mode}/fast_1p32V_m40C", read_paths(timing / mode / "fast_1p32V_m40C" / "hold.rpt"))
                  for mode in MODES]
    chosen = worst_path(hold_paths, "hold")
    check_figure(report, f"hold_slack_{chosen[0].split('/')[0]}_fast_1p32V_m40C_ns", chosen[1], run)
    print_path(f"{run.name}: worst hold path at fast_1p32V_m40C over the modes (timing/MODE/fast_1p32V_m40C/hold.rpt)",
               chosen)


def flat_log_slack(folder, mode, corner, kind):
    log = folder / f"flat_{mode}_{corner}.log"
    if not log.is_file():
        fail(f"{log} is missing")
    match = re.search(rf"^(PASS|FAIL) {kind} {mode}/{corner} ([-+][\d.]+) ns at ", log.read_text(errors="replace"),
                      re.MULTILINE)
    if not match:
        fail(f"{log} has no {kind} line")
    return float(match.group(2))


def flat_paths(folder):
    reports = [(mode, corner) for mode in MODES for corner in ("slow", "fast")]
    candidates = [(f"{mode}/{corner}", read_paths(folder / f"flat_{mode}_{corner}.txt")) for mode, corner in reports]
    print("\n== flat timing, worst slack of each report (own checks, flat_MODE_CORNER.txt)")
    for (mode, corner), (label, paths) in zip(reports, candidates):
        figures = []
        for kind, side in (("setup", "max"), ("hold", "min")):
            slacks = [path["slack"] for path in paths if path["Path Type"] == side]
            if not slacks:
                fail(f"{folder}/flat_{mode}_{corner}.txt has no {side} path")
            logged = flat_log_slack(folder, mode, corner, kind)
            if abs(min(slacks) - logged) > 0.0015:
                fail(f"{folder}/flat_{mode}_{corner}.txt: worst {kind} {min(slacks):.3f} ns, its log gives {logged:.3f} ns")
            figures.append(min(slacks))
        print(f"{mode:8s} {corner:5s} setup {figures[0]:+.3f} ns  hold {figures[1]:+.3f} ns")
    for kind in ("setup", "hold"):
        chosen = worst_path(candidates, kind)
        print_path(f"flat timing: worst {kind} path over every mode and corner (flat_{chosen[0].replace('/', '_')}.txt)",
                   chosen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--congestion", type=Path)
    parser.add_argument("--flat", type=Path, help="own checks folder with the flat timing reports")
    parser.add_argument("runs", nargs="+", type=Path)
    args = parser.parse_args()

    print(f"{args.title}")
    sources = ["the runs' logs and report.json", "the first run's timing reports"]
    if args.flat:
        sources.append("the own checks' flat timing reports")
    print(f"Written by scripts/signoff_excerpt.py from {', '.join(sources[:-1])} and {sources[-1]}.")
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
    level_paths(args.runs[0], read_report(args.runs[0]))
    if args.congestion:
        print(f"\n== global route, last congestion table in {args.congestion.name}")
        for line in congestion(args.congestion):
            print(line)
    if args.flat:
        flat_paths(args.flat)


if __name__ == "__main__":
    main()
