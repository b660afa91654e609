# Nyons-MVI

Nyons-MVI is the multiview subpixel interleaver of an autostereoscopic display
processor. It stores one source row of every rendered view and, for each
subpixel of a 4096 x 2160 lenticular panel at 50 Hz, blends the two views that
the lens places over it. The panel is driven as four regions of 1,024 columns.
One region partition (`mvi_region`, four 512 x 64 SRAM banks) is hardened and
placed four times under the top (`mvi_top`), in IHP SG13G2 with a 118.21 MHz
core clock.

![Routed top with its four partitions](runs/mvi_top_overview.png)

The routed top of `signoff-5` (the picture from `signoff-4` is the same,
byte for byte) with its four partitions, their SRAM banks and the TopMetal1
and TopMetal2 straps, drawn as centre lines.
`make readme-picture` draws it with `scripts/top_overview.py` from the top's
GDS and DEF. The routed partition is in
[runs/mvi_region_route.png](runs/mvi_region_route.png), and the routed top at
full size in [runs/mvi_top_route.png](runs/mvi_top_route.png).

The specification, the interface description (ports and registers), the
design review of the plan and the chip integration notes are in `doc/`.

## Status

Signed off. `make signoff` at commit `f698211`, from a clean clone (run
`signoff-5`, `runs/signoff.rst`), rebuilt both levels from the RTL to GDS,
with the routed-database ECO at each level, and `signoff run --record` gave
SIGNOFF PASS at `mvi_region` and `mvi_top` for the gather workload and for
the shift workload, in all three modes (`func`, `shift`, `capture`). The
simulations on the final netlists and every own check passed, and
`signoff/pending` is empty. Release 1.1 is tagged `v1.1` at that commit,
with the design of release 1.0 (`v1.0` at `dfa5123`, run `signoff-4`) and
its figures (see *Release 1.1*).

RTL freeze: the RTL is frozen at commit `c09c673`, and `rtl/` has not changed
since. Later RTL changes need a reason from a report, a review or a failing
test. The die outlines of both levels are recorded in the specification
(Floorplan and sizes).

## Targets and results

Figures are from `signoff-5` (commit `f698211`), whose recorded figures
(`runs/signoff.csv`), slacks, IR drop, power and flat timing equal those of
`signoff-4` (commit `dfa5123`). Only the mutant figures of both levels and
the top's coverage changed, with the new bench segments. Other figures are
from CI at the commit that carries this README. Sign-off times setup and
hold with extracted parasitics, 5% OCV and 0.25 ns of setup uncertainty.

