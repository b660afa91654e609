#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "equivalence"
REFERENCE = CASES / "release_1_2"
FAULTS = CASES / "faults"
CELL_MODEL = ROOT / "tests" / "cases" / "proofs" / "common" / "sg13g2_slgcp_1.sv"
STATUS = re.compile(r"DONE \((\w+), rc=(\d+)\)")
COVER_STEP = re.compile(r"Reached cover statement in step (\d+) at \S+ (\w+)")


@dataclass
class Unit:
    depth: int                                    # clock cycles from the start of reset
    margin: int                                   # cycles from the witness to an output that shows it
    libraries: list = field(default_factory=list)
    inputs: dict = field(default_factory=dict)    # free inputs of the environment, name to width
    environment: str = ""
    witness: dict = field(default_factory=dict)   # reference signals, alias to flattened name
    covers: dict = field(default_factory=dict)    # label to condition


# UNITS
# The environment is Verilog inside the harness. Every unit input is a wire
# of the same name, free unless the environment drives it, gold_NAME is the
# reference's output NAME, and rst_n is the reset after its first cycle.
UNITS = {
    "write_queue": Unit(
        depth=11,
        margin=2,
        libraries=["rtl/clock_gate.sv", "rtl/bank_arbiter.sv"],
        inputs={"window_request": 32, "window_addr": 288, "line_start": 1},
        environment="""
  // FUNCTION MODE
  // scan_en is low in function (specification, Clocks and modes). While it
  // is high the entry clock gates pass every clock.
  assign test_enable = 1'b0;

  // SLOTS FROM THE ARBITER
  // The queue gets a bank's slot only where no read is granted and only for
  // a bank with a waiting part, one bank a cycle (specification, Gather
  // window and bank arbiter). The partition's own arbiter forms the take
  // from the reference queue's offer, with free window requests.
  bank_arbiter arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (window_request),
    .request_addr (window_addr),
    .grant        (),
    .write_valid  (gold_bank_valid),
    .write_addr   (gold_bank_addr),
    .write_take   (bank_take),
    .write_urgent (gold_bank_urgent),
    .line_start   (line_start),
    .bist_en      (bist_en),
    .mem_enable   (),
    .mem_write    (),
    .mem_addr     (),
    .issue_valid  (),
    .issue_addr   (),
    .access_valid (),
    .access_addr  (),
    .last_valid   (),
    .last_addr    ()
  );
""",
        witness={
            "bank_write": "gold.bank_write",
            "bank_read": "gold.bank_read",
            "bank_push_0": "gold.g_bank[0].bank_push",
            "bank_push_1": "gold.g_bank[1].bank_push",
            "bank_push_2": "gold.g_bank[2].bank_push",
            "bank_push_3": "gold.g_bank[3].bank_push",
        },
        covers={
            # A bank queue holds one part, which is taken while the next is pushed
            "take_and_push": "|({bank_push_3, bank_push_2, bank_push_1, bank_push_0} & bank_take & "
                             "{bank_write[15:12] - bank_read[15:12] == 4'd1, bank_write[11:8] - bank_read[11:8] == 4'd1, "
                             "bank_write[7:4] - bank_read[7:4] == 4'd1, bank_write[3:0] - bank_read[3:0] == 4'd1})",
            "odd_first_col_take_and_push": "first_col[0] && |({bank_push_3, bank_push_2, bank_push_1, bank_push_0} & "
                                           "bank_take & {bank_write[15:12] - bank_read[15:12] == 4'd1, "
                                           "bank_write[11:8] - bank_read[11:8] == 4'd1, "
                                           "bank_write[7:4] - bank_read[7:4] == 4'd1, "
                                           "bank_write[3:0] - bank_read[3:0] == 4'd1})",
        },
    ),
    "phase_unit": Unit(
        depth=10,
        margin=2,
        inputs={"views_free": 7, "pitch_free": 17, "slant_free": 22, "scale_free": 17, "width_free": 11,
                "phase_free": 22},
        environment="""
  // CONFIGURATION
  // The cfg_* inputs change only in vertical blanking or while the timing is
  // idle (interface, Partition ports), far more cycles apart than this run
  // is deep. The run therefore takes one configuration during reset and
  // holds it, because a unit that registers steps of it is one cycle behind
  // at a change.
  reg [6:0]  views_held;
  reg [16:0] pitch_held;
  reg [21:0] slant_held;
  reg [16:0] scale_held;
  reg [10:0] width_held;
  reg [21:0] phase_held;

  always @($global_clock)
    if (!rst_n) begin
      views_held <= views_free;
      pitch_held <= pitch_free;
      slant_held <= slant_free;
      scale_held <= scale_free;
      width_held <= width_free;
      phase_held <= phase_free;
    end

  assign views = rst_n ? views_held : views_free;
  assign pitch = rst_n ? pitch_held : pitch_free;
  assign slant = rst_n ? slant_held : slant_free;
  assign scale = rst_n ? scale_held : scale_free;
  assign width = rst_n ? width_held : width_free;
  assign phase = rst_n ? phase_held : phase_free;

  // A partition in configuration error outputs black pixels, so its phases
  // are not used (specification, Configuration error).
  always @*
    assume (views >= 7'd8 && views <= 7'd64 && slant < {views, 16'd0} && phase < {views, 16'd0});
""",
        witness={"pixel_pos": "gold.pixel_pos", "valid_1": "gold.valid_1"},
        covers={
            # Green and blue positions wrap at N after a carry out of the fraction
            "green_wrap_after_carry": "de && pixel_pos[15:0] + pitch[15:0] >= 17'h10000 && "
                                      "({1'b0, pixel_pos} + pitch) >> 16 >= views",
            "blue_wrap_after_carry": "de && pixel_pos[15:0] + {pitch[14:0], 1'b0} >= 17'h10000 && "
                                     "({1'b0, pixel_pos} + {pitch, 1'b0}) >> 16 >= views",
        },
    ),
    "src_router": Unit(
        depth=6,
        margin=1,
        witness={"new_row": "gold.new_row", "swap": "gold.swap", "spare_valid": "gold.spare_valid",
                 "late": "gold.late", "forward": "gold.forward"},
        covers={
            # A new row from the spare entry in the cycle of a swap
            "spare_row_at_swap": "new_row && spare_valid && swap",
            "new_row_at_decision": "new_row && (late || forward)",
        },
    ),
    "reg_file": Unit(
        depth=70,
        margin=2,
        libraries=["rtl/clock_gate.sv", "rtl/sync_cell.sv"],
        environment="""
  // FUNCTION MODE
  // scan_en is low in function (specification, Clocks and modes). While it
  // is high the clock gates pass every clock.
  assign scan_en = 1'b0;
""",
        witness={"drop_count": "gold.drop_count", "drops": "gold.drops", "miss_count": "gold.miss_count",
                 "misses": "gold.misses"},
        covers={
            # The low byte of a count carries into the upper 24 bits
            "drop_count_carry": "drop_count[7:0] + drops > 9'd255",
            "miss_count_carry": "miss_count[7:0] + misses > 9'd255",
        },
    ),
}


