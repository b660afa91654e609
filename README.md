# Nyons-MVI

Nyons-MVI is the multiview subpixel interleaver of an autostereoscopic display
processor. It stores one source row of every rendered view and, for each
subpixel of a 4096 x 2160 lenticular panel at 50 Hz, blends the two views that
the lens places over it. The panel is driven as four regions of 1,024 columns.
One region partition (`mvi_region`, four 512 x 64 SRAM banks) is hardened and
placed four times under the top (`mvi_top`), in IHP SG13G2 with a 118.21 MHz
core clock.

![Placed region partition](runs/mvi_region_place.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`.

## Status

Not signed off. The RTL of both levels passes both testbenches, coverage and
the mutant bars. The partition is placed on its floorplan and its clock tree
and global route run, but detailed routing has not converged yet, so there is
no routed database or GDS and the sign-off checks after placement have not
run. The top is floorplanned and placed against an interim abstract of the
placed partition. Open items are listed below and in `signoff/pending`.

## Targets and results

Figures are from the runs named (see `runs/runs.rst`), or from CI at the
commit that carries this README.

| Target | Limit | Result | Source |
|---|---|---|---|
| Partition throughput | 1 pixel per cycle | 1.0 | partition bench, `test=workload` |
| Block throughput | 4 pixels per cycle (472.8 Mpixel/s) | 4.0 | top bench, `test=workload` |
| Pixel latency | 11 + window depth (window 4 to 12) | 15 at depth 4 | partition bench |
| Misses in the supported range | none | none, every view count 8 to 64, worst write order | partition bench, `test=sweep`, `test=worst` |
| Partition size | about 16,000 cells | 21,088 after synthesis (19,098 without buffers) | `region-place-2` |
| Top size | about 10,000 cells | 7,153 after synthesis | flow synthesis, `top-route-2` |
| Partition utilization | 53% | 51.5% placed, before the clock tree | `region-place-2` |
| Partition setup, slow corner, 5% OCV | 0 ns | +0.818 ns placed (estimated parasitics) | `region-place-2` |
| Top setup and hold, every mode, slow and fast, 5% OCV | 0 ns | setup +0.018 ns, hold +0.020 ns at global route, against interim views of the packed partition | `top-route-2` |
| Hold, slow and fast | 0 ns | +0.02 ns at global route (flow SDC) | `region-route-1` |
| Hold buffer area | under 10% of cell area | 1.5% after the clock tree | `region-route-1` |
| Keep-out, channels, top outline | free below TopMetal1, 40 um, 2:1 | clear, 39.84 um, 5,036 x 2,517 um with the packed partition | `check-top-layout` |
| Staggered scan, one aligned capture edge | exactly one per partition | one, all four at 76,605.1 ns; 8 chains intact | `make sim-scan` (placed netlists) |
| Memory BIST on the netlist | pass, and one fail bit for a stuck bit | pass; `BIST_FAIL` 0x0200 for the fault | `make sim-bist` (placed netlists) |
| No unknown control output after reset | none | none in 1,044 cycles | `make sim-x` (placed netlists) |
| Coverage | 90% of lines and branches | passed at both levels | CI |
| Mutants | 26 of 30 and 14 of 20 | partition 26 of 30, top 27 of 30 and 19 of 20 | CI |
| Static IR drop | 24 mV per rail at 1.25x | not yet run | |
| Routing, DRC, LVS, sign-off timing | clean | not yet run | |

## Tools

The flow uses the tools installed on the machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and
the IHP SG13G2 kit in `$PDK_ROOT`. Sign-off is the machine's `signoff`
command, which the project needs and configures in `signoff/`.

## Tests

    make check

This runs the sign-off function checks (lock, design, bench, mutants) of both
levels, regenerates the bench vectors and compares them with the committed
ones, builds the partition through placement and checks its constraints,
layout, floorplan and scan targets, and runs the early constraint checks of
both levels. CI (`.ci/run`) runs the same command.

## Build

    make place report picture      # partition through detailed placement
    make synth                     # both levels
    make top_place                 # top against an interim partition abstract
    make signoff                   # every level to GDS, then sign-off and own simulations

`make signoff` stops today at the partition's detailed routing, which has not
converged yet.

Results go to `build/`, which should be a link to a scratch folder.

## Open items

- Detailed routing of the partition has not converged (`region-route-1`:
  2,118 markers when stopped, mostly Metal4 shorts to the macros' supply pins
  and TopMetal1 spacing). The second attempt overflowed in global routing
  (`region-route-2`).
- No GDS, abstracts or final netlists yet, so the sign-off checks after
  placement (timing with extracted parasitics, electrical, layout, IR, DRC,
  LVS, gate-level simulation, equivalence) have not run at either level.
- The top runs through its clock tree and global route against interim
  views of the placed and clock-tree partition with pair packing, and meets
  setup and hold there in every mode at both corners (`top-route-2`).
  Detailed routing waits for the routed partition's views.
- The own checks (`make sim-scan sim-bist sim-x`) ran on the placed netlists,
  not on final ones. Flat timing across the levels and the IR figures of both
  workloads have no script yet.
