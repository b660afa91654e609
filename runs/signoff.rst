Runs of make signoff
====================

``make signoff THREADS=8 SIGNOFF_JOBS=7`` in a clone of the repository with
an empty ``build/``: both levels from the RTL to GDS and their hand-off
views, the top against the partition's final views, the scan, BIST and
four-state simulations on the final netlists, ``signoff run --record`` on
both levels for both workloads, then ``make own-checks``.

signoff-1
---------

Commit ``37a5cbc``, in a separate clone, where the sign-off
command found no locked limits to compare (``lock`` N/A in all four runs).
It took 122.6 minutes: the partition 22.8 minutes to its views (an earlier
``make route views`` in the same clone, byte for byte the partition of
``region-route-7`` but for the GDS time stamp), the top about 12 minutes,
and the top's sign-off runs 78 minutes each, most of it DRC.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Not passed
   * - ``mvi_region``
     - SIGNOFF OPEN
     - slack, clocks, electrical (pending rows)
   * - ``mvi_region-shift``
     - SIGNOFF OPEN
     - the same
   * - ``mvi_top``
     - SIGNOFF FAIL
     - electrical (6 slew pins without a row); ir, slack, sdc, levels open
   * - ``mvi_top-shift``
     - SIGNOFF FAIL
     - power and ir stopped: ``Error: can't set "clock": variable is
       array`` in sign-off's power step, which reads the top's shift SDC;
       that SDC kept its phase references in a Tcl array named ``clock``.
       Renamed to ``phase_reference`` in ``3b7be29``.

