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

Not signed off. Both levels are routed to GDS, and `signoff run` has been
run on both in all three modes (`func`, `shift`, `capture`), for the
partition with both power workloads. DRC, LVS, gate-level simulation and
equivalence pass at the partition, and DRC, LVS and gate-level simulation
at the top. Setup, hold, electrical limits, clock slew, the top's IR drop and the
equivalence of the top's lockup latches miss. Every miss is listed in
`signoff/pending` with its figure, and the records in `runs/` give the
causes. With those rows the partition's run ends SIGNOFF OPEN.

RTL freeze: the RTL is frozen at commit `c09c673`, and `rtl/` has not changed
since. Later RTL changes need a reason from a report, a review or a failing
test. The die outlines of both levels are recorded in the specification
(Floorplan and sizes).

## Targets and results

Figures are from the runs named (see `runs/runs.rst`): the partition
`region-route-7` at commit `306b738` and the top `top-route-3` at commit
`6315bf2`, each with its `signoff run` of that database, or from CI at the
commit that carries this README. Sign-off times setup and hold with extracted
parasitics, 5% OCV and 0.25 ns of setup uncertainty.

| Target | Limit | Result | Source |
|---|---|---|---|
| Partition throughput | 1 pixel per cycle | 1.0 | partition bench, `test=workload` |
| Block throughput | 4 pixels per cycle (472.8 Mpixel/s) | 4.0 | top bench, `test=workload` |
| Pixel latency | 11 + window depth (window 4 to 12) | 15 at depth 4 | partition bench |
| Misses in the supported range | none | none, every view count 8 to 64, worst write order | partition bench, `test=sweep`, `test=worst` |
| Layouts up to 2,048 pixels per row | accepted | accepted, with odd first columns and widths | partition bench, `test=packing` |
| Partition size | about 16,000 cells | 25,672 after synthesis, 29,862 placed | `region-route-7` |
| Top size | about 10,000 cells | 7,153 after synthesis | `top-route-3` |
| Partition utilization | 53% | 53.4% | `region-route-7`, `check_final.tcl` (miss) |
| Partition setup, func, slow | 0 ns | -0.380 ns, 34 endpoints | `region-route-7` (miss) |
| Partition hold, every mode and corner | 0 ns | -0.065 ns (func, fast), removal -0.063 ns (test modes) | `region-route-7` (miss) |
| Top setup, func, slow | 0 ns | -0.463 ns, 108 endpoints in `src_router` | `top-route-3` (miss) |
| Top hold, every mode and corner | 0 ns | -0.047 ns, one endpoint | `top-route-3` (miss) |
| Flat timing across the levels | 0 ns | setup -0.720 ns on a scan path in func, hold -0.059 ns | `make own-checks` (miss) |
| Slew, capacitance, fanout | within the kit's limits | partition 15 and 14 pins over, top 11 and 11 pins over and one clock root with fanout 16 | both runs (miss) |
| Clock slew at the typical corner | 150 ps | partition 175 ps on 4 pins, top within | both runs |
| Hold buffer area | under 10% of cell area | partition 2.79%, top 2.19% | `check_final.tcl` |
| Keep-out, channels, top outline | free below TopMetal1, 40 um, 2:1 | clear, 39.84 um, 5,097.12 x 2,547.72 um | `check_final.tcl` |
| Static IR drop, level share | 0.8% per level at the workload's power | partition 0.15% (gather) and 0.04% (shift); top VSS 3.48%, VDD 1.47% (gather) | both runs (top miss) |
| Static IR drop, both levels | 24 mV per rail at 1.25x | gather workload VDD 1.25 x (1.07 + 17.6) = 23.3 mV, VSS 1.25 x (1.76 + 41.8) = 54.5 mV, from the two runs' figures; the shift workload and `check_ir.py` wait for the top's reports | both runs (VSS miss) |
| DRC, LVS | clean | clean at both levels (the top's DRC took 83 minutes) | both runs |
| Gate-level simulation, equivalence | pass | pass, except the top's 8 lockup latches in equivalence | both runs |
| Staggered scan, one aligned capture edge | exactly one per partition | one at all four, 8 chains of 2,044 to 2,048 flops intact, 13,143 flops captured | `make sim-scan` on the final netlists |
| Memory BIST on the netlist | pass, and one fail bit for a stuck bit | pass; `BIST_FAIL` 0x0200 for the fault | `make sim-bist` on the final netlists |
| No unknown control output after reset | none | none in 1,044 cycles | `make sim-x` on the final netlists |
| Coverage | 90% of lines and branches | partition 98.5% and 97.8%, top passed | sign-off runs |
| Mutants | sign-off's bars | partition 86.7% of all and 90.0% of control, top passed | sign-off runs |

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
| Test clocking | `make sim-clocking` | one capture edge per `scan_en` low period, the `scan_phase0` marker |
| Final databases | `make own-checks` (`scripts/check_final.tcl`) | utilization, channels, keep-out, pin sides, hold-buffer area, taps, partition clock balance |
| Flat timing | `make own-checks` (`scripts/flat_timing.tcl`) | both netlists and both levels' parasitics, every mode at the slow and fast corners |
| IR of both levels | `make own-checks` (`scripts/check_ir.py`) | partition and top drops added per rail at 1.25 times each workload's power, within 24 mV |

Each was seen to fail once on a bad input (`runs/own-checks.rst`).

## Tests

    make check

This runs the sign-off function checks (lock, design, bench, coverage,
mutants) of both levels, compares the bench vectors with their generators,
runs the test clocking benches, builds the partition through placement and
checks its constraints, layout, floorplan and scan targets, and runs the
early constraint checks of both levels. CI (`.ci/run`) runs the same command.

## Build

    make signoff                   # both levels to GDS, sign-off of every configuration, own checks
    make route views               # partition to GDS, LEF and Liberty per corner
    make top_route top_handoff     # top to GDS and its hand-off views (with the partition's views as make variables)
    make place report picture      # partition through detailed placement

`make signoff` rebuilds everything from a clean checkout in about two hours
at 8 threads: the partition took 23 minutes to its views (`region-route-7`)
and the top about 20 minutes to GDS (`top-route-3`). A sign-off run takes 13
minutes for the partition and longer for the top, whose DRC dominates.

Results go to `build/`, which should be a link to a scratch folder.

## Open items

Each sign-off miss has a row in `signoff/pending`, with its figure and cause.
In short:

- Timing. Both levels miss setup after detailed routing (partition
  -0.380 ns, top -0.463 ns) and hold by up to 0.065 ns. The step from the
  router's estimate to extracted parasitics cost up to 0.5 ns on the worst
  paths, and the margins at global route won back 0.2 ns of it at the
  partition. The ECO stage that repairs the routed database (`make eco`)
  works up to its detailed route, which stops on DRT-1010 (`region-route-5`).
- Electrical limits. Slew and capacitance miss on 15 and 14 partition pins
  and 11 and 11 top pins, the partition's 50 ports have no port buffers, and
  the `reg_clk` root at the top drives 16 sinks against a fanout limit of 8.
- Clock slew. Four partition register clock pins reach 175 ps at the typical
  corner against 150 ps.
- Top IR drop. VSS drops 3.48% on the rail at the edge of the cut rows above
  the partitions, which the top's grid reaches with few via stacks (the fault
  that `region-route-4` fixed in the partition), and VDD 1.47% at the
  partitions' centres, which draw their current through their own 4 um
  TopMetal1 straps.
- Top equivalence. The eight top lockup latches take the last register of
  the top's scan segment in the layout and `scan_in` in the RTL.
- Own checks. The partition's utilization is 53.4% against 53%, the top's
  tree puts partition 0 and 1 registers 0.25 ns ahead of the top's against
  0.169 ns, and flat timing misses a scan path across the partitions in the
  functional mode by 0.720 ns.
- The locked limits give every port 10 ns of output budget in the shift and
  capture modes. For `scan_phase0`, which is registered on the 10 ns test
  clock and sampled by the tester at the next edge, the specification gives
  5 ns (Clocks and modes), so the sign-off's SDC check lists it as pending.
- Verification gaps. No bench run reaches the late drop in a partition's
  write queue (the top drops late pairs in `src_router` first), the
  capture bench does not run the shortest allowed `scan_en` high period of
  16 test clock cycles, and the timing of `scan_en` against `clk_test` is
  checked only in the flow's SDC, since every sign-off mode holds `scan_en`
  constant. The mutant survivors are listed in the sign-off reports.
