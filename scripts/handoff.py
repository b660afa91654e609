#!/usr/bin/env python3
"""Gather the views of both levels for the chip, with a manifest of their runs, commit and checksums."""

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

LABEL = "handoff"
DESIGNS = ("mvi_region", "mvi_top")
# Make targets that stream each level and copy its mode SDCs, by folder.
TARGETS = {"build/mvi_region_142": ("route", None), "build/mvi_top_142": ("top_route", "top_handoff")}
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "capture")


class HandoffError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def made(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


# SIGN-OFF PARASITICS
def signoff_run(folder, run, level):
    """The sign-off run of a level, which must have judged the database that is built now."""
    path = os.path.join(folder, run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise HandoffError(f"{path}: {error}")
    if report.get("name") != run:
        raise HandoffError(f"{path} is the run {report.get('name')!r}, not {run}")
    database = f"{level}/final.odb"
    judged = report.get("inputs", {}).get(database)
    if judged is None:
        raise HandoffError(f"{path}: {database} is not among the run's inputs")
    if judged != digest(database):
        raise HandoffError(f"{path}: the run judged another {database} than the one built now")
    return judged, f"sign-off run {folder}/{run} ({report.get('verdict', 'no verdict')}), extracted from {database} {judged[:12]}"


# VIEWS OF A LEVEL
def views(design, level, run, signoff):
    """(view, source, run) for every file that the level hands off, and the database's checksum."""
    logs = f"{level}/logs"
    stream, copies = TARGETS.get(level.rstrip("/"), ("route", None))
    listed = [
        ("gds", f"{level}/final.gds", f"make {stream}, {logs}/12_stream.log"),
        ("netlist", f"{level}/final.v", f"finish stage, {logs}/11_finish.log"),
        ("lef", f"{level}/views/{design}.lef", f"abstract, {logs}/13_abstract_lef.log"),
    ]
    for corner in CORNERS:
        listed.append((f"lib_{corner}", f"{level}/views/{design}_{corner}.lib", f"abstract, {logs}/13_abstract_{corner}.log"))
    judged, extraction = signoff_run(signoff, run, level)
    for corner, name in CORNERS.items():
        listed.append((f"spef_{corner}", f"{signoff}/{run}/parasitics/{name}.spef", extraction))
    for mode in MODES:
        if copies:
            listed.append((f"sdc_{mode}", f"{level}/views/{design}_{mode}.sdc", f"make {copies}, copy of constraints/{design}/{mode}.sdc"))
        else:
            listed.append((f"sdc_{mode}", f"constraints/{design}/{mode}.sdc", "committed"))
    listed.append(("scan_chains", f"{level}/scan_chains.json", f"scripts/scan_description.py, from {level}/scan_chains.txt"))

    for view, source, run in listed:
        if not os.path.isfile(source):
            raise HandoffError(f"{design} {view}: {source} does not exist")
        log = run.rsplit(", ", 1)[-1]
        if log.endswith(".log") and not os.path.isfile(log):
            raise HandoffError(f"{design} {view}: the log of its run, {log}, does not exist")
    check_description(design, f"{level}/scan_chains.json")
    return listed, judged


def check_description(design, path):
    """The chain description must come from the chains and netlists that are there now."""
    try:
        with open(path) as handle:
            description = json.load(handle)
    except ValueError as error:
        raise HandoffError(f"{path}: {error}")
    if description.get("design") != design:
        raise HandoffError(f"{path} describes {description.get('design')!r}")
    for source, value in description.get("inputs", {}).items():
        if not os.path.isfile(source) or digest(source) != value:
            raise HandoffError(f"{path} was written from another {source} than the one there now")


def target_name(design, view, source):
    extension = os.path.splitext(source)[1]
    if view == "scan_chains":
        return f"{design}_scan_chains.json"
    if view in ("gds", "netlist", "lef"):
        return f"{design}{extension}"
    return f"{design}_{view.split('_', 1)[1]}{extension}"


# MANIFEST
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--region", default="build/mvi_region_142", help="build folder of the partition")
    parser.add_argument("--region-run", default="mvi_region_142", help="the partition's sign-off run")
    parser.add_argument("--top", default="build/mvi_top_142", help="build folder of the top")
    parser.add_argument("--top-run", default="mvi_top_142", help="the top's sign-off run")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs of both levels")
    parser.add_argument("--out", default="build/handoff")
    args = parser.parse_args()
    levels = {"mvi_region": (args.region.rstrip("/"), args.region_run), "mvi_top": (args.top.rstrip("/"), args.top_run)}

    try:
        commit = git("rev-parse", "HEAD")
        committed = git("show", "-s", "--format=%cI", "HEAD")
        changes = git("status", "--porcelain")
        listed = {}
        judged = {}
        for design, (level, run) in levels.items():
            listed[design], judged[design] = views(design, level, run, args.signoff)
    except HandoffError as error:
        print(f"FAIL {LABEL}: {error}")
        sys.exit(1)
    # Sign-off records its figures in runs/ and the IR maps go there too, so
    # changes under runs/ alone leave the views' sources clean.
    sources_changed = [line for line in changes.splitlines() if not line[3:].startswith("runs/")]
    if sources_changed:
        state = "dirty"
    else:
        state = "clean outside runs/" if changes else "clean"

    # A partial hand-off must not be left behind, so it is gathered beside the
    # old one and put in its place at the end.
    staging = args.out.rstrip("/") + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    rows = []
    for design in DESIGNS:
        os.makedirs(os.path.join(staging, design))
        for view, source, run in listed[design]:
            name = target_name(design, view, source)
            shutil.copy2(source, os.path.join(staging, design, name))
            rows.append((design, view, f"{design}/{name}", digest(os.path.join(staging, design, name)), made(source), source, run))

    lines = [
        f"Hand-off of {' and '.join(DESIGNS)}, gathered {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%dT%H:%M:%SZ} by make handoff",
        f"checkout: commit {commit} ({committed}), tree {state}",
        "The commit is that of the checkout when the views were gathered, with + for changes outside runs/. A view made",
        "before the commit's time came from an earlier state of the checkout.",
        "The SPEF files are the extraction of each level's sign-off run at each corner, with which sign-off timed",
        "the level. The finish stage's single final.spef, from which the Liberty views were written, is not carried.",
        "The SDC files are the committed mode constraints, which source the sign-off tool's sdc.tcl for the port budgets.",
        "",
    ]
    for design, (level, run) in levels.items():
        lines.append(f"{design}: database {level}/final.odb (sha256 {judged[design]}), sign-off run {args.signoff}/{run}")
    lines += [
        "",
        f"{'design':<11} {'view':<12} {'file':<40} {'sha256':<64} {'made':<20}  {'commit':<13} source, run",
    ]
    for design, view, name, checksum, stamp, source, run in rows:
        lines.append(f"{design:<11} {view:<12} {name:<40} {checksum} {stamp}  {commit[:12]}{'+' if sources_changed else ' '} {source}, {run}")
    if changes:
        lines += ["", "Uncommitted changes in the checkout (git status --porcelain):"] + [f"  {line}" for line in changes.splitlines()]
    with open(os.path.join(staging, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(staging, args.out)
    print(f"PASS {LABEL}: {len(rows)} views of {', '.join(DESIGNS)} in {args.out}, commit {commit[:12]} ({state}), "
          f"manifest {args.out}/manifest.txt")


if __name__ == "__main__":
    main()
