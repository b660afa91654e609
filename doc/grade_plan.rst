The 141.85 MHz grade: plan
==========================

Panels of 4096 x 2160 at 60 Hz use the same 4256 x 2222 total frame as the
50 Hz panel, so the pixel clock is 567.41 MHz and the core clock, a quarter
of it, is 141.85 MHz (7.0496 ns). At four pixels per cycle the block then
gives 567.4 Mpixel/s. The grade is the block of release 1.2: the same
function (sync polarity included), the same four placed copies of
``mvi_region`` with their 16 macros under ``mvi_top``, and the same
outlines, pins and pin order at both levels. Its configurations are
``mvi_region_142`` and ``mvi_top_142`` (``make GRADE=142``), whose locked
limits equal those of release 1.2 except the core period.

Everything else stays as released, including the absolute port budgets, the
die area goals, the test clocks and scan, the uncertainties and 5% derates,
the IR shares, the hold buffer bound, the latency bound of 11 + window depth
cycles and 53% utilization. The RTL changes below go into the release after
the testbench is locked.

Cycle budget
------------

Cell figures are from the kit's slow Liberty as the timing reports show
them, derated. The scan flop ``sg13g2_sdfrbpq_1`` needs 0.34 to 0.42 ns of
setup for data slews of 0.1 to 0.33 ns and takes 0.40 to 0.61 ns from clock
to output for loads of 19 to 65 fF. We count 0.37 ns and 0.45 ns.

The derates cost 5% of the clock path that launch and capture do not share,
on each side. In the partition the worst path of ``signoff-6`` shared 0.67
ns of tree (its 0.067 ns of reconvergence credit) and had 1.29 ns and 1.52
ns of its own, which gives 0.14 ns. The top's registers share the delay
chain ahead of the register tree and have about 1.3 ns each of their own
(0.13 ns). A path between a top register and a partition register, and every
port budget, which counts from the mean clock arrival, shares only the
``clk_core`` port: 0.47 ns with the 4.69 ns insertion of ``signoff-6``,
which is the design case, and 0.35 ns if the top tree reaches the 3.5 ns
of *Top clock tree*.

.. table:: Stage budget at 7.0496 ns, slow corner (ns)

   ==================================  ===========  ============  ==================  ==============
   Path                                Uncertainty  Clock derate  Clock to Q, setup   Logic and wire
   ==================================  ===========  ============  ==================  ==============
   partition register to register      0.25         0.14          0.45 + 0.37         5.84
   top register to register            0.25         0.13          0.45 + 0.37         5.85
   top register to partition register  0.25         0.47          0.45 + 0.37         5.51
   SRAM read to read register          0.25         0.10          6.77 access + 0.33  -0.40
   ==================================  ===========  ============  ==================  ==============

At an average of 0.2 ns a cell, 5.84 ns is about 29 cells. The ``signoff-6``
worst path held three weak cells that took 2.33 ns together: a
``sg13g2_buf_1`` fanout buffer driving 170 fF (0.907 ns at 1.07 ns of output
slew), a ``sg13g2_inv_1`` on that slew (0.576 ns) and a ``sg13g2_nor4_1``
driving 33 fF (0.850 ns). Every stage must hold its logic within 5.84 ns.
A single cell above 0.45 ns is a sign of an undersized driver and is
looked at, but it is a guide, not a rule: a slew cap that enforced it would
have to be near 0.35 ns and would cost buffers that the area cannot pay
for.

Where release 1.2 stands
------------------------

Run ``grade-place-1`` (commit ``ef22c85``) synthesized the released RTL at
7.0496 ns and took both levels through placement and the clock tree.

