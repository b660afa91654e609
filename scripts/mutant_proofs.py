#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "proofs"
CASE_NAME = re.compile(r"(region|top)-\d+$")
KEYS = {
    "level": str,
    "number": int,
    "change": str,
    "file": str,
    "line": int,
    "from": str,
    "to": str,
    "assumptions": str,
}
LEVELS = {"region": "mvi_region", "top": "mvi_top"}
STATUS = re.compile(r"DONE \((\w+), rc=(\d+)\)")


class CaseError(Exception):
    pass


def read_mutation(case):
    path = case / "mutation.toml"
    if not path.is_file():
        raise CaseError(f"no {path}")
    try:
        mutation = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise CaseError(f"{path}: {error}")
    for key, kind in KEYS.items():
        if not isinstance(mutation.get(key), kind):
            raise CaseError(f"{path}: key '{key}' is missing or not of type {kind.__name__}")
    unknown = sorted(set(mutation) - set(KEYS))
    if unknown:
        raise CaseError(f"{path}: unknown keys {', '.join(unknown)}")

    # The folder name repeats the level and number, so that a copied case
    # with stale keys is caught.
    prefix = case.name.split("-")[0]
    if LEVELS.get(prefix) != mutation["level"] or case.name != f"{prefix}-{mutation['number']}":
        raise CaseError(f"{path}: level {mutation['level']} and number {mutation['number']} "
                        f"do not match the folder name {case.name}")
    return mutation


def apply_mutation(mutation, gate):
    path = gate / Path(mutation["file"]).relative_to("rtl")
    if not path.is_file():
        raise CaseError(f"no {mutation['file']} in the RTL")
    lines = path.read_text().split("\n")
    index = mutation["line"] - 1
    if not 0 <= index < len(lines):
        raise CaseError(f"{mutation['file']} has no line {mutation['line']}")
    found = lines[index].count(mutation["from"])
    if found != 1:
        raise CaseError(f"{mutation['file']}:{mutation['line']}: '{mutation['from']}' found {found} times, "
                        f"expected once, in: {lines[index].strip()}")
    lines[index] = lines[index].replace(mutation["from"], mutation["to"])
    path.write_text("\n".join(lines))


def prepare(case, work):
    mutation = read_mutation(case)
    script = case / "proof.sby"
    if not script.is_file():
        raise CaseError(f"no {script}")

    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    gold = work / "gold"
    gate = work / "gate"
    shutil.copytree(ROOT / "rtl", gold)
    shutil.copytree(ROOT / "rtl", gate)
    apply_mutation(mutation, gate)

    text = script.read_text()
    for key, value in (("@GOLD@", gold), ("@GATE@", gate), ("@CASE@", case.resolve())):
        text = text.replace(key, str(value))
    leftover = re.findall(r"@[A-Z]+@", text)
    if leftover:
        raise CaseError(f"{script}: unknown placeholders {', '.join(sorted(set(leftover)))}")
    (work / "proof.sby").write_text(text)
    return mutation


def run_sby(work, limit):
    log = work / "sby.log"
    environment = dict(os.environ, TMPDIR="/tmp")
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        try:
            process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return "TIMEOUT", time.monotonic() - start
    elapsed = time.monotonic() - start

    # Every task of the script ends in a DONE line. Any status other than
    # PASS stands for the whole case, and no DONE line at all means that sby
    # crashed before judging.
    statuses = [match.group(1) for match in map(STATUS.search, log.read_text(errors="replace").splitlines()) if match]
    if not statuses:
        return "ERROR", elapsed
    others = [status for status in statuses if status != "PASS"]
    if others:
        return others[0], elapsed
    if process.returncode != 0:
        return f"ERROR (exit status {process.returncode})", elapsed
    return "PASS", elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", type=Path,
                        help="case folders, by default every region-N and top-N folder under tests/cases/proofs")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "proofs")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for each proof")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when every proof ends in FAIL, a counterexample to the miter")
    arguments = parser.parse_args()

    cases = arguments.cases or sorted(path for path in CASES.iterdir() if CASE_NAME.match(path.name))
    if not cases:
        print(f"FAIL no proof cases in {CASES}")
        return 1

    expected = "FAIL" if arguments.expect_fail else "PASS"
    failed = 0
    total = time.monotonic()
    for case in cases:
        case = case.resolve()
        work = arguments.out.resolve() / case.name
        try:
            mutation = prepare(case, work)
        except (CaseError, OSError) as error:
            print(f"FAIL {case.name}: {error}")
            failed += 1
            continue
        status, elapsed = run_sby(work, arguments.timeout)
        label = f"{mutation['level']} {mutation['number']} ({mutation['file']}:{mutation['line']})"
        verdict = "PASS" if status == expected else "FAIL"
        note = " as expected" if arguments.expect_fail and verdict == "PASS" else ""
        print(f"{verdict} {case.name}: {label} proof {status}{note} in {elapsed:.1f} s, log {work / 'sby.log'}",
              flush=True)
        if verdict != "PASS":
            failed += 1

    print(f"{len(cases) - failed} of {len(cases)} cases as expected in {time.monotonic() - total:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