| Target | Limit | Result | Source |
|---|---|---|---|
| Partition throughput | 1 pixel per cycle | 1.0 | partition bench, `test=workload` |
| Block throughput | 4 pixels per cycle (472.8 Mpixel/s) | 4.0 | top bench, `test=workload` |
| Pixel latency | 11 + window depth (window 4 to 12) | 15 at depth 4 | partition bench |
| Misses in the supported range | none | none, every view count 8 to 64, worst write order | partition bench, `test=sweep`, `test=worst` |
| Layouts up to 2,048 pixels per row | accepted | accepted, with odd first columns and widths | partition bench, `test=packing` |
| Partition size | about 16,000 cells | 25,672 after synthesis (the specification, Window depth) | `signoff-5` |
| Top size | about 10,000 cells | 7,149 after synthesis | `signoff-5` |
| Partition die area | 2,088,000 to 2,163,000 um2 | 2,155,462 um2 (1,200.48 x 1,795.50 um) | `signoff-5` |
| Top die area | 12,726,000 to 13,246,000 um2 | 13,127,072 um2 (5,122.08 x 2,562.84 um) | `signoff-5` |
| Partition utilization | 53% | 52.51% | `signoff-5`, `check_final.tcl` |
| Setup, every mode and corner | 0 ns | partition +0.149 ns, top +0.074 ns | `signoff-5` |
| Hold and removal, every mode and corner | 0 ns | partition +0.049 ns, top +0.062 ns | `signoff-5` |
| Flat timing across the levels | 0 ns | setup +0.018 ns (func, slow), hold +0.051 ns (func, fast) | `make own-checks` (`signoff-5`) |
| Slew, capacitance, fanout | within the kit's limits | met at both levels | `signoff-5` |
| Port buffers | every digital port | met at both levels | `signoff-5` |
| Clock slew at the typical corner | 150 ps | partition 138.8 ps, top 128.4 ps | `signoff-5` |
| Partition clock balance at the top | 0.169 ns | partition registers at 4.524 to 4.713 ns, the top's at 4.686 ns | `check_final.tcl` (`signoff-5`) |
| Hold buffer area | under 10% of cell area | partition 1.82%, top 5.20% | `check_final.tcl` (`signoff-5`) |
| Keep-out, channels, top outline | free below TopMetal1, 40 um, 2:1 | clear, 39.84 um, 5,122.08 x 2,562.84 um | `check_final.tcl` (`signoff-5`) |
| Static IR drop, level share | partition 0.4%, top 1.2% at the workload's power | partition 0.113% (gather) and 0.030% (shift); top 0.823% (gather) and 0.250% (shift) | `signoff-5` |
| Static IR drop, both levels | 24 mV per rail at 1.25x | at most 14.04 mV (VSS, gather: 1.25 x (1.36 + 9.87)) | `check_ir.py` on the four runs of `signoff-5` |
| Power | reported | partition 61.5 mW (gather), 18.3 mW (shift); top with the partitions 263.2 mW (gather) and 83.6 mW (shift) | `signoff-5` |
| DRC, LVS | clean | clean at both levels in all four runs | `signoff-5` |
| Gate-level simulation, equivalence | pass | pass at both levels | `signoff-5` |
| Staggered scan, one aligned capture edge | exactly one per partition | one at all four, 8 chains intact, 12,789 flops captured | `make sim-scan` on the final netlists (`signoff-5`) |
| Memory BIST on the netlist | pass, and one fail bit for a stuck bit | pass; `BIST_FAIL` 0x0200 for the fault | `make sim-bist` on the final netlists (`signoff-5`) |
| No unknown control output after reset | none | none in 1,044 cycles | `make sim-x` on the final netlists (`signoff-5`) |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.6% and 99.4% | `signoff-5` |
| Mutants | sign-off's bars | partition 93.3% of all and 95.0% of control, top 86.7% and 90.0% | `signoff-5` |

## Tools

The flow uses the tools installed on the machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and
the IHP SG13G2 kit in `$PDK_ROOT`. Sign-off is the machine's `signoff`
command, which the project needs and configures in `signoff/`. Only its
SIGNOFF PASS signs a level off.

The project's own checks cover what `signoff` does not measure:

| Check | Command | What it holds |
|---|---|---|
| Scan shift through every chain | `make sim-scan` | shift, capture, shift on the stitched netlists with the staggered phases, one aligned capture edge per partition |
| Memory BIST | `make sim-bist` | March C- on the netlists, and one `BIST_FAIL` bit for a stuck SRAM bit |
| Unknown control outputs | `make sim-x` | four-state Icarus run, no control output unknown after reset |
| Test clocking | `make sim-clocking` | one capture edge per `scan_en` low period, a whole step in every high period down to 16 test clock cycles, no phase edge next to a change of the alignment, the `scan_phase0` marker |
| Scan enable timing | `make sta-scan-enable` and `make own-checks` (`scripts/scan_enable_timing.tcl`) | the shift SDC with `scan_en` and the alignment register left free: the port within 5 ns of a `clk_test` edge, the alignment register to every scan flop, slow and fast |
| Final databases | `make own-checks` (`scripts/check_final.tcl`) | utilization, channels, keep-out, pin sides, hold-buffer area, taps, partition clock balance |
| Flat timing | `make own-checks` (`scripts/flat_timing.tcl`) | both netlists and both levels' parasitics, every mode at the slow and fast corners |
| IR of both levels | `make own-checks` (`scripts/check_ir.py`) | partition and top drops added per rail at 1.25 times each workload's power, within 24 mV |
| Mutant equivalence | `make mutant-proofs` and `make own-checks` (`scripts/mutant_proofs.py`) | each case in `tests/cases/proofs` proves a surviving mutant equivalent to the RTL by an unbounded miter proof (`runs/mutant-proofs.rst`) |

Each was seen to fail once on a bad input (`runs/own-checks.rst`, and the
commit messages of the verification additions below).

## Verification additions

These runs close three of the verification gaps. They were made at commit
`553536c` (the function runs at the commit that carries this README), with
sign-off at 4 threads.