.. table:: Worst setup paths at 7.0496 ns, slow corner

   ==========================================================  =============================  ==================
   Path                                                        Source                         Slack (ns)
   ==========================================================  =============================  ==================
   ``u_arbiter.issue_addr[0]_reg`` to ``issued_swap_reg``      ``signoff-6``, moved           -1.26
   ``src_col[7]`` to ``u_src_router.even_col[8]_reg``          ``signoff-6``, moved           -1.34
   partition, 285 endpoints                                    ``grade-place-1``, placed      -0.530 (TNS -80.7)
   ``u_write_queue`` (``ready``, ``issued_swap``, 23 ends)     ``grade-place-1``, placed      -0.530
   ``u_crossbar.bank_word`` (SRAM read data, 256 ends)         ``grade-place-1``, placed      -0.305
   ``u_phase.position_1`` (6 ends)                             ``grade-place-1``, placed      -0.144
   ``u_crossbar``, ``u_write_queue``                           ``grade-place-1``, tree stage  -0.724, -0.584
   ``u_phase``, ``u_arbiter``                                  ``grade-place-1``, tree stage  -0.321, -0.009
   top, ``src_valid`` to ``u_src_router.head_entry[32]_reg``   ``grade-place-1``, placed      +0.018
   top, ``u_reg_file.late_q[2]_reg`` to ``drop_count[5]_reg``  ``grade-place-1``, placed      +0.034
   top, ``src_valid`` to ``u_src_router.even_col[7]_reg``      ``grade-place-1``, tree stage  -0.334 (74 ends)
   top, ``u_reg_file.late_q[2]_reg`` to ``drop_count[15]``     ``grade-place-1``, tree stage  -0.109 (57 ends)
   ==========================================================  =============================  ==================

Placed figures have ideal clocks and placement parasitics. "Moved" figures
are the ``signoff-6`` slack less the 1.41 ns by which the period shrinks.

The partition has 25,676 cells after synthesis and 28,194 (451,105 um2)
after placement. Its tree stage also fails two paths that sign-off never
times at the core period, because the flow SDC leaves ``test_mode`` and
``scan_en`` free with the 5.0 ns input budget: ``test_mode`` through the
reset bypass to every ``RESET_B`` (-0.80 ns) and ``scan_en`` to the bank
clock gates' ``SCE`` (-0.84 ns). The top placed without a failing endpoint,
but with ideal clocks and before hold repair. After its clock tree it fails
131 endpoints (-0.334 ns, TNS -14.6 ns), all in ``u_src_router`` and
``u_reg_file``. On the source input the mean arrival, which the input delay
counts from, is 5.557 ns under the late derate while the capturing register
sees 4.855 ns under the early one, so the tree's derate alone costs 0.70 ns
there, ahead of 2.30 ns of logic and buffers. The 0.60 ns hold cell of
``signoff-6`` was not yet in.

SRAM read and the partition's clock
-----------------------------------

The macro's access from ``A_CLK`` to ``A_DOUT`` is 6.43 to 6.46 ns in the
slow Liberty at clock slews of 0.03 to 0.06 ns and 10 fF, 6.77 ns derated.
With the read register's 0.33 ns setup and the 0.25 ns uncertainty this is
0.30 ns over the period with ideal clocks, whatever the wire. No stage can
be added (see *Window depth and latency*), so the macro clock must lead the
read registers. The tree of ``grade-place-1`` did the opposite: the macro
clock arrived at 2.308 ns and the read register at 1.807 ns, hence
-0.724 ns.

We give the four macros' clock pins a lead of 0.55 ns over the read
registers at the slow corner. With 0.10 ns of derate on the unshared parts
this leaves +0.15 ns. The margin is thin: a macro branch that leaves the
tree at the root, not after the common trunk, costs up to 0.07 ns more, and
a read register load of 34 fF on ``A_DOUT`` in place of 10 fF costs
0.055 ns. The lead is therefore specified as measured after routing at the
slow corner (every macro clock pin at least 0.55 ns ahead of every
``bank_word`` register), the macro branch leaves the register tree after
its common trunk, each ``A_DOUT`` drives one read register at 10 fF or
less, and the tree stage must show ``u_crossbar`` at +0.10 ns or more. The read registers stay on ordinary leaves, so the
whole cycle from them to the window is kept. The paths into the macros lose
0.55 ns. The address and control registers sit in the channel under the pins
(setup at most 0.97 ns, negative on ``A_ADDR`` and ``A_BM``). The write data
path was 0.59 ns at the fast corner in ``signoff-6``, about 1.5 ns at the
slow one, an estimate. The lead adds 0.55 ns of hold margin at ``A_DIN``,
the flat worst hold of ``signoff-6``, and removes its hold cells.

