The grade's full passes (grade-int-1, grade-pass-1 to grade-pass-9)
=====================================================================

The RTL of the 141.85 MHz grade (the write queue's head copies, the phase
unit's carry-select wrap, the source port registers and the counters) and
the grade's flow were taken together through placement and the clock tree
(``grade-int-1``), then through the whole flow to GDS and the sign-off runs
at both clocks (``grade-pass-1`` and ``grade-pass-2``). Every run was made
at 8 threads or fewer in a clean clone. Figures are at the slow corner
unless a fast corner is named.

Placement and clock tree (grade-int-1)
--------------------------------------

Commit ``91c6a9b``, ``make THREADS=4 place report
build/mvi_region_142/reports/cts_units.txt``, then ``make THREADS=4
top_place build/mvi_top_142/reports/cts_units.txt`` on interim views of
the partition's tree database.

The first placement of the partition (``4f2f310`` flow without a setup
repair at placement) was at -0.715 ns. Its worst path ran from
``u_write_queue.bank_read[2]`` through the arbiter's take to the new head
copy ``head_mask[4]``, 28 cells with ``sg13g2_nor3_1`` and
``sg13g2_nor2_1`` cells of 0.75 to 0.81 ns driving 48 to 57 fF. Placement
repaired only slew and capacitance, so those drivers stayed at ``_1``. A
setup repair at detailed placement (``flow/detail_place.tcl``) sized them
and left only the SRAM read into ``u_crossbar``, which the macro clock lead
of the tree stage covers.

.. table:: grade-int-1

   ==========================  ============================  ===========================
   Figure                      Partition                     Top
   ==========================  ============================  ===========================
   placed WNS, TNS             -0.291 ns, -72.0 ns (256      +0.058 ns, 0
                               ``bank_word`` endpoints)
   placed hold                 +0.203 ns                     +0.234 ns
   tree stage WNS              +0.064 ns, 0 endpoints        +0.029 ns, 0 endpoints
   placed cell area            442,734 um2                   197,525 um2
   tree stage cell area        489,812 um2 (hold 0.86%)      228,587 um2 (hold 1.58%)
   ==========================  ============================  ===========================

Both levels were within 5% of the period at placement (-0.35 ns), so the
pass went on to routing.

Full pass, wider outline (grade-pass-1)
---------------------------------------

Commit ``4f2f310``, ``make signoff THREADS=8``, stopped once the
partition's views were written, and the remaining steps run by hand so
that the partition's sign-off runs went beside the top's build. The
partition's floorplan then still sized the core from the synthesized
area, which for the grade's RTL gave a die of 1201.92 x 1795.50 um, 1.44 um
wider than release 1.2's, and the top followed it (5127.84 um). The
outline was fixed to release 1.2's in ``9cceeab`` and the pass was made
again as ``grade-pass-2``. The figures of this pass stand for the wider
outline only.

The partition routed with no router or antenna violation after 48 minutes
at 8 threads. At global route it had 494,036 um2 of cells after the
downsizing pass, which recovered 2,725 um2, and 5,514 um2 (1.12%) of hold
cells. Its worst setup path at global route was the write data into
``u_bank0.u_macro/A_DIN[50]`` (-0.40 ns on the router's estimate), which
the ECO rounds repaired.

.. table:: grade-pass-1, sign-off

   ===========================  =========================================================
   Run                          Verdict
   ===========================  =========================================================
   ``mvi_region_142``           SIGNOFF PASS (28 passed, lock not applicable in the clone)
   ``mvi_region_142-shift``     SIGNOFF PASS (28 passed, the same)
   ``mvi_region``               SIGNOFF PASS (29 passed)
   ``mvi_top_142``              slack failed, see below
   ``mvi_top_142-shift``        slack failed, the same path
   ===========================  =========================================================

``mvi_region_142``: setup +0.082 ns, hold +0.069 ns, cell area 497,091 um2,
power 73.2 mW with the gather workload, 25,646 cells after synthesis,
latency 15 cycles at window depth 4.

The top's only timing miss is the scan chain link between partitions in
function mode:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.33446 ns (at least 0), u_region2/scan_out[4]
        to u_region3/scan_in[4]; 11 of 4684 endpoints miss, by 1.446 ns in all
     6.9054 v u_region2/clk (mvi_region)          falling edge, 3.38 ns after it
     9.5485 ^ u_region2/scan_out[4] (mvi_region)  2.643 ns through the lockup latch
     9.8647 ^ u_region3/scan_in[4] (mvi_region)   one sg13g2_buf_16 across the channel
     9.8394 ^ u_region3/clk (mvi_region)          rising edge, 2.79 ns after it

The link launches on the falling edge from the chain's lockup latch, so it
has half a period, 3.52 ns. Partition 2's clock pin sees the falling edge
0.59 ns later than partition 3's sees the rising one (3.38 against
2.79 ns), and that difference is the miss. In release 1.2 the half period
was 0.70 ns longer.

The scan, BIST and four-state simulations passed on the final netlists of
both levels: every chain shifted intact through the top and the four
partitions with one aligned capture edge per partition, the stuck bit of
``u_region2.u_bank1.u_macro`` set ``BIST_FAIL`` bit 9 alone, and no
control output was unknown in 1,130 core cycles after reset.

The own checks (``make own-checks``) on this pass:

.. table:: grade-pass-1, own checks

   ===================================  ==================================================
   Check                                Result
   ===================================  ==================================================
   hold buffers                         partition 1.78%, top 8.44% (under 10%)
   partition utilization                52.39%
   keep-out and channels                clear, 39.84 um
   top power sources                    differ from the configuration (the wider outline)
   partition clock balance at the top   missed: partitions 4.286 to 4.524 ns, top 4.858 ns
   flat timing                          func/slow -0.556 ns on the scan link, others pass
   ``scan_en`` port hold                +0.654 ns slow, +0.245 ns fast
   scan enable tree in shift            missed: -0.628 to -3.484 ns at the partitions' SCE
   IR drop of both levels, 1.25 x       gather 17.26 mV (VSS), shift 4.27 mV, against 24
   ===================================  ==================================================

The scan enable tree is the cost of the test controls' multicycle in the
flow SDCs: with setup 4 the repair no longer sizes the tree from the
alignment register to every ``SCE`` pin for the shift phase, and the own
check, which the sign-off modes cannot replace because they hold
``scan_en`` by case analysis, shows it 3.484 ns short in partition 3.
The top's registers sit 0.33 to 0.57 ns after the partitions' because the
flow pads the partition pins to the latest partition's arrival but does
not pull the top's register tree back to them.

The routed macro clock lead was read with OpenSTA on the partition's final
netlist and the finish stage's parasitics at the slow corner: the macro
clock pins at 1.20 ns, the earliest ``bank_word`` register at 1.86 ns, and
the SRAM read path at +0.47 ns.

Full pass at release 1.2's outlines (grade-pass-2)
--------------------------------------------------

Commit ``9cceeab``, ``make route views`` at 6 threads in a clean clone
(76 minutes, beside ``grade-pass-1``'s sign-off runs), then the top's build
and the sign-off runs of all four configurations by hand, the top's four
runs side by side. The partition is 1,200.48 x 1,795.50 um and the top
5,122.08 x 2,562.84 um, as in release 1.2. The top's power sources match
its configuration again.

.. table:: grade-pass-2, sign-off

   ===========================  ==============================================================
   Run                          Verdict
   ===========================  ==============================================================
   ``mvi_region_142``           SIGNOFF FAIL on clocks only (28 passed)
   ``mvi_region_142-shift``     SIGNOFF FAIL on clocks only (28 passed)
   ``mvi_region``               SIGNOFF FAIL on clocks only (28 passed)
   ``mvi_region-shift``         SIGNOFF FAIL on clocks only (28 passed)
   ``mvi_top_142``              SIGNOFF FAIL: slack (scan links), levels; mutants open
   ``mvi_top_142-shift``        the same checks (end not read)
   ``mvi_top``                  SIGNOFF FAIL: levels; mutants open (28 passed)
   ``mvi_top-shift``            SIGNOFF FAIL: levels; mutants open (28 passed)
   ===========================  ==============================================================

The partition passes setup (+0.102 ns) and hold (+0.045 ns) in every mode
and corner at 7.0496 ns, DRC, LVS, IR, coverage, mutants and gate-level
simulation, with 502,132 um2 of cells (52.69%) and 73.7 mW at the gather
workload. Its one miss is the clock slew at the typical corner:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 227.05 ps (at most 150), u_bist.macro_bist_en_reg/CLK; 2 of 3662 pins over
   clknet_6_40_0_clk_regs  driver clkbuf_6_40_0_clk_regs/X (sg13g2_buf_16), 7 loads, 0.269 pF of wire
     6 leaf buffers and u_bist.macro_bist_en_reg/CLK

The flop was left on a tree net between levels rather than on a leaf
buffer, at the far end of 269 fF of wire. ``grade-pass-1``, placed on the
wider outline, did not have it.

The top's setup miss is the scan link of ``grade-pass-1`` again, -0.329 ns
from ``u_region2/scan_out[6]`` to ``u_region3/scan_in[6]``, 6 endpoints,
-0.916 ns in all. Hold is +0.065 ns at the fast corner, and shift and
capture have +2.269 ns of setup. The top's clock checks pass. At 118.21 MHz
the same top has +0.375 ns of setup. The scan, BIST and four-state
simulations passed on the final netlists as in ``grade-pass-1``.

Both top runs at the gather workload passed DRC and LVS. Their ``levels``
check failed because the partition's own runs in this clone ended in
SIGNOFF FAIL on the clock slew, whose pending row was written after
``9cceeab``, and ``mutants`` is open on its pending row (83.3% of all).
``mvi_top-shift`` ended as ``mvi_top`` did. ``mvi_top_142-shift`` had not
ended when this record was written; every check it had finished matched
the gather run.

Mended RTL, partition flow fixes (grade-pass-3)
-----------------------------------------------

The top's four RTL mends (``3c94245`` to ``67ae81b``) and the flow changes
of ``7e7ebec``, built in the working build folder at 8 threads: the
partition three times from its clock tree stage or global route as each
fault below was found, then the top on the last partition's views
(``f38e9fc``). The partition's RTL is that of ``grade-pass-2``. Sign-off
ran by hand into a scratch folder, without ``--record``; these figures are
not in ``runs/signoff.csv``.

The first partition (``82fa443``) stopped in its fourth ECO round:

.. code-block:: text

   round 1_func, func, slow and fast
     before: setup -2.915 ns, hold 0.077 ns
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout13325/X'
     and net 'net13316' at grid (327600, 651600): found route to 1 pins, expected 4

The -2.915 ns was the recovery check from ``u_reset.second_stage`` to the
crossbar's ``bank_word`` registers, whose reset tree ran through an
``sg13g2_dlygate4sd3_1`` (2.1 ns) and ``sg13g2_buf_1`` cells on long wires.
The area recovery at global route had swapped a buffer there for the delay
cell while the router's estimate still passed the path by 0.43 ns. With the
delay cells kept out of the recovery, the second partition read -1.874 ns
in the first round and -1.393 ns in the fourth, on the same tree with an
``sg13g2_buf_16`` shrunk to ``buf_1``. ``bdee726`` sizes the tree's cells
on nets over 200 um at the tree stage (16 cells, 328 um2) and keeps the
tree out of the recovery: the third partition passed recovery with 1.14 ns
to spare at global route, and its ECO rounds read -2.697 ns (a
``sg13g2_nor3_1`` on a long wire into ``u_bist.bist_fail[0]``) and then
-0.416 ns before the fourth round.

The third partition's sign-off (``mvi_region_142``, all checks):

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.23647 ns, u_phase.pixel_pos[1]_reg/Q to
                 u_phase.pixel_pos[19]_reg/D; 6 of 8191 endpoints miss, by 0.914 ns in all
   FAIL  clocks  port_skew/func/slow_1p08V_125C/core_clk: 0.65022 ns (at most 0.5),
                 g_chain[2].u_lockup.u_cell/GATE_N at 1.435, mean 2.085; 8 of 345 port registers over
                 slew/*/typ_1p20V_25C: 222.55 ps (at most 150), u_bist.macro_bist_en_reg/CLK; 1 of 3662 pins

Every other check passed, DRC, LVS, IR, gate-level simulation, equivalence
and the bench among them. The setup miss is the phase unit's 20-bit
accumulator. Its fourth ECO round had estimated +0.069 ns and stopped
again on RSZ-0074, this time on ``_33066_``, a gate of that path. Two more
func rounds on a copy of the database, each retrying with sizing only,
stopped on the same error (the routed slack before them read -0.236 and
-0.224 ns), and a round that took its estimates from placement crashed
OpenROAD, so none of them was kept. The lockup latches
had been tapped from the earliest tree net, 0.65 ns ahead of the mean, and
the flop of the slew row found no leaf with room within 100 um. Both are
mended at the tree stage in ``3f7de0a``.

The top built on this partition passed every timing check that was run:
slack (setup +0.004 ns, hold +0.050 ns; the scan links between partitions
pass), clocks, electrical, crossings, SDC, constraints and exceptions. Its
slow corner's worst setup path is the source router's compare into a link
register (``u_src_router.even_col[10]_reg`` to ``wr_data[206]_reg``). Its
``slack`` check failed only because the pending row of the scan links no
longer had a miss under it. On the final netlists the partition's scan
chains, BIST and the four-state run passed; the top's scan run had not
ended when this was written. DRC, LVS, the bench, power and IR of this top
were not run.

Clean clone through ``make signoff`` (grade-pass-4)
--------------------------------------------------

A clean clone of ``3f7de0a`` built the partition with ``make route views
THREADS=8``. Its first sign-off subset found the parasitics of seven clock
branches missing (the net and buffer of one name, mended in ``8ee5887``),
so the clone took ``8ee5887`` and ``5084777`` (the finish stage and the
pending rows, no other flow change) and ran ``make route views``, which
redid the finish stage and the views, and then ``make signoff THREADS=8``:
the top from its floorplan to GDS and hand-off, the eight sign-off runs
three at a time with ``--record``, the simulations, the own checks, the IR
maps and the hand-off. The database is the one that ``make signoff`` makes
from ``5084777`` (the flow and RTL of the last commit).

The partition's tree stage put the lockup latches on their own buffer at
1.804 ns against a register mean of 2.100 ns (2.195 ns at their leaves),
moved six registers off tree nets to leaves and gave seven a clock buffer
of their own. Its ECO rounds read -0.683 ns before the first and +0.052 ns
before the fourth, and no repair stopped.

.. table:: grade-pass-4, partition sign-off

   ===========================  ==============================================
   ``mvi_region_142``           SIGNOFF PASS, 29 passed
   ``mvi_region_142-shift``     SIGNOFF PASS, 29 passed
   ``mvi_region``               SIGNOFF PASS, 29 passed
   ``mvi_region-shift``         SIGNOFF PASS, 29 passed
   ===========================  ==============================================

At 141.85 MHz the partition has +0.066 ns of setup and +0.060 ns of hold in
every mode and corner (+1.476 ns of setup at 118.21 MHz), 507,220 um2 of
cells, 73.9 mW with the gather workload and 18.4 mW with the shift
workload, and 25,646 cells at synthesis.

``runs/mvi_region_142_route.png`` and ``runs/mvi_top_142_route.png`` are
this run's routed layouts, drawn by ``flow/picture.py`` and
``flow/top_picture.py`` (``make route`` and ``make top_route``).

.. table:: grade-pass-4, top sign-off

   ===========================  ==================================================================
   ``mvi_top_142``              SIGNOFF OPEN: 29 passed, DRC, LVS and levels among them; open: mutants
   ``mvi_top_142-shift``        SIGNOFF OPEN: 29 passed; open: mutants
   ``mvi_top``                  SIGNOFF OPEN: 29 passed; open: mutants
   ``mvi_top-shift``            not ended at the last commit: 27 checks passed, mutants open, DRC running
   ===========================  ==================================================================

``make signoff`` had not reached its own checks, IR maps and hand-off when
the last commit was made; the own checks above were run by hand with ``make
own-checks`` on the same databases.

At 141.85 MHz the top has +0.114 ns of setup and +0.053 ns of hold in every
mode and corner, the scan links between partitions included, 259,806 um2 of
cells, 316.2 mW with the gather workload and 84.5 mW with the shift
workload; at 118.21 MHz it has +1.323 ns of setup and 263.5 mW with the
gather workload. Its only open check is the
mutant score, 80% of all (24 of 30, one more proved) against 85%, on its
pending row. The scan, BIST and four-state simulations passed on the final
netlists: every chain shifted through the top and the four partitions
with one aligned capture edge per partition (13,329 flops captured), the
stuck bit set ``BIST_FAIL`` bit 9 alone, and no control output was unknown
in 1,130 core cycles after reset.

The own checks, run on these databases and parasitics while the last top
runs went on: hold buffers 2.58% (partition) and 7.65% (top), utilization
52.93%, ports on their edges, channels 39.84 um, the keep-out clear, six
sources per rail, the partitions' registers at 4.111 to 4.308 ns against
the top's 4.237 ns (window 0.141 ns), and the scan enable timing in shift
(+0.388 ns slow, +6.003 ns fast from the alignment register) all pass. Flat
timing fails: setup -0.351 ns in function mode at the slow corner at
``u_src_router.head_entry[28]_reg/D`` (the source port's input path), and
hold at the ``src_ready`` port by 0.002 to 0.161 ns over the modes and
corners. The top's own sign-off passes both against the partitions' views;
the cause is not yet confirmed. Run afterwards on the finished reports,
the IR check of both levels passed (gather 16.19 mV on VSS and 15.90 mV on
VDD at 1.25 times the current, shift 4.14 mV, against 24 mV), and the six
mutant proofs of ``make mutant-proofs`` passed; cases top-4, top-13, top-29
and top-106 prove the top's survivors 4, 14, 29 and 108 of this RTL.

Top laid out again for the register port (grade-pass-5 to grade-pass-8)
-----------------------------------------------------------------------

The register port's change (``10a815a``: ``reg_rdata`` loads in every
``clk_reg`` cycle of an access until ``reg_ack`` rises) and the locked
bench's core resets during register accesses (``88c22b0``) change the top
alone. The partition's inputs are the same as in ``grade-pass-4``
(``git diff 5084777`` shows no change under its RTL, flow, constraints and
configuration), so a clean clone took the partition's build folder and its
four sign-off runs from ``grade-pass-4``, marked them current with ``make
-t route views``, and built the top with the target list of ``make
signoff`` (``top_route top_handoff`` against the partition's final views,
``THREADS=8``). The four top sign-off runs then went side by side, three
cores each, with ``--record``, beside the scan, BIST and four-state
simulations on the final netlists.

``grade-pass-5`` (the flow of ``10a815a``): the top routed and its ECO
rounds ran, but the last func round read -1.636 ns before its repair and
the repair stopped on RSZ-0074. Sign-off at 141.85 MHz read -0.993 ns of
setup in function mode at the slow corner
(``u_src_router.even_col[2]_reg`` to ``wr_data[91]_reg``, 574 endpoints);
the path ran through ``fanout8772`` (``sg13g2_buf_1``, 132 fF, 0.857 ns)
and ``fanout8781`` (``sg13g2_buf_2``, 164 fF, 0.714 ns). Both came from
the first ECO round's ``repair_design``, which split eight drivers over the
fanout limit of 8 with cells sized without wires (EST-0027). The drivers
had gone over the limit at global route, in the antenna repair:
``place6523`` drove eight diodes besides its five gates. The 118.21 MHz
run of this top passed its 25 checks that ended before the runs were
stopped (setup among them).

``grade-pass-6``: a second ``repair_design`` in the global route stage
after the setup repair found no fanout violator there (three slew
violators); placed after the diode repair it stopped twice with EST-0104
(inconsistent parasitics state), with and without an incremental route
around it, so the global route stage stayed as at ``10a815a``. With
``sg13g2_buf_1`` and ``buf_2`` barred from the ECO's repairs
(``75fee8a``), ``repair_design`` took ``sg13g2_dlygate4sd3_1`` cells
(1.5 ns each) for the same splits, and the last func round read
-2.601 ns.

``grade-pass-7``: with the buffers below ``sg13g2_buf_8`` and the delay
cells barred (``d5c460d``), the first round read -0.251 ns before and
+0.104 ns after its repair, as before, and the last func round -0.088 ns
before its repair, which stopped on RSZ-0074 at -0.025 ns.

``grade-pass-8`` (``c693fcb``): after a stop on RSZ-0074 the round sizes
only, as the partition's ECO does. The last func round went from
-0.088 ns to +0.029 ns (without the changed nets' wires), its sizing also
stopping on RSZ-0074, and the finish stage read +0.24 ns. Sign-off at
141.85 MHz read -0.068 ns of setup in function mode at the slow corner
(``u_reg_file.cfg_first_col[12]_reg`` to ``u_src_router.wr_data[245]_reg``,
7 of 4,694 endpoints, 0.236 ns in all), each path through
``rebuffer8057``, ``place5381`` and ``place5380``, all ``sg13g2_buf_1``
(0.53, 0.31 and 0.27 ns). The four runs were stopped before their DRC and
mutant checks ended: ``mvi_top`` and ``mvi_top-shift`` had passed 24
checks each (slack, LVS, crossings and bench among them), and
``mvi_top_142-shift`` 20 with slack failed; no other check had failed. The
scan, BIST and four-state simulations passed on its final netlists.

The global route and detailed route stages of grade-pass-6 to -8 repeated
those of grade-pass-5 (setup -0.77 ns before and +0.12 ns after repair at
global route, -0.251 ns before the first ECO round), as runs at a fixed
thread count do.

``grade-pass-9`` (``dd63133``): where both stop on RSZ-0074, the round
sizes the ``sg13g2_buf_1`` and ``buf_2`` cells on the paths within 0.1 ns
to ``sg13g2_buf_4``. The last func round sized 13 and went from -0.088 ns
to +0.061 ns (without the changed nets' wires). It ran in a copy of the
grade-pass-8 clone at ``dd63133``, with the stages up to detailed routing
marked current by ``make -t`` (their inputs unchanged since grade-pass-6).

.. table:: grade-pass-9, top sign-off

   ===========================  ==================================================================
   ``mvi_top_142``              SIGNOFF OPEN: 29 passed, DRC, LVS and levels among them; open: mutants
   ``mvi_top_142-shift``        SIGNOFF OPEN: 29 passed, DRC, LVS and levels among them; open: mutants
   ``mvi_top``                  SIGNOFF OPEN: 29 passed, DRC, LVS and levels among them; open: mutants
   ``mvi_top-shift``            SIGNOFF OPEN: 29 passed, DRC, LVS and levels among them; open: mutants
   ===========================  ==================================================================

At 141.85 MHz the top has +0.073 ns of setup (function mode, slow corner)
and +0.052 ns of hold (capture mode, fast corner), 257,523 um2 of cells, 315.6 mW with the gather workload and 84.3 mW with the shift workload (263.1 mW gather at 118.21 MHz); at 118.21 MHz
it has +1.313 ns of setup. The scan, BIST and four-state simulations
passed on the final netlists: every chain shifted through the top and the
four partitions with one aligned capture edge per partition (13,361 flops
captured), the stuck bit set ``BIST_FAIL`` bit 9 alone, and no control
output was unknown in 1,130 core cycles after reset.

The own checks (``make own-checks`` on these databases and the runs'
parasitics, the partition's from grade-pass-4): hold buffers 2.58%
(partition) and 7.34% (top, 257,523 um2 of cells), utilization 52.93%,
ports on their edges, channels 39.84 um, the keep-out clear and six sources
per rail pass. Three fail:

- partition clock balance: ``u_region0``'s registers at 4.003 ns (clk pin
  2.482 ns plus the view's 1.521 ns) against the top's core_clk registers
  at 4.242 ns, more than 0.141 ns apart. The tree stage had the top's
  registers at 3.978 ns against the partitions' 4.010 to 4.049 ns.
- flat timing: setup -0.262 ns in function mode at the slow corner at
  ``u_src_router.head_entry[30]_reg/D``, and hold at the ``src_ready``
  port by 0.040 (func, slow), 0.066 (func, fast), 0.240 (shift and
  capture, slow) and 0.144 ns (shift and capture, fast).
- scan enable timing in shift at the slow corner: -1.321 ns from the
  alignment register ``u_test_clocking.staggered_reg`` to
  ``u_region3/u_window.operand_data[77]_reg/SCE``, through 18
  ``sg13g2_buf_1`` placement buffers (``place7164`` to ``place7138``,
  8.95 ns) on the top's net to ``u_region3``. In grade-pass-4 the same
  check passed with +0.388 ns. The fast corner passes.

The IR check of both levels, run once the top's reports were written,
passed (gather 16.19 mV on VSS and 15.90 mV on VDD at 1.25 times the
current, shift 4.14 mV, against 24 mV), and the six mutant proofs of
``make mutant-proofs`` passed. The mutant check of all four runs gave
83.3% of all (25 of 30, one more proved) against 85%: survivors 0, 4, 14,
27 and 29 of all and 108 of control; survivor 11 is now caught by the
locked bench.