class RunError(Exception):
    pass


def run(command, log, cwd, limit):
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                   env=dict(os.environ, TMPDIR="/tmp"), start_new_session=True)
        try:
            process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None, time.monotonic() - start
    return process.returncode, time.monotonic() - start


# MITER
# Both copies are flattened and compared by a miter on every output, and the
# reference's internal signals that the witnesses need are made ports of it.
def build_miter(name, unit, reference, candidate, work, limit):
    package = ROOT / "rtl" / "mvi_pkg.sv"
    libraries = [ROOT / path for path in unit.libraries if path != "rtl/bank_arbiter.sv"]
    if "rtl/clock_gate.sv" in unit.libraries:
        libraries.append(CELL_MODEL)
    for path in [package, reference, candidate, *libraries]:
        if not path.is_file():
            raise RunError(f"no {path}")

    # read_slang leaves x in the branches that load no register. The solver
    # would take each x as a free input of its own copy, which hides what the
    # two copies share, so both copies set them to zero.
    def read(source):
        files = " ".join(str(path) for path in [package, source, *libraries])
        return (f"read_slang {files} --top {name} --ignore-assertions\n"
                f"hierarchy -top {name}\nproc\nflatten\nhierarchy -top {name}\nsetundef -zero\n")

    script = read(reference) + f"rename {name} {name}_ref\ndesign -stash reference\n"
    script += read(candidate)
    script += f"design -copy-from reference {name}_ref\n"
    script += f"miter -equiv -flatten -make_outputs {name}_ref {name} miter\nhierarchy -top miter\n"
    for signal_name in unit.witness.values():
        script += f"expose miter/{signal_name}\n"
    if "rtl/bank_arbiter.sv" in unit.libraries:
        script += (f"read_slang {package} {ROOT / 'rtl' / 'bank_arbiter.sv'} --top bank_arbiter --ignore-assertions\n")
    script += "proc\nwrite_rtlil miter.il\nwrite_json ports.json\n"
    (work / "miter.ys").write_text(script)

    result, _ = run(["yosys", "-q", "-l", "miter.log", "miter.ys"], work / "miter.out", work, limit)
    if result != 0:
        raise RunError(f"miter build {'timed out' if result is None else 'failed'}, log {work / 'miter.log'}")
    modules = json.loads((work / "ports.json").read_text())["modules"]
    return {port: (value["direction"], len(value["bits"])) for port, value in modules["miter"]["ports"].items()}


