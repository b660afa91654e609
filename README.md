# Nyons-MVI

Nyons-MVI is the multiview subpixel interleaver of an autostereoscopic display
processor. It stores one source row of every rendered view and, for each
subpixel of a 4096 x 2160 lenticular panel at 50 Hz, blends the two views that
the lens places over it. The panel is driven as four regions of 1,024 columns.
One region partition (`mvi_region`, four 512 x 64 SRAM banks) is hardened and
placed four times under the top (`mvi_top`), in IHP SG13G2 with a 118.21 MHz
core clock.

![Routed region partition](runs/mvi_region_route.png)

![Routed top](runs/mvi_top_route.png)

The specification, the interface description (ports and registers), the
design review of the plan and the chip integration notes are in `doc/`.

## Status

Not signed off. `make signoff` has rebuilt both levels from a clean clone
to GDS and run `signoff run` on both in all three modes (`func`, `shift`,
`capture`) for both power workloads, the gather workload and the shift
workload, then the project's own checks (run `signoff-2`, see
`runs/signoff.rst`). DRC, LVS, gate-level simulation, equivalence, coverage
and mutants pass at both levels. At the partition setup, hold, removal,
clock slew, slew and capacitance miss; at the top one setup endpoint, six
capacitance pins and the gather workload's IR drop miss, and the top's
levels check waits for the partition. Every miss is listed in
`signoff/pending` with its figure, and the records in `runs/` give the
causes. The partition's runs end SIGNOFF OPEN. The top's runs of
`signoff-2` ended SIGNOFF FAIL because their pending rows were written
before their results (a setup endpoint without a row, and rows for hold and
for the shift workload's IR under which nothing failed); the committed rows
list exactly what those runs found.

RTL freeze: the RTL is frozen at commit `c09c673`, and `rtl/` has not changed
since. Later RTL changes need a reason from a report, a review or a failing
test. The die outlines of both levels are recorded in the specification
(Floorplan and sizes).

## Targets and results

Figures are from `signoff-2`, the run of `make signoff` that started at
commit `99f5b66` in a clean clone (the clone was brought to `4eeeddc`
before the top was built and to `3b7be29` before the top's shift-workload
run, changes to top files only; see `runs/signoff.rst`), or from CI at the
commit that carries this README. Sign-off times setup and hold with
extracted parasitics, 5% OCV and 0.25 ns of setup uncertainty.

| Target | Limit | Result | Source |
|---|---|---|---|
| Partition throughput | 1 pixel per cycle | 1.0 | partition bench, `test=workload` |
| Block throughput | 4 pixels per cycle (472.8 Mpixel/s) | 4.0 | top bench, `test=workload` |
| Pixel latency | 11 + window depth (window 4 to 12) | 15 at depth 4 | partition bench |
| Misses in the supported range | none | none, every view count 8 to 64, worst write order | partition bench, `test=sweep`, `test=worst` |
| Layouts up to 2,048 pixels per row | accepted | accepted, with odd first columns and widths | partition bench, `test=packing` |
| Partition size | about 16,000 cells | 25,672 after synthesis | `signoff-2` |
| Top size | about 10,000 cells | 7,149 after synthesis | `signoff-2` |
| Partition utilization | 53% | 53.27% | `signoff-2`, `check_final.tcl` (miss) |
| Partition setup, func, slow | 0 ns | -0.379 ns, 23 endpoints (bank 0 read data to the crossbar) | `signoff-2` (miss) |
| Partition hold, every mode and corner | 0 ns | -0.130 ns (func and capture, fast), removal -0.033 ns (test modes) | `signoff-2` (miss) |
| Top setup, func, slow | 0 ns | -0.102 ns, 1 endpoint in `src_router` (was -0.463 ns in `top-route-3`) | `signoff-2` (miss) |
| Top hold, every mode and corner | 0 ns | met | `signoff-2` |
| Flat timing across the levels | 0 ns | setup -0.379 ns and hold -0.124 ns, the partition's own misses seen flat; the scan path across the partitions that missed by 0.720 ns in `top-route-3` meets | `make own-checks` (miss) |
| Slew, capacitance, fanout | within the kit's limits | partition 19 slew and 14 capacitance pins over; top 6 capacitance pins over, slew and fanout met | `signoff-2` (miss) |
| Port buffers | every digital port | met at both levels | `signoff-2` |
| Clock slew at the typical corner | 150 ps | partition 280.7 ps on 19 pins, top met | `signoff-2` (partition miss) |
| Hold buffer area | under 10% of cell area | partition 1.11%, top 6.28% | `check_final.tcl` |
| Keep-out, channels, top outline | free below TopMetal1, 40 um, 2:1 | clear, 39.84 um, 5,097.12 x 2,547.72 um | `check_final.tcl` |
| Static IR drop, level share | 0.8% per level at the workload's power | partition 0.08% (gather) and 0.02% (shift); top VSS 1.44% and VDD 1.37% (gather), VSS 0.43% and VDD 0.41% (shift) | `signoff-2` (top gather miss) |
| Static IR drop, both levels | 24 mV per rail at 1.25x | at most 22.76 mV (VSS, gather: 1.25 x (0.98 + 17.23)); 6.78 mV in the shift workload | `check_ir.py` on the four runs of `signoff-2` |
| Power | reported | partition 62.6 mW (gather), 18.6 mW (shift); top with the partitions 267.2 mW (gather) and 84.4 mW (shift) | `signoff-2` |
| DRC, LVS | clean | clean at both levels in all four runs (the top's DRC took 102 minutes) | `signoff-2` |
| Gate-level simulation, equivalence | pass | pass at both levels | `signoff-2` |
| Staggered scan, one aligned capture edge | exactly one per partition | one at all four, 8 chains of 2,044 to 2,048 flops intact | `make sim-scan` on the final netlists (`signoff-2`) |
| Memory BIST on the netlist | pass, and one fail bit for a stuck bit | pass; `BIST_FAIL` 0x0200 for the fault | `make sim-bist` on the final netlists (`signoff-2`) |
| No unknown control output after reset | none | none in 1,044 cycles | `make sim-x` on the final netlists (`signoff-2`) |
| Coverage | 90% of lines and branches | partition 98.5% and 97.8%, top passed | `signoff-2` |
| Mutants | sign-off's bars | partition 86.7% of all and 90.0% of control, top passed | `signoff-2` |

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
| Scan enable timing | `make sta-scan-enable` on the final netlists of `toptest_f` (top) and `ptest3` (partition), with the finish stage's parasitics | setup +4.375 ns from the port and +7.875 ns from the alignment register; hold +0.076 ns (slow) and +0.005 ns (fast) from the port, +6.846 ns to the phases; 16,360 scan flops reached |

The scan enable session is not in `make check`, because CI builds no top
netlist. It judges hold from the alignment register to the phase clocks a
test clock cycle before the launch, which the capture bench asserts, and
takes that as the single-cycle slack plus the period, because OpenSTA did
not finish the same relation as a multicycle exception in 15 minutes.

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

`make signoff` rebuilds everything from a clean checkout. In `signoff-1`
(commit `37a5cbc`) it took 123 minutes at 8 threads: the partition 23
minutes to its views, the top about 12 minutes to GDS, the partition's
sign-off runs 21 minutes and the top's 78 minutes, most of it DRC;
`signoff-2` took 175 minutes while two other runs shared the machine. The
simulations and the four sign-off runs go side by side (`make -j3`), each
sign-off run on `SIGNOFF_JOBS` cores, and record their figures in
`runs/signoff.csv`.

Results go to `build/`, which should be a link to a scratch folder.

## Open items

Each sign-off miss has a row in `signoff/pending`, with its figure and cause.
In short:

- Partition timing. Setup misses by 0.379 ns on the read paths from bank 0
  to the crossbar registers, which lie far from its data pins (five
  repeaters, 1.32 ns of wire). The SRAM clocks now come with the crossbar
  registers (the tree builder's delay chains had zigzagged between two bank
  channels), which alone gave -0.077 ns with the older placement
  (`region-route-9`); the port buffers, put in before global placement,
  moved that placement, and put in after it they gave -0.291 ns
  (`region-route-10`, not in the flow). The crossbar registers of each bank
  need placing near its data pins. Hold misses by 0.130 ns at the SRAM address pins at
  the fast corner and removal by 0.033 ns on `rst_n` in the test modes. These
  figures predate the ECO stage, which now repairs both levels after
  detailed routing (`make eco`, `make top_eco`). On the routed partition of
  `region-route-10` it met setup, hold, slew and capacitance at sign-off
  (`region-eco-3`: +0.049 ns of setup, +0.057 ns of hold), in 32 minutes at
  4 threads. `make signoff` has not run with it yet.
- Top timing. One setup endpoint misses by 0.102 ns in `src_router`, where
  detailed routing loaded a `sg13g2_buf_1` with 174 fF.
- Electrical limits. Slew and capacitance miss on 19 and 14 partition pins
  (worst at the SRAM data pins, whose limits are tight) and on 6 top
  capacitance pins; the partition's gated crossbar clocks reach 280.7 ps of
  clock slew at the typical corner against 150 ps.
- Top IR drop in the gather workload. VSS drops 1.44% and VDD 1.37% against
  the 0.8% level share, at the partitions' centres, which draw their current
  through their own 4 um TopMetal1 straps from the top's TopMetal2 straps,
  fed by the taps at the north and south edges only. The southern VSS strap
  did not reach the partitions at all before `top-route-6` (3.34%).
- Levels. The top's levels check needs a partition run that ends SIGNOFF
  PASS.
- Own checks. The partition's utilization is 53.27% against 53%, the top's
  tree puts partition 0's registers 0.234 ns ahead of the top's against
  0.169 ns, and flat timing shows the partition's own setup and hold misses.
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
  - 16 and 19, a grant to the oldest window entry's second word in bank 3
    and a request of an older entry. Both act only when an operand waits
    until the end of the window, which no run in the supported range does;
    above it a lost operand is accepted as a black, counted pixel, so a
    case would need a known read schedule.

  At the top, survivors 4, 13, 27, 29, 101, 103, 105 and 107 (phase unit,
  SRAM BIST read path, urgent write arbitration, bank queue buffer bits,
  the phase 3 enable of the test clocking, the register port's held data)
  were not analysed in the time.
- Sign-off runs' rows. The top's runs of `signoff-2` ended FAIL on rows that
  were written before their results; they were not run again with the
  committed rows.