| Run | Command | Result |
|---|---|---|
| Writes queued at a swap | `signoff run signoff/mvi_region.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_region`, run `test=edges` | 16 writes taken 1 to 3 cycles before their buffer's hold, after blanking, within the frame and at the last swap, from even and odd first columns: all dropped, 16 `sts_drop` pulses, 32 late drops in all; the bank-queue drops and the second-part drop at the queue head are now covered |
| Partition function | same run | SIGNOFF PARTIAL, 5 passed; coverage 100.0% of lines and branches (98.5% and 97.8% before); mutants 86.7% of all and 95.0% of control (90.0% before: survivor 98, a drop pulse for every part, is now caught) |
| Top function | `signoff run signoff/mvi_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_top` | SIGNOFF PARTIAL, 5 passed; mutants 26 of 30 and 16 of 20 in control logic caught, as before |
| Shortest `scan_en` high period | `python3 scripts/clocking_sim.py --work build/check/clocking` | 32 low periods, one aligned capture edge each at all five clocks; 16 of them of 8 to 11 cycles between high periods of exactly 16, with two or three whole steps each |
| Scan enable timing | `make sta-scan-enable` after `dfa5123`, on the final netlists and parasitics of `signoff-4` | setup +4.380 ns from the port and +6.815 ns from the alignment register; hold +0.077 ns (slow) and +0.004 ns (fast) from the port, +7.161 ns to the phase clocks and +0.206 ns to `test_clk`; 16,360 scan flops reached |

The scan enable session is not in `make check`, because CI builds no top
netlist. It judges hold from the alignment register to the phase clocks a
test clock cycle before the launch, which the capture bench asserts, and
takes that as the single-cycle slack plus the period, because OpenSTA did
not finish the same relation as a multicycle exception in 15 minutes.

### Mutant survivors

Release 1.1 answers the 13 survivors that `signoff-4` left at the default
seed with bench segments that catch four of them, five equivalence proofs
and no design change (`runs/mutants.rst`). A sixth proof, of top 4, came
after the release run, at `b665e1d`. Three stand: two undecided and one
open.

