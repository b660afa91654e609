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

Not signed off. The RTL of both levels passes both testbenches, and the
partition is placed on its floorplan. Clock tree, routing, GDS and the top's
physical design are not done yet, so most sign-off checks have not run. Open
items are listed in `signoff/pending` and below.

## Targets and results

Figures from commit `fe05d76` unless a run is named (runs are in `runs/`).

| Target | Limit | Result | Source |
|---|---|---|---|
| Partition throughput | 1 pixel per cycle | 1.0 | partition bench, `test=workload` |
| Block throughput | 4 pixels per cycle (472.8 Mpixel/s) | 4.0 | top bench, `test=workload` |
| Pixel latency | 11 + window depth (window 4 to 12) | 15 at depth 4 | partition bench |
| Partition size | about 16,000 cells | 21,088 cells after synthesis (19,098 without buffers) | `region-place-2` |
| Top size | about 10,000 cells | 7,804 cells after synthesis | flow synthesis |
| Partition utilization | 53% | 51.5% placed, before clock tree | `region-place-2` |
| Partition setup, slow corner, 5% OCV | 0 ns | +0.818 ns placed, estimated parasitics | `region-place-2` |
| Hold, slow and fast | 0 ns | not yet run (no clock tree) | |
| Hold buffer area | under 10% of cell area | not yet run | |
| Static IR drop | 24 mV per rail at 1.25x | not yet run | |
| Mutants (sign-off) | 26 of 30 and 14 of 20 | partition 24 of 30, top 23 of 30 | CI |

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

Results go to `build/`, which should be a link to a scratch folder.

## Open items

- Mutant survivors at both levels (`signoff/pending`).
- Clock tree, routing, GDS, abstracts and sign-off of the partition.
- Floorplan, power grid, placement and routing of the top.
- The project's own checks that need final netlists: scan shift simulation
  through every chain, memory BIST on the netlist, four-state simulation, flat
  timing and the IR figures of both workloads.
