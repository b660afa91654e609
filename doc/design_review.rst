Design review
=============

The plan was reviewed twice. Only faults shown with a failing case were
kept, and the plan was fixed for each. The tables give the fault, its
severity, the fix, and the test or run that covers it.

First review
------------

The first review came before design work, by readers who had only the
requirements and the plan. Each worked concrete cases through it: ordinary
operation, limits and mode changes, and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Buffer capacity. With bank = view mod 4, ``N`` = 9 and ``W`` = 226
       (``N x W`` = 2,034, allowed) views 0, 4 and 8 put 339 words in bank 0
       against 256 per buffer, so writes alias into the other buffer. 44 of
       the 57 view counts overflow at their largest allowed width, and an odd
       width adds a pair per view.
     - serious
     - Linear packing, ``L = j x N + view``, bank ``L mod 4``, address
       ``{buffer, L div 4}``, with pairs counted from the region's first
       column and an odd last column packed two views to a word. The
       capacity rule is ``N x W <= 2048``. A row that does not fit sets a
       configuration error, writes past the buffer are dropped and the
       output is black.
     - Partition bench runs ``test=workload`` (``N`` = 64 with ``W`` = 32,
       full buffers, bit-exact) and ``test=fill`` (``N`` = 9 with ``W`` = 226,
       ``N`` = 64 with ``W`` = 31 at an odd first column, and ``N`` = 41 with
       ``W`` = 50 past the limit: error bit, dropped write, black output).
   * - R2
     - Bank load at odd ``N``. Under view mod 4, ``N`` = 9 at pitch 1 loads
       bank 0 with three reads per three pixels and gives about 15 black
       pixels per line, and writes to bank 0 starve.
     - serious
     - Linear packing spreads the views over the banks, and every window
       request that matches the last word read or a word in flight is served
       without a read.
     - Partition bench runs ``test=views`` (``N`` = 8, 10, 11, 63) and
       ``test=sweep`` (every ``N`` from 8 to 64, among them 9, 10, 63 and 64,
       at its fullest buffer), pitch 1, rows at the full port rate: no miss,
       each row filled within its four lines. ``test=workload`` prints
       ``FIGURE pixels_per_cycle``.
   * - R3
     - Clock edges at a ``scan_en`` change. Two staggered phases are always
       high, so switching at the divider wrap leaves phases 2 and 3 high
       with no capture edge, and gives phase 3 an extra edge back in shift.
     - serious
     - All four phases are held low for one 40 ns period on every change,
       and each restarts at its own first rising edge through a per-phase
       enable that changes only while that phase is low. Each low period of
       ``scan_en`` gives one aligned round, after which the phases stay low
       until ``scan_en`` rises.
     - Staggered scan simulation (``make sim-scan``) on the stitched top
       netlist (shift, capture, shift), counting each partition's clock
       edges and checking every captured bit. Its first run found the
       capture edges staggered, which led to the scan enable from the
       alignment register (run record *Staggered capture at the top*).
   * - R4
     - Source column offset and region seams. The column offset was applied
       twice, so region 1 read view 4 for view 0, and a pair straddling two
       regions went to one partition only.
     - serious
     - The partition applies the region's first column once; the router
       sends a pair to every region whose columns hold either of its two
       columns, in one port cycle.
     - Top bench run ``test=seams`` with odd first columns and a straddling
       pair, bit-exact across every seam, and a pair in no region counted.
   * - R5
     - Renderer overrun. A renderer at full rate gains 160 cycles a row and
       after seven rows overwrites words still being read.
     - serious
     - Writes tagged for the buffer being read are held until the swap, which
       comes at a line start after 40 blanking cycles (longer than the
       longest latency of 23). Buffer 0 is read first after reset.
     - Top bench run ``test=runahead``: no pixel shows a later row, and the
       hold is seen on ``src_ready``.
   * - R6
     - Configuration change across frames. Row 0 of the next frame was
       written before the shadow registers loaded, so a change from 8 to 64
       views filed it with the old layout.
     - minor
     - Every write is held from the last swap of a frame to the end of its
       active video, where a committed configuration loads for reads and
       writes together. Row 0 is written in vertical blanking.
     - Top bench run ``test=reconfig`` (``N`` from 8 to 64 between frames),
       bit-exact on the first lines of the new frame.
   * - R7
     - Latency table. The stages summed to ``10 + D`` against the stated
       ``11 + D``, and syncs built from one figure would sit a cycle off DE.
     - minor
     - The read return is four cycles. The total is ``11 + D`` from
       ``tim_de`` to ``out_rgb`` at the partition pins, and one constant in
       ``mvi_pkg`` drives the sync delay and the benches.
     - Every partition bench run checks syncs and DE against the pixels.
       ``test=workload`` prints ``FIGURE latency_cycles`` and ``FIGURE
       window_depth``, held by the sign-off goal on their difference.

The reviewers also recomputed and found sound: the frame and clock figures
(472.84 MHz, 8.4595 ns, a 1,064-cycle region line, 96% port load), 0.600 mm2
of macros and 53% utilization near 1,120 x 1,690 um, the top near 4,880 x
2,440 um with a 70 um gap under the keep-out, pin counts against the edges,
the SRAM read path, the lockup latch margins (10 ns hold, 30 ns setup), the IR
split and the hold repair of the SRAM data inputs.

Second review
-------------