The partition's other registers keep one balanced tree. The input and output
registers (``u_input``, ``u_output``) lie within 0.15 ns of the mean
arrival, inside the 300 ps of the sign-off's clock check. In ``signoff-6``
the input register clock was 0.148 ns late.

Window depth and latency
------------------------

The depth stays at 4, so the latency stays at 15 cycles, 105.7 ns at 7.0496
ns. The stages outside the window already take all 11 cycles (specification,
*Partition pipeline*), and a deeper window adds window cycles, not a stage
in which the macro access, the write queue or the phase unit could be split.
Each step of one costs about 1,500 cells (specification, *Window depth*),
roughly 24,000 um2 at the placed average of 16 um2 a cell, more than twice
the area left at 53%. Work is therefore moved within the stages, as below.

.. table:: Partition stages at 7.0496 ns

   ===========  ==================  ==============  ==========================================
   Stage        Units               Worst now (ns)  Plan
   ===========  ==================  ==============  ==========================================
   input        ``region_input``    met             registers at the pins, none resized
   phase        ``phase_unit``      -0.321          wrap by carry-select from registered steps
   request      ``request_gen``     met             unchanged
   window       ``gather_window``,  -0.009          ``write_take`` to ``mem_addr`` wire sized
                ``bank_arbiter``
   read return  ``sram_512x64``,    -0.724,         macro clock lead, write queue head
                ``read_crossbar``,  -0.584          prepared a cycle ahead
                ``write_queue``
   blend        ``blend_unit``      met             unchanged
   output       ``region_output``   met             registers at the south edge, unchanged
   ===========  ==================  ==============  ==========================================

The write queue's failing paths all end in the arbiter's late decision
``write_take``, which then selects the taken part's swap and mask, releases
its entry and forms ``ready``. In the grade, each bank queue keeps a
registered copy of its head part's swap bit, mask and last-part flag, loaded
from the next head whenever ``bank_read`` moves and bypassed when a part is
pushed into an empty bank queue. ``issued_swap`` and ``write_mask`` then
take an AND-OR of four behind ``write_take``, and ``ready`` is the OR of the
registered free flags after the allocation and the decoded release. The queue's outputs stay the same in every cycle.

The copy must also be loaded from the pushed part whenever the push lands
in the slot that is the head in the next cycle. That is the case for a push
into an empty bank queue, and for a push into a bank queue whose only part
is taken or dropped (``bank_drop``) in the same cycle. Without the second
case the new head would be written with its predecessor's mask and
exchange.

The arbiter's own failing path (``bank_read[1]`` to ``issue_addr[7]``,
-0.009 ns) gains nothing from the queue. It loses 1.52 ns in two
``sg13g2_buf_1`` repeaters and a ``sg13g2_nor2_1`` on the way from
``write_take`` to the address registers under the macro pins, so that wire
is sized instead, which gives about +1.0 ns.

In the phase unit, ``position_g`` and ``position_b`` add ``pitch`` or
``2 * pitch`` to the pixel position, and only then compare the 7-bit
integer part with ``N`` and subtract it, so the compare waits for the carry
out of the 16 fraction bits. The static steps stage also registers the
integer parts of ``pitch - N`` and ``2 * pitch - N`` (8 bits each). Stage 1
forms the integer sums with and without the subtraction for both values of
the fraction carry, beside the fraction add, and the carry and the signs
then select one.

