# Nyons-MVI

Nyons-MVI is the multiview subpixel interleaver of an autostereoscopic display
processor. It stores one source row of every rendered view and, for each
subpixel of a 4096 x 2160 lenticular panel at 50 Hz, blends the two views that
the lens places over it. The panel is driven as four regions of 1,024 columns.
One region partition (`mvi_region`, four 512 x 64 SRAM banks) is hardened and
placed four times under the top (`mvi_top`), in IHP SG13G2 with a 118.21 MHz
core clock.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

## Status

Not signed off. See *Open items* below.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Partition throughput | 1 pixel per cycle | pending | |
| Block throughput | 4 pixels per cycle | pending | |
| Pixel latency | 11 + window depth | pending | |

## Tools

The flow uses the tools installed on the machine: Yosys (with `read_slang`),
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and the IHP SG13G2
kit in `$PDK_ROOT`. Sign-off is the machine's `signoff` command, which the
project needs and configures in `signoff/`.

## Tests

    make check

This is what CI runs (`.ci/run`).

## Open items

Listed in `signoff/pending`.
