# Nyons-MVI

Nyons-MVI is the multiview subpixel interleaver of an autostereoscopic display
processor. It stores one source row of every rendered view and, for each
subpixel of a 4096 x 2160 lenticular panel at 50 Hz, blends the two views that
the lens places over it. The panel is driven as four regions of 1,024 columns.
One region partition (`mvi_region`, four 512 x 64 SRAM banks) is hardened and
placed four times under the top (`mvi_top`), in IHP SG13G2 with a 118.21 MHz
core clock.

![Routed top with its four partitions](runs/mvi_top_overview.png)

The routed top of `signoff-4` with its four partitions, their SRAM banks and
the TopMetal1 and TopMetal2 straps, drawn as centre lines.
`make readme-picture` draws it with `scripts/top_overview.py` from the top's
GDS and DEF. The routed partition is in
[runs/mvi_region_route.png](runs/mvi_region_route.png), and the routed top at
full size in [runs/mvi_top_route.png](runs/mvi_top_route.png).

The specification, the interface description (ports and registers), the
design review of the plan and the chip integration notes are in `doc/`.

## Status

Signed off. `make signoff` at commit `dfa5123`, from a clean clone (run
`signoff-4`, `runs/signoff.rst`), rebuilt both levels from the RTL to GDS,
with the routed-database ECO at each level, and `signoff run --record` gave
SIGNOFF PASS at `mvi_region` and `mvi_top` for the gather workload and for
the shift workload, in all three modes (`func`, `shift`, `capture`). The
simulations on the final netlists and every own check passed, and
`signoff/pending` is empty. Release 1.0 is tagged `v1.0` at that commit
(see *Release 1.0*).

RTL freeze: the RTL is frozen at commit `c09c673`, and `rtl/` has not changed
since. Later RTL changes need a reason from a report, a review or a failing
test. The die outlines of both levels are recorded in the specification
(Floorplan and sizes).

## Targets and results

Figures are from `signoff-4` (commit `dfa5123`), or from CI at the commit
that carries this README. Sign-off times setup and hold with extracted
parasitics, 5% OCV and 0.25 ns of setup uncertainty.