A second reading of the plan found six more faults, each shown with a failing
case. All six were taken up in the design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8
     - Late source pair. Rows were told apart by the buffer tag alone, so a
       pair that came after its row's swap looked like a pair of the row
       after the next one. It was held until the next swap together with the
       pairs behind it, and the picture then stayed two source rows behind
       for good.
     - serious
     - ``src_router`` numbers source rows by changes of the buffer tag and
       panel rows by swaps, and applies the holds before the range compare.
       A pair whose row's swap has passed is dropped and counted in
       ``DROP_COUNT``. A late write that was already forwarded is dropped in
       the partition's write queue and reported on ``sts_drop``.
     - Top bench run ``test=holds``. The last pair of row 2 comes after the
       swap that shows row 2. It is dropped and counted once, row 2 keeps
       the old word there, and the rows after it are bit-exact. The drop in
       a partition's write queue is reached by no bench run.
   * - R9
     - Split shift step. A ``scan_en`` change could stop the phases in the
       middle of a shift step, so that the later phases missed their shift
       edge, and one low period could give several capture edges.
     - serious
     - ``test_clocking`` finishes the step in progress and gives exactly one
       aligned capture round for each low period of ``scan_en``, whatever
       its length. The specification gives the shortest high and low
       periods of ``scan_en``.
     - ``capture_tb`` (``make sim-clocking``). Low periods of 8, 12, 16 and
       40 test clock cycles, each started at all four offsets within a step,
       with 32 cycles high in between. Every step is whole, and each low
       period gives one capture edge at all five clocks. The shortest
       allowed high period is not run.
   * - R10
     - Next frame with the old ranges. Pairs of the next frame that came
       before the configuration load were compared with the old region
       ranges and sent to the partitions of the old layout.
     - minor
     - Both write holds, for the buffer being read and from the frame's last
       swap to the load, act at the head of ``src_router`` ahead of the
       range compare. A pair is compared only once the ranges of its frame
       are in place.
     - Top bench run ``test=holds``. Row 0 of frame 2 is offered while frame
       1 still shows rows 6 and 7, in a layout change that moves pair 4 from
       region 0 to region 1. The row is bit-exact in the new layout.
   * - R11
     - Configuration across the load. A set of register writes that
       straddled the shadow load took effect in part for a frame, for
       example a new view count with the old width, which is a
       configuration error.
     - minor
     - ``CTRL`` bit 1, ``COMMIT``. While ``RUN`` is 1 the shadows load at the
       end of active video only when ``COMMIT`` is set, and that load clears
       it.
     - Top bench run ``test=holds``. ``VIEWS`` is written before the end of
       frame 0 and the rest of the set after it, and the set is committed
       in frame 1. Frame 1 is bit-exact in the old layout and frame 2 in the
       new one, and ``CTRL`` reads 3 before the load and 1 after it. Run
       ``test=registers`` reads back both bits of ``CTRL``.
   * - R12
     - Scan ports on an unseen phase. The scan ports were timed on the
       divided test clock, whose phase was not visible at the boundary and
       can move by one ``clk_test`` cycle at a ``rst_test_n`` release, so a
       tester could not place ``scan_in`` or its ``scan_en`` changes.
     - serious
     - New west-edge output ``scan_phase0``, high for the ``clk_test`` cycle
       in which shift phase 0 rises. ``scan_in``, ``scan_out`` and
       ``scan_en`` are specified against the edges it marks, and
       ``scan_phase0`` is constrained against ``clk_test`` in every mode.
     - ``marker_tb`` (``make sim-clocking``). ``rst_test_n`` is released at
       seven offsets around a test clock edge, which starts the divider at
       different edges. The marker follows every rise of phase 0 in shift
       and stays low in capture and in function.
   * - R13
     - Pair parity. Pairs were indexed by the even source column, so a
       region with an odd first column or an odd width took up to one pair
       per view more than its columns fill. Layouts within the required 2,048 pixels were rejected,
       for example 64 views of 32 columns from column 1 (1,088 words
       against 1,024).
     - serious
     - Pairs are indexed from each region's first column. With an odd first
       column each column is written as a half word through the macro's bit
       mask, and an odd last column packs two views to a word. The error
       rule is ``N x W`` above 2,048.
     - Partition bench run ``test=packing``. 64 views of 32 columns from
       column 1, 9 of 227 from columns 0 and 1, and 33 of 62 from column 5
       are bit-exact, each past 1,024 words under pair parity. 9 views of
       228 columns are in error.

The covering runs above pass on the RTL at commit ``7bba3b9``: the bench runs
built with Verilator 5.046, and ``make sim-clocking``.

Physical changes since the review
---------------------------------

The RTL has not changed since its freeze. Three changes to the floorplan and
grid of the plan were reviewed against the runs that led to them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Finding
     - Severity
     - Change
     - Covered by
   * - P1
     - The read capture registers were free to leave their bank's channel,
       and the read path missed setup by 0.379 ns through 1.32 ns of wire
       (``signoff-2``).
     - serious
     - Each bank's read registers and clock gate are fixed beside its pin
       edge before global placement.
     - ``scripts/check_floorplan.tcl`` (50 um limit), ``region-route-11``
   * - P2
     - Shared write data and address nets crossed macros to reach all four
       banks and broke the SRAM's slew limit.
     - moderate
     - One buffer per channel on every macro input net, and a core sized
       for 25% growth within the die area goal.
     - ``region-route-11``, ``signoff-4``
   * - P3
     - No top TopMetal2 strap joined the partitions' supply pins to the top's
       TopMetal1 straps, so the partitions were fed from the south taps and
       the top dropped 1.43% against its 1.2% share.
     - serious
     - A 24 um VSS border strap with VDD risers, wider TopMetal2 and
       TopMetal1 north of the partitions.
     - ``top-ir-2``, ``signoff-4`` (0.823%)

Release 1.2 sync polarity plan
------------------------------