DRC and LVS passed at both levels in all four runs (the top's DRC 4,711 s).
The simulations passed: scan through every chain at both levels (the top's
8 chains of 2,044 to 2,048 flops, one aligned capture edge per partition),
BIST with and without the stuck bit, and no unknown control output after
reset. Own checks: utilization 53.41% against 53% (fail), the top's
partition clock balance 0.18 ns against 0.169 ns (fail), flat timing setup
-0.380 ns (the partition's read path) and hold -0.066 ns at
``u_src_router.spare_entry[77]_reg/SCD`` at func/fast, -0.027 ns in shift
and -0.043 ns in capture at the fast corner (fail); the scan path across
the partitions that missed by 0.72 ns in ``top-route-3`` met. ``check_ir.py``
failed, since the top's shift run had no IR figure.

signoff-2
---------

Started at commit ``99f5b66`` in a clean clone, where the
sign-off command compared the locked limits (``lock`` passed). Two commits
that change only top files were pulled into the clone while it ran:
``4eeeddc`` (functional hold after the test-mode sessions) before the top's
first stage, and ``3b7be29`` (the SDC array renamed) after the top was
built. The top's shift-workload run had stopped on the SDC array as in
``signoff-1``; it was stopped and run again by hand with the same command
line as ``make`` gives, after ``3b7be29``, and the IR own check was run again
by hand after it, with ``check_ir.py`` as changed in ``3fe0249`` (it now
reads an IR check whose misses are all pending). The whole target took
174.5 minutes with two other runs on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Not passed
   * - ``mvi_region``
     - SIGNOFF OPEN
     - slack, clocks, electrical (pending rows)
   * - ``mvi_region-shift``
     - SIGNOFF OPEN
     - the same
   * - ``mvi_top``
     - SIGNOFF FAIL
     - slack: setup -0.102 ns at one endpoint, with no row then, and the
       hold row under which nothing failed; ir, electrical, sdc and levels
       open
   * - ``mvi_top-shift``
     - SIGNOFF FAIL
     - the same slack items, and the IR rows under which nothing failed (the
       shift workload's drop is within the level's share)

The pending rows committed in ``3fd5211`` and after list exactly what these
runs found; the runs were not repeated with them. DRC and LVS passed in all
four runs (the top's DRC 6,106 s and 5,355 s). Power: partition 62.6 mW
(gather) and 18.6 mW (shift), top with four partitions 267.2 mW and
84.4 mW. IR: partition 0.98 mV and 0.26 mV, top 17.2 mV and 5.2 mV, worst
rail each.

Simulations on the final netlists passed: scan at both levels (the top's 8
chains through the top and four partitions, one aligned capture edge per
partition, 13,096 flops captured), BIST with and without the stuck bit, and
no unknown control output in 1,044 cycles after reset.

Own checks: utilization 53.27% against 53% (fail); the top's hold buffers
6.28% of its cell area; channels, keep-out, pin sides and taps pass; the
partition clock balance 0.234 ns against 0.169 ns (fail); flat timing
setup -0.379 ns at func/slow and hold -0.124 ns at func/fast and
capture/fast, both the partition's own misses, -0.009 ns in shift at the
fast corner (fail); IR of both levels at 1.25 times each workload's power,
at most 22.76 mV (VSS, gather) against 24 mV (pass, run by hand as above).

Sign-off excerpts: ``excerpts/signoff-2-mvi_region.txt`` and
``excerpts/signoff-2-mvi_top.txt``.

signoff-3
---------

Commit ``348fb10`` in a clean clone. The partition was built
to its views with the ECO (four rounds, 52 cells added, nothing left over
its limits in the ECO's own checks), and the top to its detailed route in
46.6 minutes in all. The top's first ECO round then crashed:

::

   8# rsz::Resizer::insertBufferAfterDriver(odb::dbNet*, odb::dbMaster*, ...)
   9# rsz::insert_buffer_after_driver_cmd(sta::Net*, sta::LibertyCell*, ...)
   Segmentation fault
   make[1]: *** [flow/mvi_top.mk:115: build/mvi_top/10_eco.odb] Error 1

``insert_buffer -net`` without ``-buffer_name`` crashed while making a name
for the buffer that the ECO puts beside a driver that has no larger cell.
The ECO's buffers now get names of their own round (``d09cd8f``), and the
same round then ran past that point on the same database. No sign-off run
was made on ``signoff-3``.

signoff-4
---------

Commit ``dfa5123`` in a clean clone, ``make signoff
THREADS=8 SIGNOFF_JOBS=7``, with nothing pulled in while it ran and the
pending list as committed (no sign-off rows). It took 130.4 minutes, the
top's DRC about 53 minutes in each of its runs. Every step passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``mvi_region``
     - SIGNOFF PASS (29 passed)
   * - ``mvi_region-shift``
     - SIGNOFF PASS (29 passed)
   * - ``mvi_top``
     - SIGNOFF PASS (30 passed, levels included)
   * - ``mvi_top-shift``
     - SIGNOFF PASS (30 passed)

Partition: setup +0.149 ns and hold +0.049 ns, worst of every mode and
corner, clock slew 138.8 ps, utilization 52.51%, cell area 498,403 um2,
power 61.5 mW (gather) and 18.3 mW (shift), IR drop 0.113% and 0.030%,
coverage 100% of lines and branches, mutants 86.7% and 95.0% of control.
Top: setup +0.074 ns and hold +0.062 ns, clock slew 128.4 ps, power with the
partitions 263.2 mW and 83.6 mW, IR drop 0.823% (9.87 mV) and 0.250%, die
5,122.08 x 2,562.84 um. DRC and LVS clean at both levels.

Simulations on the final netlists passed: scan at both levels (8 chains
through the top and four partitions, one aligned capture edge per
partition, 12,789 flops captured), BIST with and without the stuck bit
(``BIST_FAIL`` 0x0200), and no unknown control output in 1,044 cycles.

Own checks passed: partition utilization 52.51% and hold buffers 1.82%, top
hold buffers 5.20%, channels, keep-out, pin edges and taps, partition clock
balance (partition registers at 4.524 to 4.713 ns against the top's at
4.686 ns, within 0.169 ns), flat timing in every mode and corner (worst
setup +0.018 ns at ``u_src_router.even_col[8]_reg/D``, func/slow, worst
hold +0.051 ns at ``u_region1/u_bank1.u_macro/A_DIN[29]``, func/fast), and
IR of both levels at 1.25 times each workload's power, at most 14.04 mV
(VSS, gather) against 24 mV. ``make ir-maps`` wrote ``runs/ir/mvi_*`` and
``make handoff`` gathered the views with their manifest.

The scan enable timing session (``make sta-scan-enable``) came in after
``dfa5123`` and is not part of this run. Sign-off excerpts:
``excerpts/signoff-4-mvi_region.txt`` and ``excerpts/signoff-4-mvi_top.txt``,
which ``make excerpts`` wrote later from the same run folders with the worst
paths below in full.

Worst paths
~~~~~~~~~~~

Each level's worst setup path at func/slow and worst hold path at the fast
corner over the three modes, and the flat timing's worst setup and hold over
every mode and corner. Each was picked by slack over all path groups, and it
agrees with the slack figure of the run's report, or for the flat timing
with the own check's log.

.. list-table::
   :header-rows: 1

   * - Path
     - Where
     - Group
     - Slack
   * - ``u_arbiter.issue_addr[0]_reg`` to ``u_write_queue.issued_swap_reg/D``
     - partition, func/slow
     - ``core_clk``
     - +0.149 ns
   * - ``wr_view[2]`` to ``u_input.skid_view[2]_reg/D``
     - partition, func/fast (the same in shift and capture)
     - ``core_clk``
     - +0.049 ns
   * - ``src_col[7]`` to ``u_src_router.even_col[8]_reg/D``
     - top, func/slow
     - ``core_clk``
     - +0.074 ns
   * - ``u_src_router.wr_data[41]_reg`` to ``u_region3/wr_data[41]``
     - top, capture/fast
     - ``capture_clk3``
     - +0.062 ns
   * - ``src_col[7]`` to ``u_src_router.even_col[8]_reg/D``
     - flat, func/slow
     - ``core_clk``
     - +0.018 ns
   * - ``u_region1/u_write_queue.entry_data[221]_reg`` to
       ``u_region1/u_bank1.u_macro/A_DIN[29]``
     - flat, func/fast (the same in both banks of every copy)
     - ``core_clk``
     - +0.051 ns

The partition's setup path is limited by its logic depth and by two weak
cells on it. It goes through 27 cells after the arbiter's address flop,
which take 7.12 ns of the 7.73 ns from clock pin to ``D``. The repair's
fanout buffer ``fanout12814`` is a ``sg13g2_buf_1`` driving 170 fF to eight
loads, with a 1.07 ns output slew, and takes 0.907 ns. The inverter after
it takes 0.576 ns on that slew, and a ``sg13g2_nor4_1`` driving three loads
takes 0.850 ns. These three cells are 2.33 ns of the path, while the other
24 average 0.2 ns each. The clock adds nothing: the capture flop's clock
arrives 19 ps after the launch flop's. A larger fanout buffer and a faster
four-input NOR are where setup margin would come from first.

The partition's hold path is a port input with two cells, a ``sg13g2_buf_4``
input buffer and a ``sg13g2_mux2_1``, 0.146 ns from the port to
``D``. Its budget starts from the mean clock arrival (0.829 ns at
``u_output.out_rgb[27]_reg/CLK``), and the capturing register's clock
arrives 0.148 ns later, at 0.978 ns. That clock skew takes up the data
path's delay. The 0.05 ns hold uncertainty and a library hold time of
-0.101 ns leave +0.049 ns.

The top's setup path is also a port input, ``src_col[7]``, with its 3.8 ns
budget counted from the mean arrival of the top's clock, 4.687 ns. Three
things limit it. The capture register's clock arrives at 4.194 ns, 0.493 ns
before the mean from which the budget is counted. A
``sg13g2_dlygate4sd3_1`` hold cell (``hold6851``) directly behind the port
takes 0.605 ns, which the hold repair put in against the port's 0 ns
minimum budget. And a ``sg13g2_o21ai_1`` drives 88.5 fF with a 1.34 ns
slew and takes 1.12 ns, after which the ``sg13g2_nand2_2`` takes 0.749 ns.
The data path from the port is 3.50 ns in eight cells. Both clock arrivals
include 21 ``delaybuf`` stages and the test clock mux ahead of the top's
register tree (3.43 ns at ``clkbuf_regs_0_core_clk``), which bring the
top's registers to the partitions' clock arrival.

The top's hold path runs in capture mode from a top register on
``capture_clk0`` to partition 3's input pin, with no cell in between: the
flop's clock-to-output and the wire take 0.265 ns. The two ends have their
own generated capture clocks, from ``phase_q[0]`` and ``phase_q[3]``. The
launch register's clock arrives at 1.526 ns through the top's clock tree,
and partition 3's ``clk`` pin at 1.306 ns through nine ``sg13g2_buf_16``
wire buffers across the top. The partition's fast view requires 0.381 ns
of hold at the pin, which carries the partition's internal clock insertion.
With no cell on the path, the margin is what the launch clock's 0.220 ns
lead over the partition's pin and the 0.265 ns clock-to-output leave over
that hold time and the 0.05 ns uncertainty. Clock skew between the top's
register tree and the partition's clock insertion limits this path.

The flat worst setup is the top's worst setup path. The data path from the
port (3.501 ns) and the capture clock (4.194 ns) are the same to 1 ps in the
flat session, which counts the port's budget from a mean clock arrival of
4.743 ns instead of 4.687 ns. The 0.056 ns less slack is that difference
alone.

The flat worst hold is a write data path into an SRAM, which the
partition's own run also reports at +0.051 ns. Four cells of logic, a
``sg13g2_buf_1`` placement buffer driving 96 fF and a channel buffer take
0.591 ns from the flop's clock pin to ``A_DIN[29]``. The SRAM's clock pin
arrives 0.266 ns after the launching flop's (0.151 ns of it is common path
and is given back), and the SRAM's fast library requires 0.375 ns of hold at
``A_DIN``. The SRAM's hold time is the limit. The same flop feeds both
banks, and these paths in all four partition copies, in func and capture
mode, are within 1 ps of each other.

signoff-5
---------

Release 1.1. Commit ``f698211`` in a clean clone, ``make signoff THREADS=8
SIGNOFF_JOBS=7``, with nothing pulled in while it ran and the pending list
as committed (empty). The design is that of ``dfa5123``: ``rtl/``,
``constraints/``, ``flow/``, ``designs/`` and the sign-off configurations
did not change, and the commits between add bench segments, test cases,
the mutant proofs and records. It took 174.3 minutes (23:20:33 to 02:14:48
UTC), beside three to four solver runs of the open mutant proofs on other
cores. Every step passed (``make signoff: every step passed``).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``mvi_region``
     - SIGNOFF PASS (29 passed)
   * - ``mvi_region-shift``
     - SIGNOFF PASS (29 passed)
   * - ``mvi_top``
     - SIGNOFF PASS (30 passed)
   * - ``mvi_top-shift``
     - SIGNOFF PASS (30 passed)

The figures that the runs record in ``runs/signoff.csv`` came out equal to
those of ``signoff-4`` (the file did not change). The sign-off excerpts of
the two runs, with the worst slack of each mode and corner, power, IR drop
and the worst paths, differ only in the seconds that each check took, and
the clock slews (138.8 ps and 128.4 ps) are as in ``signoff-4``. What changed
is the function side: the partition's mutants are 93.3% of all (86.7% in
``signoff-4``, the scheduled frame of ``test=limits``) and 95.0% of
control, and the top's are 86.7% of all and 90.0% of control (80.0%, with
``test=registers`` and ``test=capture``). The top's coverage is 99.6% of
lines and 99.4% of branches (99.4% and 99.1%); the four lines and two
branches left are in ``rtl/reg_file.sv`` (lines 362, 363, 398 and 399).
Survivors at the default seed: partition 8, 11 and 92, top 4, 13, 27, 29,
103 and 105.

Simulations on the final netlists passed as in ``signoff-4``: scan at both
levels (12,789 flops captured at the top, 2,850 in the partition), BIST
with and without the stuck bit (``BIST_FAIL`` 0x0200), and no unknown
control output in 1,044 cycles.

Own checks passed with the figures of ``signoff-4``: hold buffers 1.82% and
5.20%, utilization 52.51%, channels 39.84 um, partition clock balance (4.524
to 4.713 ns against 4.686 ns), flat timing (setup +0.018 ns at
``u_src_router.even_col[8]_reg/D``, func/slow; hold +0.051 ns at
``u_region1/u_bank1.u_macro/A_DIN[29]``, func/fast) and the IR of both
levels (at most 14.04 mV, VSS, gather). The scan enable timing, now part of
the own checks, gave hold from the ``scan_en`` port +0.004 ns fast and
+0.078 ns slow, setup +4.377 ns, setup from the alignment register at least
+6.584 ns, hold to the phase clocks at least +7.117 ns and to ``test_clk``
+0.204 ns, with all 16,360 scan flops reached. The five mutant proofs
passed, 5 of 5 in 567.9 s. The IR maps came out as committed, and the
hand-off gathered 26 views of both levels at ``f698211`` (clean).

``signoff run --release`` on each level, against the same databases,
after ``make signoff`` (ended at 02:31:08 UTC):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run --release signoff/mvi_region.toml``
     - SIGNOFF PASS (30 passed)
   * - ``signoff run --release signoff/mvi_top.toml``
     - SIGNOFF PASS (31 passed)

Sign-off excerpts: ``excerpts/signoff-5-mvi_region.txt`` and
``excerpts/signoff-5-mvi_top.txt``, written by ``make excerpts`` from the
run folders. Their worst paths are those of ``signoff-4`` above, cell for
cell and to the picosecond.

signoff-6
---------

Release 1.2. Commit ``e08a558`` in a clean clone, ``make signoff THREADS=8
SIGNOFF_JOBS=7``, with the pending list as committed (empty). From 1.2 on,
``make signoff`` builds the partition and the released top as before, makes
the ECO'd top from the released routed top (``make eco-route eco-handoff``),
and signs off the partition and the ECO'd top. It took 184.7 minutes
(06:26:48 to 09:31:31 UTC), beside the last sign-off run of the ECO's
development for its first 80 minutes and a ``make check`` for its first 24.
Every step passed (``make signoff: every step passed``).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``mvi_region``
     - SIGNOFF PASS (29 passed)
   * - ``mvi_region-shift``
     - SIGNOFF PASS (29 passed)
   * - ``mvi_top-eco``
     - SIGNOFF PASS (31 passed; ``rebuilt``, ``faults`` and ``record`` not
       applicable)
   * - ``mvi_top-eco-shift``
     - SIGNOFF PASS (31 passed; the same)

The partition's figures in ``runs/signoff.csv`` are those of ``signoff-5``
(the file's rows for ``mvi_region`` did not change), and its excerpt differs
only in the order and seconds of the checks. The ECO'd top's runs recorded
rows of their own. Against the released top of ``signoff-5``: setup +0.073
ns (was +0.074 ns, func/slow, ``u_src_router.even_col[8]_reg/D``), hold
+0.062 ns (the same), clock slew 128.5 ps (128.4 ps), power 263.2 mW, IR drop
0.823%, 7,213 cells after synthesis (7,149), coverage 99.6% of lines and
99.4% of branches, mutants 86.7% of all and 90.0% of control, as in 1.1. The
frozen figures are ``cells_moved`` 0, ``cells_added`` 112, ``cells_removed`` 69,
``cells_resized`` 0 and ``nets_rerouted`` 429 (*Sync polarity ECO on the routed
top*).

Simulations on the final netlists passed: scan at both levels through
chains of 2,044 to 2,049 flops at the top (12,948 flops captured, 2,850 in
the partition), BIST with and without the stuck bit (``BIST_FAIL`` 0x0200),
and no unknown control output in 1,044 cycles.

Own checks passed on the partition and the ECO'd top: hold buffers 1.82%
and 5.18%, utilization 52.51%, channels 39.84 um, the keep-out clear, the
power sources of the released grid, partition clock balance (4.524 to 4.714
ns against 4.687 ns), flat timing (setup +0.017 ns at
``u_src_router.even_col[8]_reg/D``, func/slow; hold +0.051 ns at
``u_region0/u_bank1.u_macro/A_DIN[29]``, func/fast), the IR of both levels
(at most 14.04 mV, VSS, gather) and the scan enable timing (hold from the
``scan_en`` port +0.004 ns fast and +0.078 ns slow, all 16,364 scan flops
reached). The six mutant proofs passed. The hand-off gathered 26 views,
the top's from the ECO'd database and the run ``mvi_top-eco``, at
``e08a558`` (clean).

``signoff run --release`` on the partition and on the ECO'd top, against the
same databases and side by side, after ``make signoff`` (ended at 09:44:23
UTC):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run --release signoff/mvi_region.toml``
     - SIGNOFF PASS (30 passed)
   * - ``signoff run --release signoff/mvi_top_eco.toml``
     - SIGNOFF PASS (32 passed)

Sign-off excerpts: ``excerpts/signoff-6-mvi_region.txt`` and
``excerpts/signoff-6-mvi_top-eco.txt``, written by ``make excerpts`` from the
run folders. The IR maps of the ECO'd top are under ``ir/mvi_top-eco`` and
``ir/mvi_top-eco-shift``; their caption names both databases that the run
read, the frozen start among them.