# HARNESS
# The clock toggles at every solver step, so a cycle is two steps. Reset is
# held low over the first cycle and is a free input after it.
def write_harness(unit, ports, work, with_covers):
    lines = []
    free = [("rst_n_free", 1)] + list(unit.inputs.items())
    driven = set(re.findall(r"assign\s+(\w+)\s*=", unit.environment))
    driven |= set(re.findall(r"\.write_take\s*\((\w+)\)", unit.environment))

    connections = []
    for port, (_, width) in ports.items():
        if port.startswith("in_"):
            signal_name = port[3:]
            if signal_name not in ("clk", "rst_n") and signal_name not in driven:
                free.append((signal_name, width))
            elif signal_name not in ("clk", "rst_n"):
                lines.append(f"  wire [{width - 1}:0] {signal_name};")
            connections.append(f"    .{port} ({signal_name})")
        elif port.startswith("gold_") or port.startswith("gate_") or port == "trigger":
            lines.append(f"  wire [{width - 1}:0] {port};")
            connections.append(f"    .{port} ({port})")

    for alias, signal_name in unit.witness.items():
        if signal_name not in ports:
            raise RunError(f"the reference has no signal {signal_name}")
        lines.append(f"  wire [{ports[signal_name][1] - 1}:0] {alias};")
        connections.append(f"    .\\{signal_name} ({alias})")

    text = "module equivalence (\n"
    text += ",\n".join(f"  input [{width - 1}:0] {signal_name}" for signal_name, width in free)
    text += "\n);\n\n"
    text += "\n".join(lines) + "\n\n"
    text += """  // CLOCK AND RESET
  reg       clk = 1'b0;
  reg [1:0] start = 2'd0;
  wire      rst_n = start == 2'd2 && rst_n_free;

  always @($global_clock) begin
    clk <= !clk;
    if (start != 2'd2)
      start <= start + 2'd1;
  end
"""
    text += unit.environment
    text += "\n  // COPIES\n  miter copies (\n" + ",\n".join(connections) + "\n  );\n\n"
    text += "  always @*\n    assert (!trigger);\n"
    if with_covers:
        text += "\n  // WITNESSES\n"
        for label, condition in unit.covers.items():
            text += f"  always @*\n    if (rst_n) {label}: cover ({condition});\n"
    text += "\nendmodule\n"
    (work / "harness.v").write_text(text)