After the tree of ``grade-place-1`` nine ``u_phase`` endpoints fail:
``position_1[30]`` to ``[35]`` (-0.224 to -0.321 ns), ``column[25]`` and
``[26]`` (-0.080 and -0.124 ns) and ``word_acc[4]`` (-0.109 ns). The column
and word accumulators keep their logic and are left to the repair, since
they miss by at most 0.124 ns. The row and pixel accumulators (``row_pos``,
``pixel_pos``) wrap the same way but are not among them. If they fail once
the tree is rebuilt, they take the same select.

Top clock tree
--------------

In ``signoff-6`` the top's registers sat behind 34 stages and 4.69 ns, of
which 21 delay buffers and the test clock mux (3.43 ns) only brought them to
the partitions' arrival. Each ns of it costs 0.1 ns on every port path and
every path between levels. The tree of ``grade-place-1`` reached partition
3's clock pin at 1.40 ns, 3.48 ns with the partition's own 2.08 ns, while
the top's registers spread from 1.89 to 5.19 ns. The latest is a shadow
register of the register file, on the ``shadow_clk`` gate that drove 317
sinks across the band in the first top tree (*Top clock tree and global
route, first attempt*).

The top's registers are balanced to the partitions' routed arrival at the
slow corner with a spread of 0.3 ns, instead of being padded to 4.7 ns. At
placement parasitics that arrival was 3.5 ns, and the routed figure sets
the target. The
``shadow_clk`` gate is split per register group and placed beside the trunk.
This brings the port and cross-level derate from 0.47 to 0.35 ns. The
balance must also hold at the fast corner for hold: a top register that
drives a partition input keeps its clock at least 0.20 ns after the
partition's ``clk`` pin (0.220 ns in ``signoff-6``), in function and capture
mode, because the partition's fast view asks 0.381 ns of hold at the pin.

Port paths
----------

.. table:: Port and cross-level paths at 7.0496 ns, slow corner (ns)

   ==============================================  ==========================  ======  ===============================  ==========
   Path                                            Budget                      Derate  Planned path                     Slack
   ==============================================  ==========================  ======  ===============================  ==========
   ``src_*`` to port register                      7.0496 - 3.8 - 0.25         0.47,   input buffer 0.16, keep select   +0.8
                                                   - 0.34 = 2.66               offset  and port select 0.50, hold
                                                                               0.15    cell 0.61
   ``out_*``, partition register to port           7.0496 - 4.2 - 0.25 = 2.60  0.35    clock to Q 0.45, stub and        about +1.5
                                                                                       output buffer 0.3
   top register to partition 3, past the keep-out  5.0 (partition input        0.47    clock to Q 0.45, 3.9 mm of wire  about +2.7
                                                   budget)                             1.37
   partition inputs, inside                        7.0496 - 5.0 - 0.25         0.21    input buffer and select          +0.87
                                                   - 0.37 = 1.43                       0.35
   ``scan_out*`` in function, half cycle           7.0496 / 2 - 2.1 - 0.25     0.47    lockup latch and port buffer     to be
                                                   = 1.17                                                               reported
   ``reg_*``, ``scan_phase0``, test modes          20, 5 and 10 on             same    unchanged                        unchanged
                                                   unchanged clocks
   ==============================================  ==========================  ======  ===============================  ==========

The cross-level derate is taken at 0.47 ns, the figure of the
``signoff-6`` tree, as the design case: the 3.5 ns tree of *Top clock tree* rests on a
partition clock pin at 1.40 ns at placement parasitics, while the routed
partitions of ``signoff-6`` had their registers at 4.52 to 4.71 ns. The
source input also counts the port register's offset from the mean arrival
(0.15 ns with the planned spread) and a keep select at the head register
unless its hold is a clock enable. ``grade-place-1`` lost 0.70 ns there,
with the register 0.70 ns early on the mean of an unbalanced tree. The
``out_*`` and partition input figures fall by the lag of the register's
clock on the mean. ``scan_out*`` is timed in function against its 2.1 ns
budget through the lockup latch, which opens on the falling edge, so it has
half a cycle.

