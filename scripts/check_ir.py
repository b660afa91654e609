#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SUPPLY_MV = 1200.0               # typical corner, where sign-off takes power and drop
LIMIT_MV = 24.0                  # 2% of the supply
MARGIN = 1.25
RAILS = ("VDD", "VSS")
RUNS = {"gather": "test=workload", "shift": "test=shift"}
# A drop over the level's limit that the pending list names ends in the
# row's reason, "[open: ...]".
DROP = re.compile(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at \S+ \([-\d.]+, [-\d.]+\)( \[open: .*\])?$")
TOTAL = re.compile(r"([\d.]+) mW on the run (.+), mode (\w+), corner (\S+)$")

failures = []


def fail(message):
    failures.append(message)


def judged(report, path, name):
    check = report.get("checks", {}).get(name)
    if not isinstance(check, dict):
        fail(f"{path}: no {name} check")
        return None
    # "open" is a check whose failed items all stand in the pending list:
    # it judged, and its items hold the figures.
    if check.get("status") not in ("pass", "fail", "open"):
        fail(f"{path}: the {name} check did not judge (status {check.get('status')})")
        return None
    return check


def read_drops(report, path):
    check = judged(report, path, "ir")
    if check is None:
        return None
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        # Sign-off's own items about the pending list carry no drop.
        if name.startswith("pending/"):
            continue
        if not name.startswith("drop/"):
            fail(f"{path}: unknown ir item {name!r}")
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{path}: can't read the item {name}: {item.get('text')!r}")
            continue
        drops[name.split("/", 1)[1]] = float(match[1]) / 100 * SUPPLY_MV
    for rail in RAILS:
        if rail not in drops:
            fail(f"{path}: no drop for {rail}")

    # The worst rail must agree with the check's own figure, which shows
    # that the items were read right and the supply is the one assumed.
    figure = check.get("figures", {}).get("ir_drop_mv", {}).get("value")
    if figure is None:
        fail(f"{path}: the ir check has no figure ir_drop_mv")
    elif drops and abs(max(drops.values()) - figure) > 0.005 * figure + 0.01:
        fail(f"{path}: worst drop {max(drops.values()):.3f} mV from the items, {figure:.3f} mV in the figure")
    return drops


def read_power(report, path, run):
    check = judged(report, path, "power")
    if check is None:
        return None
    if check["status"] != "pass":
        fail(f"{path}: the power check failed, so its drop is no measure")
    for item in check.get("items", []):
        if item.get("name") != "total":
            continue
        match = TOTAL.match(item.get("text", ""))
        if not match:
            fail(f"{path}: can't read the power item total: {item.get('text')!r}")
            return None
        # The partition's shift run is named by its plusargs, such as
        # "+test=shift +period_ns=40".
        if match[2].split()[0].lstrip("+") != run:
            fail(f"{path}: power is from the run {match[2]}, not {run}")
        return float(match[1])
    fail(f"{path}: the power check has no item total")
    return None


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("--reports", default="build/signoff")
parser.add_argument("--region-odb", default="build/mvi_region/final.odb")
parser.add_argument("--top-odb", default="build/mvi_top/final.odb")
parser.add_argument("--region-run", default="mvi_region", help="name of the partition's gather run, -shift added for the other")
parser.add_argument("--top-run", default="mvi_top", help="name of the top's gather run, such as mvi_top-eco")
args = parser.parse_args()

databases = {"mvi_region": args.region_odb, "mvi_top": args.top_odb}
run_names = {"mvi_region": args.region_run, "mvi_top": args.top_run}
digests = {}
for level, odb in databases.items():
    try:
        digests[level] = hashlib.sha256(Path(odb).read_bytes()).hexdigest()
    except OSError as error:
        fail(f"{odb}: {error.strerror}")

# RUNS OF BOTH LEVELS
# Each level's gather and shift runs must have judged the database that is
# built now, each on its own bench run.
drops = {}
for level, odb in databases.items():
    for workload, run in RUNS.items():
        name = run_names[level] if workload == "gather" else f"{run_names[level]}-shift"
        path = Path(args.reports) / name / "report.json"
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            fail(f"{path}: {error}")
            continue
        if report.get("name") != name:
            fail(f"{path}: the run is named {report.get('name')!r}, not {name!r}")
        inputs = report.get("inputs", {})
        if odb not in inputs:
            fail(f"{path}: {odb} is not among the run's inputs")
        elif level in digests and inputs[odb] != digests[level]:
            fail(f"{path}: the run judged another {odb} than the one built now")
        milliwatts = read_power(report, path, run)
        rails = read_drops(report, path)
        if rails is not None:
            drops[level, workload] = rails
            power = "no power" if milliwatts is None else f"{milliwatts:.2f} mW"
            print(f"INFO {name}: {power}, " + ", ".join(f"{rail} {value:.2f} mV" for rail, value in sorted(rails.items())))

# BUDGET
# The drop of a resistive grid scales with its current, so 1.25 times the
# power gives 1.25 times the drop. The partition's worst drop and the top's
# add up, wherever each lies.
table = []
for workload in RUNS:
    for rail in RAILS:
        region = drops.get(("mvi_region", workload), {}).get(rail)
        top = drops.get(("mvi_top", workload), {}).get(rail)
        if region is None or top is None:
            continue
        total = MARGIN * (region + top)
        line = f"{workload} {rail}: {MARGIN} x ({region:.2f} + {top:.2f}) = {total:.2f} mV (at most {LIMIT_MV:g})"
        table.append(line)
        if total > LIMIT_MV:
            fail(line)
        else:
            print(f"PASS {line}")
if len(table) != len(RUNS) * len(RAILS):
    fail(f"{len(table)} of {len(RUNS) * len(RAILS)} workload and rail pairs were judged")

for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