# BOUNDED CHECK
# Both copies start from zero before the reset of the first cycle, so only
# the clock gate latches and the edge samplers of the two-step clock, which
# the reset does not reach, are set by it. abc first merges the registers of
# the two copies that it proves equal from that start (scorr), and bmc3 then
# checks what is left. smtbmc with yices, and bmc3 alone, stalled within 20
# steps on the write queue's miter of two identical copies.
def write_bounded(work):
    text = f"""read_rtlil {work / 'miter.il'}
read_verilog -formal {work / 'harness.v'}
hierarchy -top equivalence
proc
flatten
chformal -cover -remove
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -hierarchy
setundef -undriven -anyseq
setundef -zero -init
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit {work / 'miter.aig'}
"""
    (work / "bounded.ys").write_text(text)


def run_bounded(work, steps, limit):
    start = time.monotonic()
    write_bounded(work)
    result, _ = run(["yosys", "-q", "-l", "bounded.log", "bounded.ys"], work / "bounded.out", work, limit)
    if result != 0:
        return ("TIMEOUT" if result is None else "ERROR"), "", time.monotonic() - start

    command = f"read_aiger miter.aig; fold; strash; scorr; write_aiger reduced.aig; print_stats"
    result, _ = run(["yosys-abc", "-c", command], work / "reduce.log", work, limit - (time.monotonic() - start))
    if result != 0:
        return ("TIMEOUT" if result is None else "ERROR"), "", time.monotonic() - start

    # A miter reduced to no register has a constant output, 0 when every
    # output is equal in every step.
    header = (work / "reduced.aig").read_bytes().split(b"\n", 2)
    fields = header[0].split()
    if fields[3] == b"0":
        output = header[1].strip()
        status = "PASS" if output == b"0" else "FAIL" if output == b"1" else "ERROR"
        return status, "all registers merged, so equal at any depth", time.monotonic() - start

    command = f"read_aiger reduced.aig; bmc3 -F {steps} -v"
    result, _ = run(["yosys-abc", "-c", command], work / "bmc.log", work, limit - (time.monotonic() - start))
    if result is None:
        return "TIMEOUT", "", time.monotonic() - start
    text = (work / "bmc.log").read_text(errors="replace")
    failed = re.search(r"was asserted in frame (\d+)", text)
    if failed:
        return "FAIL", f"outputs differ at step {failed.group(1)} (cycle {int(failed.group(1)) // 2})", \
            time.monotonic() - start
    if result == 0 and re.search(rf"No output asserted in {steps} frames", text):
        return "PASS", "", time.monotonic() - start
    return "ERROR", "", time.monotonic() - start


# WITNESSES
# The covers are searched by smtbmc with yices on the same harness.
def write_sby(work, steps):
    text = f"""[options]
mode cover
depth {steps}
multiclock on

[engines]
smtbmc yices

[script]
read_rtlil {work / 'miter.il'}
read_verilog -formal {work / 'harness.v'}
hierarchy -top equivalence
proc
flatten
"""
    (work / "cover.sby").write_text(text)


def run_sby(work, limit):
    folder = work / "cover"
    if folder.exists():
        shutil.rmtree(folder)
    result, elapsed = run(["sby", "-d", "cover", "cover.sby"], work / "cover.log", work, limit)
    if result is None:
        return "TIMEOUT", elapsed, ""
    text = (work / "cover.log").read_text(errors="replace")
    statuses = [match.group(1) for match in map(STATUS.search, text.splitlines()) if match]
    if not statuses:
        return "ERROR", elapsed, text
    return statuses[-1], elapsed, text