The plan for programmable sync polarity (Release 1.2 plan) was reviewed by a
reader who had no part in it, while the first RTL patch was being drafted
from the plan and before any patch was merged or laid out, against the
specification, the interface, the released RTL (``reg_file``,
``panel_timing``, ``region_input``, ``region_output``, ``reg_port``,
``reset_sync``, ``mvi_top``), the constraints, the sign-off configurations,
the flow's scan and ECO scripts, and the released build of 1.1 (sign-off
timing of ``mvi_top`` in every mode and corner, ``final.v``,
``scan_chains.txt`` and ``scan_chains.json``). Each case was worked cycle by
cycle where it mattered: each reset alone with an access just after it, a
polarity write before, in and after the configuration load with and without
``COMMIT`` and with ``RUN`` 0, scan shift and capture with the four new flops,
the port and register timing at both corners, and what an integrator or
software written for 1.1 meets. Only faults shown with a concrete case were
kept.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``VSYNC_START`` bit 11. The plan makes bits 14 to 11 of both registers
       unlisted (read 0, ignore writes) and says 1.1 software writes values
       below 2,048. ``VSYNC_START`` is 11:0 and its reset value 2,164
       (0x874) has bit 11 set, as has every vertical sync start of the
       2,160-line panel. Masked to 0x87FF as ``HSYNC_START``, the reset value
       and a write of 2,164 become 116, and the vertical sync falls in line
       116 of active video.
     - serious
     - ``HSYNC_START`` keeps 10:0 (bits 14 to 11 unlisted) and ``VSYNC_START``
       keeps 11:0 (bits 14 to 12 unlisted), bit 15 the polarity in both:
       write masks 0x87FF and 0x8FFF, reset values 4 and 2,164 unchanged.
     - Top bench runs ``test=registers`` (the patched bench reads bit 15
       back through the masks 0x87FF and 0x8FFF) and ``test=polarity`` (reset
       values 4 and 2,164, ones, bit 15 alone and all bits but 15), and the
       timing monitor of every run at the reset timing.
   * - E2
     - Software written for 1.1 does write bit 15. The interface lets it
       write unlisted bits, and the released bench run ``test=registers``
       (1.1 software) writes 0xFFFFFFFF and random patterns to 0x22 and 0x26
       with ``RUN`` 0. In 1.2 each such write sets the polarity: the shadow
       loads in the next cycle and ``out_hsync``/``out_vsync`` rise about 18
       core cycles later, so the idle check fails and the read-back is
       0x87FF, not 0x7FF. The interface still gives 10:0 and 11:0, idle syncs
       low and every signal active high, and the plan lists no change to it.
     - moderate
     - The plan states the rule as it is: software that writes bit 15 of
       these registers (all-ones tests, packed or sign-extended values)
       changes the polarity, and 1.1 software must write it 0. The
       specification and interface list bit 15, the idle level (the inactive
       level of each polarity) and the active-low option, and
       ``test=registers`` restores both bits after its patterns.
     - Top bench run ``test=registers`` with the new masks, whose idle check
       follows each sync's polarity, and the idle level of each polarity
       pair in bench segment ``test=polarity``.
   * - E3
     - Core reset with an active-low panel. ``rst_core_n`` alone during
       display with both polarities 1: the partitions' output registers
       reset at the falling edge, so both ports go to 0, the active level,
       at once and stay there through the reset and after it, until software
       writes both registers again. The plan's "both syncs are 0 from the
       reset until the timing runs" is also false: a write of
       ``HSYNC_START`` = 0x8004 offered in the first register clock cycle
       after the reset (or one the core served before it, with ``reg_req``
       still high, which the interface serves again) sets the live bit once
       served, the shadow loads in the next cycle with ``RUN`` 0, and
       ``out_hsync`` rises about 18 core cycles later, before ``RUN``.
     - moderate
     - The plan and specification list the limit: after a core reset both
       syncs show 0, which an active-low panel takes as active, until the
       polarity is written again; software writes ``HSYNC_START`` and
       ``VSYNC_START`` first after a core reset, before ``RUN``, and the port
       shows the inactive level about 18 cycles after each write is served.
     - Bench segment ``test=polarity``: a core reset while stopped and while
       running, the syncs at 0 in every cycle after it, the registers at
       their reset values, and the idle level rising again after a later
       write.
   * - E4
     - Register reset with a polarity write in flight. The plan says
       ``rst_reg_n`` alone changes neither polarity bit nor the syncs. With
       ``HSYNC_START`` = 0x8004 requested and ``RUN`` 0, the core may already
       have served it when the front end clears (the specification: its
       write may or may not have taken effect), and a ``reg_req`` still high
       is taken again two to three register clock cycles after the release.
       Either way the live bit changes and ``out_hsync`` rises about 18 core
       cycles after the core serves it.
     - minor
     - The plan says that a write in progress at a register reset may land,
       once or again, with its polarity, as for every other register.
     - Bench segment ``test=polarity``: ``rst_reg_n`` and ``rst_test_n`` alone,
       while stopped and while running, the syncs unchanged in every cycle
       and an access 1 ns after the first register clock edge after the
       release. A write in flight at the register reset is not placed by the
       bench.
   * - E5
     - Scan of the four new flops is left open. The released top has only
       scan flops outside the divider and the synchronizers
       (``sg13g2_sdfrbpq``, ``SCE`` from ``scan_shift``), but the resynthesised
       netlist that the cones are copied from has plain ``sg13g2_dfrbpq``,
       and ``scan_replace`` runs only before the power grid. The plan does
       not say: the scan cell; that they join a top segment ahead of its
       lockup latch ``gen_scan_lockup[k]`` (after it, a phase-0 flop would
       feed partition 0 without the latch); the clocks (the live bits need a
       leaf of ``gen_config[16].live_clk`` or ``gen_config[20].live_clk``,
       the shadows a leaf of ``shadow_clk``; on a ``core_clk`` leaf a live
       bit takes ``access_wdata[15]`` in every cycle, so a later write of
       ``SLANT`` = 0x8000 sets the polarity); ``RESET_B`` on the
       ``rst_core_n`` tree (left open, the bits are X after reset, and so are
       ``tim_hsync`` and, 16 cycles on, ``out_hsync``); and how the
       description is rebuilt: make's rule reads
       ``build/mvi_top/scan_chains.txt`` and ``7_detail_place.v``, which the
       ECO does not produce. All eight chains are 2,044 long (232 top flops);
       one becomes 2,048, and the 1.1 description no longer matches it.
     - moderate
     - The stage puts in ``sg13g2_sdfrbpq_1`` with ``SCE`` on the net of its
       neighbours, stitches the four ahead of one segment's lockup latch, on
       the named gated clock leaves and the core reset tree, and traces
       ``scan_chains.txt`` and ``scan_chains.json`` from the ECO's database and
       netlist into ``build/mvi_top_eco``. The plan gives the new chain
       length (2,048) for the tester.
     - The chain description traced from the ECO'd netlist, ``make sim-scan``
       and ``make sim-x`` on it, the ECO's sign-off runs (equivalence, shift
       and capture timing at every corner) and the own checks' flat timing
       in every mode (*Sync polarity ECO on the routed top*).
   * - E6
     - No test is planned, and the obvious one cannot run. The top bench
       has 12 runs, the most that sign-off takes (``bench/runs``, 12 of 12), so
       a run ``test=polarity`` fails the design check. The bench reads
       ``tests/cases/top/<test>`` from the project root, and
       ``designs/mvi_top_eco.json`` lists ``tests/cases/top``, but the patched
       model under ``build/mvi_top_eco/src/model`` writes its cases to
       ``build/mvi_top_eco/src/tests/cases/top`` by default: new vectors go
       unread, or replace released ones. The bench's monitor locks on the
       first high ``out_hsync`` after ``RUN`` and fails any sync high while
       idle, so with polarity 1 it fails before the first line.
     - moderate
     - The plan names the tests: a ``test=polarity`` segment inside an
       existing run (within the twelve), vectors for the ECO in its own
       folder with the bench and design file pointed there, and a monitor
       that predicts ``POL xor`` the pulse and locks on a pulse edge.
     - Bench segment ``test=polarity``, which runs after ``test=seams`` in the
       same run: each polarity pair over whole frames, ``HSYNC_START`` writes
       swept across a committed load, and the idle level with ``RUN`` 0,
       checked cycle by cycle at the ports.
   * - E7
     - The changeover itself. Every polarity change makes one level change
       at ``h`` = 33 of line ``V_ACTIVE`` on both syncs, whatever the timing.
       With the reset timing and 0 to 1 committed, ``out_hsync`` stays high
       from ``h`` = 33 of line 2,160 to ``h`` = 4 of line 2,161 (1,035 cycles)
       and ``out_vsync`` rises there, almost four lines before line 2,164. A
       receiver still set active-high sees a 1,035-cycle horizontal pulse
       and an early vertical sync. The plan's limit covers only pulses that
       span the load point and says the reset timing has none.
     - minor
     - The plan lists the changeover as a limit and tells software to change
       the polarity with ``RUN`` 0, or while the panel ignores its syncs.
     - Bench segment ``test=polarity``: every cycle of the changeover line is
       checked, and each new polarity must appear first at ``h`` = 33 of line
       ``V_ACTIVE``.

