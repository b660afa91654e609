# Nyons-MVI

Nyons-MVI is the multiview subpixel interleaver of an autostereoscopic display
processor. For each subpixel of a 4096 x 2160 lenticular panel at 50 Hz it
blends the two views that the lens places over it, from one stored source row
of every view. One region partition (`mvi_region`, four 512 x 64 SRAM banks)
is placed four times under the top (`mvi_top`), in IHP SG13G2 at 118.21 MHz.

![Routed top with its partitions and the monitor keep-out](runs/mvi_top_overview.png)

The routed top of release 1.2 (`signoff-6`) with its partitions, SRAM banks,
the top's cells, the keep-out of the process and temperature monitor (no
cell there) and the top straps as centre lines, drawn by `make
readme-picture`. The specification, interface, design review, release 1.2
plan and integration notes are in `doc/`.

## Status

Release 2.0, the 141.85 MHz grade, is not signed off. Its RTL is frozen at
`9cceeab`, with four faults of the top mended after the freeze, each after
a directed case that failed on the frozen RTL (`make rtl-cases`, record
`runs/rtl-cases.rst`): a core reset during a register access, a register
port reset during a write, frames of one source row, and the source port's
one-cycle stop at a swap. A monitor in the same cases then saw a core reset
change the enable of `reg_rdata` between register clock edges, and the
register port now loads `reg_rdata` in every cycle of an access
(`10a815a`). `make` builds it by default. The partition gave SIGNOFF PASS
in all four sign-off runs of `grade-pass-4` (a clean clone, `make signoff`
on the flow and RTL of `5084777`), and its inputs have not changed since.
The top was laid out again in `grade-pass-9` (a clean clone of `dd63133`
over that partition; record `runs/grade-pass.rst`) and passed every check
of sign-off but its mutant score, which stands open on its pending row;
three of the project's own checks fail on it. The rows below are the open
items.

Release 1.2 (`e08a558`, tag `v1.2`, 118.21 MHz) is signed off: run
`signoff-6` gave SIGNOFF PASS at the partition and at the ECO'd top for
both workloads in every mode. Release 1.1 (`v1.1` at `f698211`) and 1.0
(`v1.0` at `dfa5123`) have active-high syncs only. The [release
notes](doc/release_notes.rst) give each release's runs.

Open, one item for each row of `tb/pending`:

- Top mutants 83.3% of all (25 of 30, one more proved equivalent) against
  85%, with the RTL of `10a815a` and the locked bench's core resets during
  register accesses, which now catch survivor 11: survivor 0 in the write
  queue is caught by `make equivalence`, but the locked bench does not
  reach it. Survivors 4, 14 and 29 of all and 108 of control have proofs
  that pass in `make mutant-proofs`, and 27 is open.
- Partition survivor 28 in the write queue is neither caught nor proved.
  The partition's mutant check passes at 90.0%.
- Flat timing of both levels (own check): function mode at the slow corner
  misses setup by -0.262 ns at `u_src_router.head_entry[30]_reg/D`, the
  source port's input path, and the `src_ready` port misses hold by 0.040
  to 0.240 ns over the modes and corners (`grade-pass-9`). The top's own
  sign-off, on the partitions' views, passes both.
- Partition clock balance at the top (own check): `u_region0`'s registers
  at 4.003 ns against the top's core_clk registers at 4.242 ns, more than
  the window of 0.141 ns apart (`grade-pass-9`).
- Scan enable timing in shift (own check): at the slow corner the path from
  the alignment register to `u_region3`'s scan enable misses setup by
  -1.321 ns, through a chain of 18 `sg13g2_buf_1` placement buffers
  (`grade-pass-9`); the other partitions and the fast corner pass.

## Targets and results

The table gives release 1.2. Figures are from `signoff-6` (commit `e08a558`). The partition's are those
of `signoff-5`, and the top's differ from the released top's by at most 1 ps
of slack. The bench figures (throughput, latency, misses, layouts) are from
CI at the commit that carries this README. Sign-off times setup and hold
with extracted parasitics, 5% OCV and 0.25 ns of setup uncertainty.

| Target | Limit | Result |
|---|---|---|
| Throughput, partition and block | 1 and 4 pixels per cycle | 1.0 and 4.0 (bench `test=workload`) |
| Pixel latency | 11 + window depth | 15 at depth 4 |
| Misses in the supported range | none | none, 8 to 64 views, worst write order |
| Layouts up to 2,048 pixels per row | accepted | accepted |
| Cells after synthesis | about 16,000 and 10,000 | partition 25,672, top 7,213 |
| Die area, partition | 2,088,000 to 2,163,000 um2 | 2,155,462 um2 (1,200.48 x 1,795.50 um) |
| Die area, top | 12,726,000 to 13,246,000 um2 | 13,127,072 um2 (5,122.08 x 2,562.84 um) |
| Partition utilization | 53% | 52.51% |
| Setup, every mode and corner | 0 ns | partition +0.149 ns, top +0.073 ns |
| Hold and removal | 0 ns | partition +0.049 ns, top +0.062 ns |
| Flat timing across the levels | 0 ns | setup +0.017 ns, hold +0.051 ns |
| Slew, capacitance, fanout, port buffers | kit's limits, every port | met at both levels |
| Clock slew, typical corner | 150 ps | partition 138.8 ps, top 128.5 ps |
| Partition clock balance at the top | 0.169 ns | 4.524 to 4.714 ns against 4.687 ns |
| Hold buffer area | under 10% | partition 1.82%, top 5.18% |
| Keep-out, channels | clear below TopMetal1, 40 um | clear, 39.84 um |
| Static IR drop, level share | partition 0.4%, top 1.2% | 0.113% and 0.823% (gather) |
| Static IR drop, both levels | 24 mV per rail at 1.25x | 14.04 mV (VSS, gather) |
| Power, gather and shift | reported | partition 61.5 and 18.3 mW, top 263.2 and 83.6 mW |
| DRC, LVS, gate-level simulation, equivalence | clean, pass | met at both levels |
| Scan, BIST, unknowns on the final netlists | pass | one aligned capture edge per partition (12,948 flops), `BIST_FAIL` 0x0200 for the fault, no unknown output in 1,044 cycles |
| Coverage, lines and branches | 90% | partition 100% and 100%, top 99.6% and 99.4% |
| Mutants, all and control | sign-off's bars | partition 93.3% and 95.0%, top 86.7% and 90.0% |
| ECO: released cells moved, cells added, nets rerouted | 0, at most 120, at most 500 | 0, 112 (69 removed), 429 |