The source stream must enter its registers with no logic in front. In
``src_router`` the head and spare entries become the port registers: each
``src_*`` bit reaches them through one 2:1 select whose select comes from
registers only. The head takes the port data whenever it is free and no
spare waits, and the spare whenever the head is held and the spare is empty,
whatever ``src_valid`` is. ``src_valid`` goes only to ``head_valid`` and
``spare_valid``. The source row count, which in 1.2 compares the arriving
pair's tag with the newest row's as the head loads, takes the head's tag in
the cycle after the load and corrects ``lead`` for the decision of that
cycle. Every pair is then accepted, routed, dropped and counted in the same
cycle as in 1.2. The hold cell stays allowed behind the port and is counted
in the table.

The keep-out case runs from ``u_src_router``, west of the keep-out, to the
farthest partition input, about 3.9 mm away in partition 3 (specification,
*Port budgets of the partition*), passing the keep-out (x 1,888 to
2,209 um) through the 71.82 um gap above the partitions or north of it. The
wire delay is an estimate at 0.35 ns per mm with buffer repeaters. Of the
partition's 5.0 ns input budget the top uses about 0.47 + 0.45 + 1.37 =
2.29 ns. The partition side keeps 1.43 ns less 0.21 ns of its own derate
(10% of its 2.08 ns tree) and 0.35 ns of input select.

In the register file, ``DROP_COUNT`` and ``MISS_COUNT`` add the number of
registered pulses to a 32-bit count and saturate on the carry out. Their
upper 24 bits take an increment of the registered count prepared beside the
sum and selected by the carry out of the low 8 bits, so the carry chain
behind the pulse count is 8 bits long.

Hold at the fast corner
-----------------------

Hold does not depend on the period, but larger drivers from the faster
repair shorten the early paths. The figures below are from ``signoff-6``
unless named.

.. table:: Hold at the fast corner

   ===============================================  =========  ===============================  ==================================
   Path                                             Now        Set by                           Rule for the grade
   ===============================================  =========  ===============================  ==================================
   partition ``wr_view[2]`` to ``u_input``          +0.049 ns  input register 0.148 ns          input registers within 0.15 ns
                                                               after the mean                   of the mean
   top ``wr_data[41]_reg`` to partition 3, capture  +0.062 ns  launch 0.220 ns after the pin,   launch flops stay ``_1``, at least
                                                               0.265 ns of clock to Q and wire  0.20 ns after the pin
   ``scan_en`` port (own check, ``signoff-5``)      +0.004 ns  port buffer to its               0.05 ns hold margin on this path
                                                               synchronizer                     in the flow's repair,
                                                                                                ``make sta-scan-enable``
   scan lockup latches, shift                       10 ns      10 ns phase step, latch          unchanged
                                                               closed for 20 ns
   write data into ``A_DIN``, flat                  +0.051 ns  macro clock 0.266 ns after       about +0.6 ns with the macro lead
                                                               the flop's
   ``src_*`` to port register                       hold cell  0 ns minimum budget, fast        hold cell kept
                                                               derate about 0.25 ns
   ``src_ready`` and ``out_*`` outputs              not read   0 ns minimum budget against the  port register at or after the
                                                               late mean, about 0.36 ns needed  mean, or a hold cell behind it
                                                                                                counted in the setup table
   ===============================================  =========  ===============================  ==================================

A ``sg13g2_sdfrbpq_2`` in place of a ``_1`` launch flop takes 0.05 ns less
from clock to output at 90 fF in the fast Liberty, which would leave the
capture case at about +0.01 ns. We therefore keep the repair from resizing
those flops.

Shift and capture stay at 25 MHz (40 ns phases from the 10 ns test clock),
with the slack of ``signoff-6``: setup +3.195 ns at the top and +9.077 ns in
the partition. The shift workload's power (83.7 mW) and drop (0.250%) do not
change.

Area at the fixed outline
-------------------------

The partition's core is 2,092,490 um2 and its macros take 600,410 um2, so
53% allows 508,610 um2 of cells. ``signoff-6`` ended at 498,403 um2
(52.51%).