def check(name, unit, reference, candidate, depth, limit, out, label, with_covers):
    work = out / label
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.monotonic()
    steps = 2 * depth

    try:
        ports = build_miter(name, unit, reference, candidate, work, limit)
        write_harness(unit, ports, work, with_covers)
    except (RunError, OSError, ValueError, KeyError) as error:
        return "ERROR", str(error), time.monotonic() - start
    status, note, _ = run_bounded(work, steps, limit - (time.monotonic() - start))
    detail = note or f"{depth} cycles"
    if status not in ("PASS", "FAIL"):
        return status, f"bounded check {status}, logs in {work}", time.monotonic() - start

    if with_covers and status == "PASS":
        write_sby(work, steps)
        remaining = limit - (time.monotonic() - start)
        cover_status, _, text = run_sby(work, remaining)
        reached = {}
        for match in COVER_STEP.finditer(text):
            reached.setdefault(match.group(2), int(match.group(1)))
        if cover_status != "PASS" or len(reached) != len(unit.covers):
            return "FAIL", f"witness not reached within {depth} cycles ({cover_status}), log {work / 'cover.log'}", \
                time.monotonic() - start
        latest = max(reached.values()) // 2
        if latest + unit.margin > depth:
            return "FAIL", f"witness at cycle {latest} leaves fewer than {unit.margin} cycles to the bound", \
                time.monotonic() - start
        detail += ", witnesses at cycles " + ", ".join(str(step // 2) for step in sorted(reached.values()))
    return status, detail, time.monotonic() - start


def read_manifest():
    path = FAULTS / "manifest.toml"
    if not path.is_file():
        raise RunError(f"no {path}")
    faults = tomllib.loads(path.read_text()).get("fault", [])
    listed = set()
    for fault in faults:
        for key in ("file", "unit", "change"):
            if not isinstance(fault.get(key), str):
                raise RunError(f"{path}: a fault has no '{key}'")
        if fault["unit"] not in UNITS:
            raise RunError(f"{path}: {fault['file']} names no unit of this check ({fault['unit']})")
        if not (FAULTS / fault["file"]).is_file():
            raise RunError(f"{path}: no {FAULTS / fault['file']}")
        listed.add(fault["file"])
    unlisted = sorted(path.name for path in FAULTS.glob("*.sv") if path.name not in listed)
    if unlisted:
        raise RunError(f"{path} does not list {', '.join(unlisted)}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", choices=sorted(UNITS), action="append",
                        help="unit to compare, by default all four")
    parser.add_argument("--candidate", type=Path, help="file compared with the reference instead of rtl/UNIT.sv")
    parser.add_argument("--depth", type=int, help="cycles from the start of reset, by default each unit's own")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for each unit")
    parser.add_argument("--faults", action="store_true",
                        help="run every fault copy of the manifest, each of which must fail")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "equivalence")
    arguments = parser.parse_args()

    names = arguments.unit or list(UNITS)
    if arguments.candidate and len(names) != 1:
        parser.error("--candidate needs exactly one --unit")

    jobs = []
    if arguments.faults:
        try:
            faults = read_manifest()
        except (RunError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL fault manifest: {error}")
            return 1
        for fault in faults:
            if fault["unit"] in names:
                jobs.append((fault["unit"], FAULTS / fault["file"], f"fault-{Path(fault['file']).stem}", True))
        if not jobs:
            print("FAIL no fault copies to run")
            return 1
    else:
        for name in names:
            candidate = arguments.candidate or ROOT / "rtl" / f"{name}.sv"
            jobs.append((name, candidate.resolve(), name, False))

    failed = 0
    total = time.monotonic()
    for name, candidate, label, expect_fail in jobs:
        unit = UNITS[name]
        depth = arguments.depth or unit.depth
        status, detail, elapsed = check(name, unit, REFERENCE / f"{name}.sv", candidate, depth,
                                        arguments.timeout, arguments.out.resolve(), label, not expect_fail)
        source = candidate.relative_to(ROOT) if candidate.is_relative_to(ROOT) else candidate
        if expect_fail:
            verdict = "PASS" if status == "FAIL" else "FAIL"
            outcome = "caught" if status == "FAIL" else f"not caught ({status})"
            print(f"{verdict} {name} against {source}: {outcome}, {detail}, {elapsed:.1f} s", flush=True)
        else:
            verdict = "PASS" if status == "PASS" else "FAIL"
            print(f"{verdict} {name} against {source}: {status}, {detail}, {elapsed:.1f} s", flush=True)
        if verdict != "PASS":
            failed += 1

    print(f"{len(jobs) - failed} passed, {failed} failed in {time.monotonic() - total:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