| Target | Limit | Result | Source |
|---|---|---|---|
| Partition throughput | 1 pixel per cycle | 1.0 | partition bench, `test=workload` |
| Block throughput | 4 pixels per cycle (472.8 Mpixel/s) | 4.0 | top bench, `test=workload` |
| Pixel latency | 11 + window depth (window 4 to 12) | 15 at depth 4 | partition bench |
| Misses in the supported range | none | none, every view count 8 to 64, worst write order | partition bench, `test=sweep`, `test=worst` |
| Layouts up to 2,048 pixels per row | accepted | accepted, with odd first columns and widths | partition bench, `test=packing` |
| Partition size | about 16,000 cells | 25,672 after synthesis (the specification, Window depth) | `signoff-4` |
| Top size | about 10,000 cells | 7,149 after synthesis | `signoff-4` |
| Partition die area | 2,088,000 to 2,163,000 um2 | 2,155,462 um2 (1,200.48 x 1,795.50 um) | `signoff-4` |
| Top die area | 12,726,000 to 13,246,000 um2 | 13,127,072 um2 (5,122.08 x 2,562.84 um) | `signoff-4` |
| Partition utilization | 53% | 52.51% | `signoff-4`, `check_final.tcl` |
| Setup, every mode and corner | 0 ns | partition +0.149 ns, top +0.074 ns | `signoff-4` |
| Hold and removal, every mode and corner | 0 ns | partition +0.049 ns, top +0.062 ns | `signoff-4` |
| Flat timing across the levels | 0 ns | setup +0.018 ns (func, slow), hold +0.051 ns (func, fast) | `make own-checks` (`signoff-4`) |
| Slew, capacitance, fanout | within the kit's limits | met at both levels | `signoff-4` |
| Port buffers | every digital port | met at both levels | `signoff-4` |
| Clock slew at the typical corner | 150 ps | partition 138.8 ps, top 128.4 ps | `signoff-4` |
| Partition clock balance at the top | 0.169 ns | partition registers at 4.524 to 4.713 ns, the top's at 4.686 ns | `check_final.tcl` (`signoff-4`) |
| Hold buffer area | under 10% of cell area | partition 1.82%, top 5.20% | `check_final.tcl` (`signoff-4`) |
| Keep-out, channels, top outline | free below TopMetal1, 40 um, 2:1 | clear, 39.84 um, 5,122.08 x 2,562.84 um | `check_final.tcl` (`signoff-4`) |
| Static IR drop, level share | partition 0.4%, top 1.2% at the workload's power | partition 0.113% (gather) and 0.030% (shift); top 0.823% (gather) and 0.250% (shift) | `signoff-4` |
| Static IR drop, both levels | 24 mV per rail at 1.25x | at most 14.04 mV (VSS, gather: 1.25 x (1.36 + 9.87)) | `check_ir.py` on the four runs of `signoff-4` |
| Power | reported | partition 61.5 mW (gather), 18.3 mW (shift); top with the partitions 263.2 mW (gather) and 83.6 mW (shift) | `signoff-4` |
| DRC, LVS | clean | clean at both levels in all four runs | `signoff-4` |
| Gate-level simulation, equivalence | pass | pass at both levels | `signoff-4` |
| Staggered scan, one aligned capture edge | exactly one per partition | one at all four, 8 chains intact, 12,789 flops captured | `make sim-scan` on the final netlists (`signoff-4`) |
| Memory BIST on the netlist | pass, and one fail bit for a stuck bit | pass; `BIST_FAIL` 0x0200 for the fault | `make sim-bist` on the final netlists (`signoff-4`) |
| No unknown control output after reset | none | none in 1,044 cycles | `make sim-x` on the final netlists (`signoff-4`) |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.4% and 99.1% | `signoff-4` |
| Mutants | sign-off's bars | partition 86.7% of all and 95.0% of control, top 86.7% and 80.0% | `signoff-4` |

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

Partition survivors 16 and 19 (a grant to the oldest window entry's second
word in bank 3, and a request of the oldest entry's first word in bank 1)
act only when an operand waits to the window's last cycle, above the
supported pitch. The last frame of `test=limits` is now checked against the
model's cycle-by-cycle window schedule, misses included. In the run
`signoff run signoff/mvi_region.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/so_region` at commit `2aef9d7` both are caught by
`test=limits`: mutants 93.3% of all (86.7% in `signoff-4`) and 95.0% of
control, coverage 100.0% of lines and branches, and 3.6 s of simulation for
the 12 bench runs (3.3 s in `signoff-4`).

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

- Verification gaps. The mutant survivors of the function runs (at the
  default seed) have no killing test yet. At the partition:
  - 8, the test pin of bank 0's read register gate held high. The register
    then loads every cycle, but the macro model's output changes only on a
    read, which loads it anyway, so no run can tell.
  - 11, `buffer_delay` in `request_gen` without reset. It is refilled from
    the reset read buffer bit within two cycles, before any pixel reaches
    the request stage.
  - 92, `word_keep` held high at the write queue's address store. It then
    rewrites a part's address with the value already placed, or that of a
    part that is dropped, which we believe no output shows.

  At the top, survivors 4, 27, 29, 101, 103, 105 and 107 (phase unit,
  urgent write arbitration, bank queue buffer bits,
  the phase 3 enable of the test clocking, the register port's held data)
  were not analysed in the time.
- Survivors 8 and 11 of the partition and 13, 29 and 103 of the top are
  proved equivalent to the RTL, and 92 and 105 are undecided
  (`runs/mutant-proofs.rst`).
- The scan enable timing session (`make sta-scan-enable`) came in after
  `dfa5123`. Run by hand on the final netlists and parasitics of
  `signoff-4`, it passed at both corners, but the hold of the `scan_en`
  port to its synchronizer is only +0.004 ns at the fast corner (+0.077 ns
  slow), with the specification's tester timing.