.. table:: Cell area of the partition

   ==========================================  ===========  ===========
   Stage                                       Cell area    Utilization
   ==========================================  ===========  ===========
   ``signoff-6``, final                        498,403 um2  52.51%
   ``grade-place-1``, placed                   451,105 um2  50.25%
   ``grade-place-1``, tree and setup repair    497,828 um2  52.48%
   ``grade-place-1``, hold repair (5,862 um2)  503,690 um2  52.76%
   ==========================================  ===========  ===========

That leaves 4,920 um2 for the remaining -0.724 ns, routing repair and the
RTL changes. The new registers, 16 in the write queue and 16 for the two
phase steps, take 2,030 um2 at 63.5 um2 each, and with the extra integer
adders and the head selects the changes come to about 3,500 um2, an
estimate from cell areas. Only about 1,400 um2 then remain for the repair
of -0.724 ns and the routing repair, so area is recovered in three places:

* The reset and scan enable trees. With ``test_mode`` and ``scan_en``
  multicycle in the flow SDC, the repair stops upsizing trees that sign-off
  times only in the test modes.
* The hold cells at the macro inputs, which the macro clock lead removes.
* Downsizing on paths with margin after the repair at global route
  (``repair_timing -recover_power``), which the flow does not run today.

The hold cells grow after the tree stage. In 1.2 they went from 1.01% of
cell area at the tree stage to 1.82% in the signed-off partition, and the
same growth would take the grade to about 510,600 um2 (53.09%) before any
routing repair. The recovery must therefore be measured before the RTL
changes go in: the downsizing pass and the test-control exception are flow
changes that run on the released RTL, so a routed run of the released RTL
at 7.0496 ns with both gives the recovered area and the hold growth. If
their sum leaves less than the RTL changes need, the fallback is to take
the reset off the data-path registers whose reset value reaches no output
(their reset pin takes a tie cell and the reset tree shrinks), counted on
the synthesized netlist in the same run. The final figure must stay at or
below 506,000 um2 (52.87%).

Power and IR
------------

Power scales with the clock, 141.85 / 118.21 = 1.20. Counting the leakage in
that scale and 2% for the new registers and larger cells, the gather
workload comes to about 322 mW for the block (263.2 mW in ``signoff-6``) and
75 mW for a partition (61.5 mW). The drops scale with the current.

.. table:: Gather workload, worst static drop

   =========  =============  ===============  =====  =======================
   Level      ``signoff-6``  Grade, estimate  Share  At 1.25 times the power
   =========  =============  ===============  =====  =======================
   top        0.823%         1.01%            1.2%   1.26%
   partition  0.113%         0.14%            0.4%   0.17%
   =========  =============  ===============  =====  =======================

At 1.25 times the power the two levels add to 1.43% against the 2% limit.
The grid does not change.

Decisions
---------