## Tools

Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus
Verilog, KLayout, Python 3.11 and the IHP SG13G2 kit in `$PDK_ROOT`.
Sign-off is the machine's `signoff` command, which the project needs and
configures in `signoff/`. The same databases are judged at both clocks:

    signoff run signoff/mvi_region_142.toml   # partition, 141.85 MHz
    signoff run signoff/mvi_top_142.toml      # top, 141.85 MHz
    signoff run signoff/mvi_region.toml       # partition, 118.21 MHz
    signoff run signoff/mvi_top.toml          # top, 118.21 MHz

Only its SIGNOFF PASS signs a level off. Open items stand in `tb/pending`.
`make own-checks` runs the project's checks of what `signoff` does not
measure (`runs/own-checks.rst`).

## Tests

    make check

CI (`.ci/run`) checks that `yosys`, `openroad`, `verilator`, `iverilog` and
`signoff` are installed and calls this command, with an empty home folder.
It checks the bench vectors against their generators and the bench files
against their lock (`tests/bench.lock`), runs the sign-off function checks
of all four configurations (lock, design and bench, with coverage and
mutants at 141.85 MHz), sweeps the polarity segment over core periods of
6.5 to 10 ns and three register clock phases and sees it fail on release
1.1's sync logic and four faults, runs every top bench run at four core
periods and three register clock phases, runs the directed cases of the
top's RTL (`make rtl-cases`), runs the test clocking benches,
builds the partition through placement with its layout checks, and runs
the early constraint checks of both levels at both clocks. In a clean
clone of `dcde84e`, through `.ci/run` with an empty home folder, its 16
steps passed in 21 minutes.

## Build

    make signoff                   # both levels to GDS, sign-off at both clocks, own checks, hand-off
    make route views               # partition to GDS and its views
    make top_route top_handoff     # top to GDS and its hand-off views

Results go to `build/mvi_region_142` and `build/mvi_top_142`; `build/`
should be a link to a scratch folder. Release 1.2 is built from its own
commit: `git checkout v1.2` (`e08a558`) in a clean clone, then `make
signoff`, which took 185 minutes at 8 threads in `signoff-6`.

## The 141.85 MHz grade

A faster grade for 4096 x 2160 panels at 60 Hz runs the core at 141.85 MHz
(7.0496 ns) with the function of 1.2 and the same outline, pins and macros.
Its configurations are `mvi_region_142` and `mvi_top_142`, whose locked
limits differ from 1.2's only in the core period, and `make` builds it by
default. Its plan is in `doc/grade_plan.rst`, its review in the design
review, and the gap of the released RTL at 7.0496 ns in
`runs/grade-place.rst` (run `grade-place-1`): after the clock tree the
partition was at -0.724 ns with 295 failing endpoints (256 of them the SRAM
read into the crossbar) and the top at -0.334 ns with 131 (the source input
and register file counters).

With the grade's RTL and flow (placement and tree stage figures from run
`grade-int-1` at `91c6a9b`; the partition's sign-off figures from
`grade-pass-4` at `5084777`, a clean clone through `make signoff`; the
top's from `grade-pass-9` at `dd63133`; sign-off figures at 141.85 MHz):

| Figure | Partition | Top |
|---|---|---|
| Placed WNS (within 5%: -0.35 ns) | -0.291 ns | +0.058 ns |
| Clock tree stage WNS | +0.064 ns | +0.029 ns |
| Sign-off setup | +0.066 ns (+1.476 ns at 118.21 MHz) | +0.073 ns (+1.313 ns at 118.21 MHz) |
| Sign-off hold | +0.060 ns | +0.052 ns |
| Cell area, utilization | 507,219 um2, 52.93% | 257,523 um2 of cells |
| Hold buffers | 2.58% | 7.34% |
| Die | 1,200.48 x 1,795.50 um (as 1.2) | 5,122.08 x 2,562.84 um (as 1.2) |
| Gather and shift power | 73.9 and 18.4 mW | 315.6 and 84.3 mW |
| Partition clock balance at the top (own check) | | fails: `u_region0` at 4.003 ns against 4.242 ns (window 0.141 ns) |
| Scan enable in shift (own check) | | fails: -1.321 ns slow (to `u_region3`), +5.811 ns fast |
| Verdicts | SIGNOFF PASS in all four runs | SIGNOFF OPEN in all four runs (`mvi_top_142`, `mvi_top_142-shift`, `mvi_top`, `mvi_top-shift`): 29 checks passed, DRC, LVS, crossings and levels among them, mutants open on its row |

## Releases

Release 1.2 (`v1.2`, `e08a558`, `signoff-6`) adds the sync polarity as an
ECO on the routed top of 1.1. The [release notes](doc/release_notes.rst)
give what changed in each release, its runs and verdicts, the verification
additions and the mutant survivors.