| Survivors | Answer | Run |
|---|---|---|
| partition 16 and 19 (window grant and request of the oldest entry) | caught by `test=limits`, whose last frame is checked against the model's cycle-by-cycle window schedule, misses included | `signoff-5`, mutants |
| top 107 (the register port's held write data) | caught by `test=registers`, 22 `SLANT` writes each followed by a core reset | `signoff-5`, mutants |
| top 101 (phase 3 enable of the test clocking) | caught by `test=capture`, a `CTRL.RUN` write while shifting and no output change after the capture edge | `signoff-5`, mutants |
| partition 8 and 11, top 29 and 103 | proved equivalent by k-induction | `make mutant-proofs` in `signoff-5` |
| top 13 (the SRAM's BIST read enable held high) | proved equivalent in function mode by k-induction | `make mutant-proofs` in `signoff-5` |
| partition 92 and top 105 (`word_keep` held high) | undecided: k-induction with queue invariants timed out at 600 s, and in three hours, as did `abc pdr` | `tests/cases/proofs-open`, at `54730a9`; the three-hour runs at `f698211` (`runs/mutant-proofs.rst`) |
| top 4 (a held word offset bit in the phase unit) | proved equivalent by k-induction under the line rule (a rising `de` comes at least two cycles after a line pulse), which a second task proves on the panel timing under the specification's horizontal blanking of at least 32 cycles | `make mutant-proofs` at `b665e1d`, 6 of 6 in 897.3 s |
| top 27 (urgent write arbitration of bank 2) | open, adds misses only above the supported pitch, where the specification gives no expected count | none |

| Level | Mutants in `signoff-4`, all and control | Mutants in `signoff-5`, all and control |
|---|---|---|
| `mvi_region` | 86.7% and 95.0% | 93.3% and 95.0% |
| `mvi_top` | 86.7% and 80.0% | 86.7% and 90.0% |

Both columns count the design's own bench alone, at the default seed. The
sign-off still counts proved mutants as survivors, because its own proof
did not decide them.

## Tests

    make check

This runs the sign-off function checks (lock, design, bench, coverage,
mutants) of both levels, compares the bench vectors with their generators,
runs the test clocking benches, builds the partition through placement and
checks its constraints, layout, floorplan and scan targets, and runs the
early constraint checks of both levels. CI (`.ci/run`) runs the same command.

## Build

    make signoff                   # both levels to GDS, sign-off of every configuration, own checks
    make route views               # partition through the ECO to GDS, LEF and Liberty per corner
    make top_route top_handoff     # top to GDS and its hand-off views (with the partition's views as make variables)
    make place report picture      # partition through detailed placement
    make handoff                   # views of both levels with a manifest, in build/handoff/
    make ir-maps                   # IR drop pictures of the sign-off runs, in runs/ir/

`make signoff` rebuilds everything from a clean checkout. In `signoff-4`
(commit `dfa5123`) it took 130 minutes at 8 threads: both levels to GDS with
their ECO in about 70 minutes, then the simulations and the four sign-off
runs side by side (`make -j3`, each run on `SIGNOFF_JOBS` cores), where the
top's DRC took about 53 minutes a run, then the own checks, the IR maps and
the hand-off. The sign-off runs record their figures in `runs/signoff.csv`.

Results go to `build/`, which should be a link to a scratch folder.

## Release 1.1

Release 1.1 is commit `f698211`, tagged `v1.1`. It has the design of
release 1.0 and better verification: the bench segments and proofs that
answer the mutant survivors (*Mutant survivors*), the worst paths in the
sign-off excerpts, run records that name no folder of the build machine,
and the picture at the top of this file. `rtl/`, `constraints/`, `flow/`,
`designs/` and the sign-off configurations are those of `v1.0`, which
stays as tagged (`make signoff` at that tag made `signoff-4`). These
changes answer what release 1.0 left open in its verification and records;
the layout did not change.

From a clean clone of that commit, `.ci/run`, which runs `make check` with
an empty home folder, passed (8 passed, 0 failed, in 544 s), and run
`signoff-5` made `make signoff`, which ends with `make handoff`. `signoff
run --release` was then run on each level against the same databases:

| Run | Verdict |
|---|---|
| `signoff run --release signoff/mvi_region.toml` | SIGNOFF PASS (30 passed) |
| `signoff run --release signoff/mvi_top.toml` | SIGNOFF PASS (31 passed) |
| `make signoff`, the four sign-off runs | SIGNOFF PASS at `mvi_region` and `mvi_top`, gather and shift workloads; every step passed |

Signed off: both levels, in every mode and corner, for both workloads. The
figures compared with `signoff-4`: `runs/signoff.csv` came out unchanged,
the sign-off excerpts differ only in the seconds each check took, and the
own checks that `signoff-4` ran gave the same figures (`runs/signoff.rst`,
`signoff-5`). The scan enable timing, which `signoff-4` did not run, gave
the `scan_en` port hold of the hand run on `signoff-4`'s netlists, +0.004 ns
fast (+0.078 ns slow against +0.077 ns). The
mutant and top coverage figures changed as given above. The whole run took
191 minutes (from 23:20 to 02:31 UTC), the release runs included. No
pending row stands.

## Release 1.0

Release 1.0 is commit `dfa5123`, tagged `v1.0`. From a clean clone of that
commit, run `signoff-4` made `make signoff`, which ends with `make
handoff` (the views of both levels and their manifest under
`build/handoff/`), and `signoff run --release` was then run on each level
against the same databases:

| Run | Verdict |
|---|---|
| `signoff run --release signoff/mvi_region.toml` | SIGNOFF PASS (30 passed) |
| `signoff run --release signoff/mvi_top.toml` | SIGNOFF PASS (31 passed) |
| `make signoff`, the four sign-off runs | SIGNOFF PASS at `mvi_region` and `mvi_top`, gather and shift workloads |

Signed off: both levels, in every mode and corner, for both workloads. No
pending row stands. The commits after `v1.0` change documents, records and
the scan enable timing session only.

## Open items

Nothing stands in `signoff/pending`. What remains:

- Mutant survivors without an answer (`runs/mutants.rst`). Partition 92 and
  top 105 are undecided after k-induction with queue invariants, again
  after three hours, and after three hours of `abc pdr`
  (`runs/mutant-proofs.rst`, Longer runs). Their cases are in
  `tests/cases/proofs-open`, and `make mutant-proofs-open` runs them, each
  to its time limit. Top 27 shows only as extra misses above the supported
  pitch, where the specification gives no expected count and the model's
  window schedule leaves writes out, so it has neither a case nor a proof.
- The proof of top 4 takes the timing and the partition out of reset
  together in its line rule task, and models the register file's loading
  of the horizontal shadows instead of reading `reg_file`. Separate resets
  were not checked there.
- The proof of top 13 holds in function mode only. A scan shift during a
  BIST is not covered, because the RTL has no scan chains.
- The hold of the `scan_en` port to its synchronizer is +0.004 ns at the
  fast corner (+0.078 ns slow) with the specification's tester timing
  (`make own-checks` in `signoff-5`, on its final netlists and parasitics).