.. table:: Decisions

   ========================  ==================================  ==================================  ==================================
   Decision                  RTL                                 Flow or constraint                  Shown by
   ========================  ==================================  ==================================  ==================================
   Window depth 4            ``mvi_pkg`` unchanged               none                                partition ``test=workload``
                                                                                                     (``latency_cycles`` 15,
                                                                                                     ``window_depth`` 4), goal
                                                                                                     ``latency_over_window``
   Macro clock lead 0.55 ns  none                                macro clock pins given an           tree stage report with
                                                                 insertion offset in the tree        ``u_crossbar`` at or above 0 ns,
                                                                 stage                               flat hold at ``A_DIN``
   Write queue head          ``write_queue``: head swap, mask    none                                every partition bench run, bounded
                             and last-part flag registered per                                       equivalence with the 1.2 queue
                             bank, ``ready`` from registered
                             terms
   Carry-select wrap         ``phase_unit``: integer parts of    none                                partition ``test=views``,
                             ``pitch - N`` and                                                       ``test=edges``, ``test=sweep``,
                             ``2 * pitch - N`` registered                                            bounded equivalence
   Source port registers     ``src_router``: head and spare      hold cell allowed behind the        top ``test=runahead``,
                             entries loaded from ``src_*``       port                                ``test=holds``, ``test=traffic``,
                             through one select, row count from                                      ``test=seams``, bounded
                             the head                                                                equivalence, ``src_*`` slack in
                                                                                                     sign-off
   Counters                  ``reg_file``: carry-select          none                                top ``test=registers``,
                             increment of ``DROP_COUNT`` and                                         ``test=traffic``
                             ``MISS_COUNT``
   Top tree at 3.5 ns        none                                no padding to 4.7 ns,               top tree latency report, sign-off
                                                                 ``shadow_clk`` gate split, top      clock check, capture hold
                                                                 leaves at least 0.20 ns after
                                                                 partition pins (fast)
   Test controls             none                                flow SDCs: ``test_mode`` and        tree stage without ``RESET_B`` or
                                                                 ``scan_en`` (top: the alignment     ``SCE`` failures and with its hold
                                                                 register) multicycle in function    repair area, ``make
                                                                 timing, setup 4 and hold 3, with    sta-scan-enable``
                                                                 the reason written
   Slow cells                none                                none: 0.45 ns a cell is a guide,    placed and tree stage per-unit
                                                                 and stages are judged by slack      reports
   Area within 53%           none                                downsizing                          sign-off utilization at or below
                                                                 (``repair_timing -recover_power``)  52.87%
                                                                 after the repair at global route
   ========================  ==================================  ==================================  ==================================

The bounded equivalence runs compare the 1.2 unit and the grade's unit cycle
by cycle from reset on every output, with yosys, and must first be seen to
fail on a changed copy. They are planned, not written.

As built
--------

The RTL follows the decisions above, with three differences that the first
runs showed.

* The write queue copies each bank head's swap bit and mask (12 registers),
  but not its last-part flag. While a part waits at its bank head, the other
  part of the same entry can be written or dropped from another bank, so a
  copy loaded only when ``bank_read`` moves would go stale. The release is
  decoded from each bank head ahead of ``bank_drop`` instead, and ``ready``
  stays the OR of the free flags after the allocation and the release.
* The phase unit's steps ``pitch - N`` and ``2 * pitch - N`` have no reset,
  so they hold the configuration when the reset is released. A change of
  ``PITCH`` or ``N`` reaches ``view_a`` and ``view_b`` one edge later than in
  1.2. Configuration changes only in vertical blanking or while the timing
  is stopped (interface, *Partition ports*), when ``pixel_valid`` is low, and
  the bounded equivalence run holds the configuration from reset.
* The top tree's 3.5 ns target came from fast corner figures of
  ``grade-place-1``, whose reports loaded both corners. At the slow corner
  partition 3's clock pin is reached at 2.78 ns before any padding, because
  the clock muxes sit at the west edge 4.2 mm away, so its registers are
  clocked near 4.65 ns. The flow removes the tree builder's delay buffers and
  pads every partition pin to the latest partition's arrival, taken from the
  partition's view (``runs/grade-flow-top.rst``).

At synthesis the partition has 25,650 cells and 987,303 um2 with its macros
(25,676 and 985,225 um2 for the 1.2 RTL at 7.0496 ns), so the changes add
2,078 um2: 2,048 um2 in the phase unit, less 311 um2 in the write queue.
The top has 8,103 cells and 147,638 um2 without its partitions (7,217 and
142,311 um2 before), so the source router and the counters add 5,327 um2,
of which 4,425 um2 are in the router. Synthesized alone, the router's port
registers cost nothing: with the row count's path gone, ABC maps the
router's selects for speed instead.

Open items
----------

* The wire delay past the keep-out, the ``out_*`` slack and the write data
  path with the macro lead are estimates. The next tree run of both levels
  gives them.
* The area that each recovery item returns has not been measured.
* Power and IR are scaled from ``signoff-6``, not simulated at 7.0496 ns.
* The top of ``grade-place-1`` was placed and its tree built against
  interim models of the partition's clock tree database, and was not
  routed.
* The effect of larger drivers on the hold cases is estimated from the
  Liberty, not timed.