The reviewer also worked through and found sound: the load timing (the load
pulse at ``h`` = 32, a write one cycle before it taken, a write in the load
cycle or after it waiting for the next commit, a ``CTRL`` write in that
cycle following the old ``COMMIT``, and with ``RUN`` 0 the new level at the
panel timing's register three cycles after the write); the alignment with
``out_de`` (both syncs ride the partitions' delay line beside ``de``); the
reason for the place of the exclusive-or; the output budget, where the ports
keep the 1.1 path (slow corner output setup slack 2.822 ns on ``out_hsync``
and 3.239 ns on ``out_vsync`` against 4.2 ns, fast corner output hold slack
0.430 ns and 0.244 ns); and the register paths of the 1.1 sign-off, which
leave room for the exclusive-or (setup slack into ``tim_hsync`` and
``tim_vsync`` 4.959 ns and 4.766 ns at the slow corner of 8.4595 ns; hold
slack 0.223 ns from ``hsync_end[10]`` through two gates and 0.311 ns from
``vsync_end[11]`` at the fast corner, so the new one-gate path from a shadow
flop on a ``shadow_clk`` leaf keeps a margin of about one gate delay less).
``rst_test_n`` alone leaves function mode and the syncs as the plan says.

Release 2.0 plan: the 141.85 MHz grade
--------------------------------------

The plan of the 141.85 MHz grade (*The 141.85 MHz grade: plan*) was reviewed
before any of its RTL or flow changes were written, independently of its
drafting. It was read against the requirements (*Nyons-MVI
hand-off*, sections *Clocks and modes*, *Targets* and *Floorplan*), the
specification, the interface, the run record *Released RTL placed at 7.0496
ns* with the placement and clock tree reports of run ``grade-place-1``
(worst path of each unit, clock latency and skew, repair area), the records
and excerpts of ``signoff-6``, the own checks record, the locked limits and
sign-off configurations of ``mvi_region_142`` and ``mvi_top_142``, the SDCs,
the RTL of the units that the plan changes, and the kit's standard cell and
SRAM Liberty at the slow and fast corners. Each case was worked from the
plan's figures and these records. No synthesis, layout or timing run was
made for this review, so every slack below is an estimate built from report
lines and Liberty tables.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Case
     - Severity
     - Change to the plan, or the reason for none
     - Covered by
   * - G1
     - Write queue and arbiter at 7.0496 ns. The failing write queue paths
       pass the arbiter's ``write_take``. On the tree stage's worst, from
       ``bank_read[1]`` through the bank's hold lookup, ``write_take``
       settles about 4.14 ns after the launch edge (6.32 ns on the
       ``u_arbiter`` path, launch clock 2.18 ns), and about 2.8 ns of select
       logic follow it to ``write_mask[0]`` (-0.584 ns). With the registered
       head copies only an AND-OR of four and a fanout buffer, about 0.7 ns,
       follow ``write_take``, so ``write_mask``, ``issued_swap`` and
       ``ready`` end near +1.5 ns. That part holds. The arbiter's failing path
       (``bank_read[1]`` to ``issue_addr[7]``, -0.009 ns) uses the same
       ``write_take`` and none of the queue's change. It loses 1.52 ns in
       two ``sg13g2_buf_1`` repeaters (0.460 and 0.581 ns) and a
       ``sg13g2_nor2_1`` (0.477 ns) on the way to the address registers
       under the macro pins, so the stage table's "gains from the write
       queue" is wrong. Sized drivers there would give about +1.0 ns.
     - moderate
     - The window stage's fix is the sizing of the ``write_take`` to
       ``mem_addr`` wire, not the queue. The plan should say so and tie it
       to the slow-cell rule once that rule is enforceable (G13).
     - Tree stage per-unit report of the grade's next run, with
       ``u_arbiter`` and ``u_write_queue`` at or above 0 ns.
   * - G2
     - Head copy after a take and a push in one cycle. Bank queue ``b``
       holds one part P1. In cycle t the arbiter takes P1 and the write
       pipeline pushes P2 into the same bank. P2 becomes the head at t + 1,
       but the next-head lookup at t reads ``bank_order`` at the slot that
       the push is still writing, so the registered swap, mask and
       last-part flag load P1's successor from before the push. P2 is then
       written with the wrong half mask or exchange, and ``ready`` may count
       the wrong release. The plan bypasses only a push into an
       empty bank queue. A drop (``bank_drop``) in the cycle of a push
       has the same hazard.
     - serious
     - Load the copy from the pushed part whenever the push lands in the
       slot that is the head in the next cycle, which is when the queue is
       empty or holds one part that is taken or dropped in that cycle.
     - Bounded equivalence with the 1.2 queue, deep enough to reach a take
       and a push on one bank in one cycle, first seen to fail on a copy
       without this bypass. Partition bench runs ``test=packing`` (half
       words at odd first columns) and ``test=workload``.
   * - G3
     - SRAM read into ``u_crossbar.bank_word``. The slow Liberty gives
       6.446 ns from ``A_CLK`` to ``A_DOUT`` at 10 fF (6.77 ns derated),
       so with 0.33 ns of setup and 0.25 ns of uncertainty the path is
       -0.30 ns with ideal clocks. A lead of 0.55 ns with 0.10 ns of
       derate gives +0.15 ns, which checks. The margin is thin on two
       counts that the plan leaves open. The derate of 0.10 ns needs the
       macro branch to leave the register tree after the common trunk of
       ``grade-place-1`` (0.075 ns of reconvergence credit, so 0.75 ns
       shared). Branching at the root costs up to 0.07 ns more. The
       access rises to 6.499 ns at 34 fF, 0.055 ns more derated. Together
       they leave about +0.03 ns, and the plan's gate of 0 ns at the tree
       stage leaves nothing for routing. The write data estimate into
       ``A_DIN`` (about 1.5 ns) scales the fast-corner hold path, which is
       the shortest. The setup path is the longest, through the entry
       select and the exchange mux, but ``A_DIN`` setup is negative (-0.94
       to -0.40 ns), so an estimated 3 ns of path still leaves about 3 ns
       after the lead.
     - moderate
     - State the lead as measured at the slow corner after routing
       (every macro clock pin at least 0.55 ns ahead of every
       ``bank_word`` register), give the branch point, keep each read
       register's ``A_DOUT`` load at 10 fF or less, and ask +0.10 ns of
       ``u_crossbar`` at the tree stage.
     - Tree stage per-unit report, then the partition's sign-off setup at
       the slow corner on ``bank_word`` and flat hold at ``A_DIN``.
   * - G4
     - Phase accumulator carry. In ``grade-place-1`` the carry chain of the
       fraction add reaches the compare about 3.34 ns after the launch edge
       (5.563 ns, launch clock 2.222 ns), and the compare and subtract
       behind it take 3.26 ns to ``position_1[33]`` (-0.321 ns). With the
       integer sums prepared for both carries only two select levels,
       about 0.45 ns, follow the carry, which gives about +2.5 ns. The
       ``pitch - N`` and ``2 * pitch - N`` registers fit 8 bits, because
       ``PITCH`` is U1.16 and ``N`` is 8 to 64. The accumulators
       ``pixel_pos`` and ``row_pos`` wrap the same way (add, then compare
       the integer part with ``N``), and the reports name only the worst
       of the 9 failing ``u_phase`` endpoints.
     - minor
     - Holds for ``position_g`` and ``position_b``. The plan should list
       all ``u_phase`` endpoints of the tree stage and give the
       accumulators the same select if they are among them.
     - Tree stage per-unit report with every ``u_phase`` endpoint, partition
       ``test=views``, ``test=edges``, ``test=sweep``, bounded equivalence.
   * - G5
     - Source input at 3.8 ns and the top's counters. The input delay counts
       from the late-derated mean arrival and the capture register is
       early-derated, so the tree costs 10% of its insertion plus the
       register's offset from the mean: 0.70 ns in ``grade-place-1`` (5.557
       against 4.855 ns), 0.49 ns in the hierarchical report of
       ``signoff-6`` and 0.55 ns in its flat check (4.744 against 4.197 ns).
       The plan's 0.35 ns puts the register exactly at the mean of a 3.5 ns
       tree. With the planned 0.3 ns spread the register can sit 0.15 ns
       early, and the head's input chooses among the port, the spare and
       its own value, one more level than the "one 2:1 select" unless the
       hold is a clock enable (about 0.25 ns). The path then keeps about
       +0.9 ns with the 3.5 ns tree and +0.8 ns with that of ``signoff-6``.
       The counter path ``late_q[2]`` to ``drop_count[15]`` failed by
       -0.109 ns because its launch clock came 0.61 ns after the capture's
       (5.610 against 5.001 ns). With the 8-bit carry and the tree's 0.3 ns
       spread it has about 3.3 ns of logic against 5.85 ns.
     - minor
     - Holds. The port table should count the register's offset from the
       mean and the keep select.
     - ``src_*`` slack in the top's sign-off and in the flat timing own
       check, top bench runs ``test=runahead``, ``test=holds``,
       ``test=traffic``, ``test=registers``.
   * - G6
     - Top register to a partition input past the keep-out. The plan takes
       partition 2 at 2.5 mm, but the farthest partition input is about
       3.9 mm from ``src_router`` (specification, *Port budgets of the
       partition*), in partition 3, also past the keep-out. In
       ``signoff-6`` the top's registers sat at 4.69 ns and the partitions'
       registers at 4.52 to 4.71 ns (own check of the partition clock
       balance), so the launch does not lag and the derate across the
       ``clk_core`` port is 0.05 x (4.69 + 4.71) = 0.47 ns. The top then
       uses 0.47 + 0.45 + 3.9 x 0.35 = 2.29 ns of the partition's 5.0 ns
       input budget (+2.7 ns), or +2.8 ns with the 3.5 ns tree. The
       partition side has 7.0496 - 5.0 - 0.25 - 0.37 = 1.43 ns, less 0.21 ns
       of its own derate (10% of its 2.08 ns tree, which the plan writes as
       none) and 0.35 ns of input select, so +0.87 ns, not +1.08 ns. The
       plan's +4.4 ns is against a flat 6.43 ns that neither sign-off
       applies. Its 3.5 ns tree rests on 1.40 ns to partition 3's pin at
       placement parasitics, while the routed partitions of ``signoff-6``
       arrived near 4.6 ns.
     - minor
     - Holds. The port table should give partition 3 against the 5.0 ns
       budget, the partition input derate, and the tree target as the
       partitions' routed arrival, with the 0.47 ns derate as the design
       case.
     - Flat timing own check at the slow corner, the top's sign-off against
       the partition views, the partition's port budgets in its sign-off,
       the top tree latency report.
   * - G7
     - Hold on the ``scan_en`` port and the test controls' exception. The
       port hold is +0.004 ns fast (own check, ``signoff-5`` and
       ``signoff-6``). The plan holds it by "no resizing" but names no
       means, and the synchronizer's clock hangs on the ``clk_test`` tree
       that also feeds the core clock mux, which the top tree work
       rebuilds, so a move of a few ps fails it. The multicycle on
       ``test_mode`` and ``scan_en`` in the flow SDCs needs its hold
       multiplier. A setup multiplier N alone moves the hold check N - 1
       periods later, and the hold repair would pad every ``RESET_B`` and
       ``SCE`` pin. The flow SDCs leave both controls free so that the flow
       repairs the scan enable tree, so N must stay at 4 or below (28.2 ns
       within the 29.75 ns that the 40 ns shift phase leaves after its
       10 ns budget and the uncertainty).
     - moderate
     - Give the ``scan_en`` port path a hold margin of 0.05 ns in the flow's
       repair, or fix its port buffer and first synchronizer stage. Write
       the exception as setup 4 and hold 3 with its reason.
     - ``make sta-scan-enable`` at both corners as a gate of the grade's
       runs, the tree stage without ``RESET_B`` or ``SCE`` failures and
       with its hold repair area reported.
   * - G8
     - Output hold at the fast corner (missed). The hold table has the
       source input but not the outputs with a 0 ns minimum, ``src_ready``
       (``src_*`` output budget 3.8 ns) and ``out_*``. The reference is
       the late-derated mean, so a port register 0.15 ns early on the mean
       of a top tree of about 1.6 ns at the fast corner needs 0.15 + 0.16 +
       0.05 = 0.36 ns of clock to output and port buffer, about what a
       ``sg13g2_sdfrbpq_1`` and a buffer give there (0.13 to 0.24 ns and
       0.05 to 0.10 ns). The own checks of 1.2 before routing gave
       -0.183 ns at ``src_ready`` at the fast corner.
     - moderate
     - Add ``src_ready`` and ``out_*`` to the hold table with a rule: the
       port register at or after the mean, or a hold cell allowed behind
       it and counted in the setup table.
     - Top sign-off hold at the fast corner on ``src_ready`` and ``out_*``,
       flat timing own check at the fast corner.
   * - G9
     - Shift and capture at 25 MHz. The 40 ns phases, the 10 ns budgets and
       the lockup latches (10 ns hold, closed for 20 ns) do not depend on
       the core period, and ``signoff-6`` had +3.195 ns (top) and +9.077 ns
       (partition) of setup in both modes. Capture hold at partition 3's
       inputs was +0.062 ns with the launch 0.220 ns after the pin, so the
       plan's rule of 0.20 ns leaves +0.042 ns. The core period does reach
       the chain ends in function mode. ``scan_out*`` has a 2.1 ns output
       budget, and the chain's lockup latch opens on the falling edge, so
       the latch, the port buffer and the derate share 7.0496 / 2 - 2.1 -
       0.25 = 1.17 ns (1.88 ns at 8.4595 ns). The path was not among the
       failing endpoints of ``grade-place-1``, but its slack is not
       reported.
     - minor
     - Holds for the test modes. The port table should add ``scan_out*``
       in function mode as a half-cycle path.
     - Sign-off of both levels in shift and capture at every corner,
       ``make sim-scan``, function-mode setup on ``scan_out*``.
   * - G10
     - IR at the new gather power. 0.823% x 1.20 x 1.02 = 1.01% at the top
       against its locked share of 1.2% (0.19% left, about 19% more
       power), and 0.113% to 0.14% in the partition against 0.4%. At 1.25
       times the power the levels add to (1.01 + 0.14) x 1.25 = 1.44%
       against 2%. The sign-off judges each level at the workload's own
       power against its share, which already holds the factor 1.25
       (specification, *Power grid and IR budget*), and the grade's design
       files run the workload at 7.0496 ns as the power check asks. Shift
       stays at 0.250%.
     - none
     - Holds.
     - IR and power in the sign-off of both levels, gather and shift.
   * - G11
     - Latency at window depth 4. 15 cycles, 11 + 4, are 105.7 ns at
       7.0496 ns. No change adds a stage on the pixel path, because the row
       count's move acts on ``lead`` at the source side only, and the 40
       blanking cycles before a swap still exceed the latency.
     - none
     - Holds.
     - Partition ``test=workload`` (``latency_cycles`` 15,
       ``window_depth`` 4), goal ``latency_over_window``.
   * - G12
     - Utilization at the fixed outline. The figures check: 53% of
       2,092,490 um2 less 600,410 um2 of macros allows 508,610 um2, and
       503,690 um2 at the tree stage is 52.76%. The 1,400 um2 left after
       the RTL changes is a tree-stage figure. In 1.2 a tree-stage database
       of the same 25,676-cell netlist had hold buffers at 1.01% of cell
       area (own checks, *Final checks before routing*) and the signed-off
       partition 1.82%, about 3,700 um2 more. The grade's tree stage is at
       1.16% (5,862 um2). If its hold cells grow the same way the
       partition reaches about 510,600 um2 (53.09%) before any routing
       repair, unless the recovery returns more than 2,000 um2. None of the
       three recovery items is measured, and the worst flat ``A_DIN`` hold
       path of ``signoff-6`` had no hold cell, so the macro lead may return
       little.
     - serious
     - Measure the recovery before the RTL changes go in (the downsizing
       pass and the test-control exception are flow changes that run on
       the released RTL), count the growth of hold cells after the tree,
       and name a fallback if the sum comes short.
     - The grade's next tree and routed runs with their repair areas, the
       own check's utilization at or below 53%.
   * - G13
     - Slow cells against the slew cap (missed). The plan caps data slew at
       0.5 ns to meet "no cell above 0.45 ns", but the tree stage of
       ``grade-place-1`` has cells that pass the cap and break the rule: a
       ``sg13g2_nand3b_1`` of 0.470 ns at 0.483 ns of output slew, a
       ``sg13g2_buf_1`` of 0.460 ns at 0.442 ns, each driven by a slew well
       under the cap. The plan's check of the per-unit report would
       fail on a layout that the flow considers repaired.
     - minor
     - Cap the data slew at about 0.35 ns, where a ``sg13g2_buf_1`` stays
       near 0.38 ns, or make 0.45 ns a guide and judge the stages by their
       slack.
     - Placed and tree stage per-unit reports.

The review also recomputed and found sound: the frame and clock figures
(4256 x 2222 x 60 Hz = 567.41 MHz, a quarter of it 141.85 MHz, 7.0496 ns),
the stage budget's sums (5.84, 5.85, 5.63 and -0.40 ns), the derate of the
worst partition path of ``signoff-6`` (1.29 and 1.52 ns of its own clock,
0.067 ns of credit, 0.14 ns), the flop's setup and clock to output against
the report lines, the power scale (1.20, 322 mW and 75 mW), and the area
percentages of the plan's table.

The review left the plan unchanged and listed the points below. The plan
was then changed in each of them, with the cross-level derate at 0.47 ns in
its stage budget (5.51 ns of logic between the levels), the column and word
accumulators left to the repair, the 0.45 ns cell limit made a guide (G13),
and the reset taken off data-path registers as the area fallback (G12):

* The window stage's fix is the sizing of the ``write_take`` to ``mem_addr``
  wire (G1).
* The head copy's bypass covers a push into the slot that becomes the head,
  including a take or drop of the only part in the same cycle (G2).
* The macro lead is specified as measured after routing, with its branch
  point, the read register's load and a tree-stage target of +0.10 ns (G3).
* Every ``u_phase`` endpoint of the tree stage is listed (G4).
* The port table counts the register offset, the keep select, the partition
  input derate, partition 3 at 3.9 mm against the 5.0 ns budget and
  ``scan_out*`` in function mode, and carries 0.47 ns as the design case of
  the cross-level derate (G5, G6, G9).
* The ``scan_en`` port path gets a hold margin in the flow, and the
  test-control exception is setup 4 and hold 3 (G7).
* The hold table adds ``src_ready`` and ``out_*`` (G8).
* The area recovery is measured and the growth of hold cells after the tree
  is counted before the RTL changes, with a fallback (G12).
* The slew cap follows the slow-cell rule, or the rule becomes a guide
  (G13).

Release 2.0 plan: results of the first full pass
------------------------------------------------

Each row of the grade's review was covered by a test or run of the first
full pass. The runs are recorded in ``runs/grade-pass.rst``,
``runs/grade-flow-region.rst`` and ``runs/grade-flow-top.rst``. Sign-off
figures come from ``grade-pass-1``, whose partition was 1.44 um wider than
release 1.2's, unless ``grade-pass-2`` is named.

.. list-table::
   :header-rows: 1
   :widths: 4 32 64

   * - #
     - Covered by
     - Result
   * - G1
     - Tree stage per-unit report, ``grade-int-1``
     - Holds. ``u_arbiter`` and ``u_write_queue`` have no failing endpoint
       at the tree stage (partition +0.064 ns). The arbiter's path was a
       chain of 26 ``sg13g2_buf_1`` rebuffers that the setup repair strung
       (``region-grade-2``); the tree stage now removes such chains and
       repairs by sizing. A ``sg13g2_nand3_1`` driving 76 fF stays on it
       (``region-grade-4``).
   * - G2
     - ``make equivalence``, the partition bench
     - Holds. The grade's write queue equals release 1.2's for 11 cycles
       from reset, with a take and a push on one bank holding one part
       reached at cycle 5. The copy without the bypass
       (``write_queue_no_bypass.sv``) differs at cycle 7, and on the locked
       bench it fails 7 of 12 partition runs on the queue's own assertion
       and 6 on pixel data with that assertion removed.
   * - G3
     - Tree stage report, sign-off setup, the routed lead
     - Holds. Lead 0.752 ns at the tree stage (``region-grade-4``,
       ``u_crossbar`` +0.465 ns). After routing (``grade-pass-1``, the
       finish stage's parasitics, slow corner) the macro clock pins are
       reached at 1.20 ns and the earliest ``bank_word`` register at
       1.86 ns, a lead of 0.66 ns, and the SRAM read path has +0.47 ns.
       ``A_DOUT`` loads at most 6.7 fF. The lead is measured by hand, not
       by a check of the flow.
   * - G4
     - Tree stage per-unit report, partition bench, ``make equivalence``
     - Holds. No ``u_phase`` endpoint fails at the tree stage
       (``grade-int-1``). The phase unit equals release 1.2's for 10 cycles
       from reset with the configuration held, and differs for one edge
       after a change of ``PITCH`` or ``N`` (plan, *As built*). The row and
       pixel accumulators were left as they were.
   * - G5
     - The top's sign-off, top bench runs
     - ``src_*`` meet their budgets in ``grade-pass-1``: the top's only
       setup miss is the scan link of G9. The top bench passes every run.
   * - G6
     - Top sign-off against the partition views, flat timing
     - Flat timing of ``grade-pass-1`` passes every mode and corner but
       function mode at the slow corner, where it fails -0.556 ns on the
       scan link of G9. The partition side of the inputs holds: the
       partition signs off its port budgets at both clocks.
   * - G7
     - ``flow/test_controls.tcl`` in ``make check-layout``, the tree stage
     - The multicycle is setup 4 and hold 3 in both flow SDCs, and the
       check fails on five periods and on a missing hold multiplier. The
       tree stage has no ``RESET_B`` or ``SCE`` failure (``region-grade-4``,
       hold repair 4,719 um2). The ``scan_en`` port hold is +0.245 ns at
       the fast corner (``make sta-scan-enable``, ``grade-pass-1``), above
       the 0.05 ns margin. The same check misses setup in shift from the
       alignment register to the partitions' ``SCE`` pins by up to
       -3.484 ns at the slow corner: with the multicycle the repair leaves
       the scan enable tree slower than the shift phase allows. Missed.
   * - G8
     - Top sign-off hold, fast corner
     - ``src_ready`` +0.279 ns and ``out_*`` +0.508 ns at the tree stage
       (``top-grade-4``); the top's sign-off hold passes in
       ``grade-pass-1``.
   * - G9
     - Sign-off in shift and capture, ``make sim-scan``
     - Missed in function mode. The scan links between partitions and from
       the top's lockup latches into partition 0 miss setup, by up to
       0.334 ns from partition 2 to partition 3 (11 endpoints, every one a
       ``scan_in`` pin, ``grade-pass-1``). That link it has half a period and partition 2's pin sees
       the falling edge 0.59 ns after partition 3's sees the rising one.
       Shift and capture pass, and every chain shifts intact on the final
       netlists.
   * - G10
     - IR in the sign-off of both levels
     - The partition's grid and IR checks pass at both workloads
       (``grade-pass-1``).
   * - G11
     - Partition bench
     - Holds. ``latency_cycles`` 15 at ``window_depth`` 4.
   * - G12
     - Tree and global route areas, sign-off cell area
     - Holds. 489,812 um2 at the tree stage (hold cells 0.86%), 494,036 um2
       at global route after 2,725 um2 of downsizing, and 497,091 um2 at
       sign-off (``grade-pass-1``), under 506,000 um2. The reset fallback
       was not needed.
   * - G13
     - Placed and tree stage per-unit reports
     - The 0.45 ns cell limit is a guide. Stages are judged by slack.
