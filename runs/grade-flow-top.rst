Top flow at 7.0496 ns: tree balance, shadow gate split and hold rules
=====================================================================

The top of the 141.85 MHz grade (``mvi_top_142``) was taken through placement
and its clock tree with the released RTL, against the interim views of the
partition's clock tree database. Every run below is ``make GRADE=142
THREADS=4 top_place build/mvi_top_142/reports/cts_units.txt`` on the
commit that its row names. Figures are at the slow corner with
placement parasitics unless a fast corner is named. The reference,
``top-grade-0``, is the released flow at ``293d337``, which gave the figures
of ``grade-place-1`` again (placed +0.018 ns, tree stage -0.334 ns).

Diagnosis
---------

Two traps in the tree stage of ``top-grade-0`` had been read as one. The
tree builder's latency balance pads every path that leaves its root ahead
of the latest sink: 20 ``delaybuf`` cells in front of the core clock mux
(2.1 ns) and 7 in front of partition 0's mux. The flow then puts
``sg13g2_buf_8`` cells in front of every partition pin until the partitions
meet the top's registers (20 buffers), so everything ends at 4.84 ns. The
plan's 3.5 ns target rests on a misreading of the tree reports of
``grade-place-1``. Those reports load both corners in one session. The
1.40 ns at partition 3's pin and the 1.89 ns lowest register are fast corner
figures, and the 5.19 ns is a slow one. At the slow corner, after the tree
builder and before the flow's buffers, partition 3's pin is reached at
2.78 ns, because the clock muxes sit at the west edge and the pin lies
4.2 mm east. With the view's 1.88 ns of mean tree, partition 3's registers
are clocked at 4.65 ns.

.. code-block:: text

   top-grade-0, 8_cts, slow:  core_clk registers 4.660 to 5.192 ns, mean 4.838 ns
   top-grade-0, 8_cts, fast:  core_clk registers 2.098 to 2.354 ns, mean 2.168 ns
   partition u_region3 clock 4.840 ns against top registers at 4.840 ns

The tree stage's own setup repair strings ``sg13g2_buf_1`` rebuffer cells on
a path and then fails on it. The first placement with the new flow SDC put
53 of them on ``miss_count[1]`` (-1.222 ns), and the tree stage put 24 on
``drop_count[12]`` (-0.44 ns).

Changes
-------

- Flow SDC: ``test_mode`` and the alignment register
  (``u_test_clocking.staggered_reg``) to ``core_clk`` and ``reg_clk`` take a
  multicycle of setup 4 and hold 3 (28.2 ns, inside the 29.75 ns of a shift
  phase), in place of single-cycle timing and the false path. The tree
  stage stops when a sign-off mode SDC no longer holds ``test_mode`` by case
  analysis. ``tests/cases/checks/test_mode_free`` leaves it free in shift,
  and the stage stops on it: ``Error: top_cts.tcl, 46
  tests/cases/checks/test_mode_free/shift.sdc does not hold test_mode by
  case analysis``. The alignment register's paths rest on the
  ``capture_tb`` assertion and the scan enable own check. No proof of
  ``test_mode`` being steady over four periods was written.
- Placement and tree stage: rebuffer cells that drive or are driven by
  another rebuffer cell are removed after the setup repair, which then runs
  again (92 cells after placement, 41 and 16 in the tree stage).
- Tree stage: the shadow configuration gate is copied once per register
  group (21 gates for 356 registers), the per-partition fields split by the
  nearest partition pin, each copy at the centre of its group.
- Tree stage: the tree builder's delay buffers are removed, the partition
  clock nets buffered again, and every partition pin and the core clock
  mux's functional input padded to the latest partition's register arrival
  (pin plus the mean of the slow view's clock tree paths), so that the
  final views set it.
- Tree stage: the top registers that drive a partition 3 input through
  buffers only and are ``sg13g2_sdfrbpq_1`` (113 of 211) keep that size
  through the setup repair. The flag comes off for the hold repair, which
  otherwise stops with RSZ-3009. Setting all 211 back to ``_1`` cost
  0.23 ns of setup at ``u_region3/wr_col[2]`` in ``top-grade-1``.
- Hold sessions: in shift, ``scan_en`` is freed and timed as in the own
  check, so the repair gives its port path the session's margin (0.1 ns
  after the tree, 0.15 ns after global route). In function and capture at
  the fast corner, the launch offset of every register into a partition
  input, the output hold of ``src_ready`` and ``out_*``, and the tree
  latency per corner are written to ``reports/8_cts_*``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Placed WNS
     - Tree stage WNS, TNS, endpoints
     - By unit
     - core_clk registers, slow (fast)
     - Partition pins, slow
   * - ``top-grade-0``, ``293d337``
     - +0.018
     - -0.334, -14.6, 131
     - ``u_src_router`` 74 (-0.334), ``u_reg_file`` 57 (-0.109)
     - 4.660 to 5.192, mean 4.838 (2.098 to 2.354)
     - 2.96 to 3.02
   * - ``top-grade-1``, before ``5f6cc62``
     - -1.222 (3)
     - stopped at the hold repair, RSZ-3009
     - setup repair at -0.231 (``u_region3/wr_col[2]``)
     - not read
     - 1.65 to 3.17
   * - ``top-grade-2``, ``5f6cc62``
     - +0.023 (0)
     - -0.44, -2.84 (flow summary, both corners, stage run by hand)
     - not read
     - not read
     - 1.65 to 3.17
   * - ``top-grade-3``, before ``13d4353``
     - +0.023 (0)
     - -0.763, -12.7, 96
     - ``u_src_router`` 29 (-0.763), ``u_region0`` 8 (-0.553), ``u_reg_file`` 59 (-0.242)
     - 3.902 to 4.404, mean 4.131 (1.753 to 1.998)
     - 1.64 to 3.17
   * - ``top-grade-4``, ``13d4353``
     - +0.023 (0)
     - -0.698, -5.35, 73
     - ``u_src_router`` 23 (-0.698), ``u_reg_file`` 50 (-0.109)
     - 5.031 to 5.533, mean 5.185 (2.241 to 2.474)
     - 3.27 to 3.31

In ``top-grade-3`` each partition kept its own arrival, and partition 0's
registers came 0.6 ns before the top's mean, so its ``scan_in`` paths failed.
``top-grade-4`` balances them, but partition 3's pin stays at 3.27 ns once
the tree builder's buffers are gone, so every register ends 0.35 ns later
than in ``top-grade-0``. The worst path is now ``src_valid`` to
``u_src_router.lead[1]_reg``, 3.09 ns of logic:

.. code-block:: text

   5.742    5.742   clock network delay (propagated)
   3.800    9.542 v input external delay
           12.628   data arrival time
   5.466   12.516   clock network delay (propagated)
           -0.698   slack (VIOLATED)

Hold at the fast corner in ``top-grade-4``, after the tree stage's sessions:

.. code-block:: text

   844 launch registers into partition inputs, func fast
   +0.398 ns  u_reg_file.cfg_views[6]_reg/CLK into u_region3
   844 launch registers into partition inputs, capture fast
   +0.657 ns  u_reg_file.cfg_views[6]_reg/CLK into u_region3
   +0.279 ns  src_ready from u_src_router.src_ready_reg/Q
   +0.508 ns  out_rgb0[9] from u_region0/out_rgb[9]

The launch offsets meet the 0.20 ns rule, and ``src_ready`` and ``out_*``
meet hold, at placement parasitics. The tree stage's hold repair added
6,336 um2 (2.79% of cell area, 2.49% in ``top-grade-0``).

Open and not run
----------------

- The balance does not reach the plan's target. The next step is to keep
  the tree builder's buffers on the partition branches and remove only
  those ahead of the core clock mux, and to find why partition 3's branch
  is 0.5 ns slower without them.
- The shadow gate split did not narrow the spread: the shadow registers
  span 5.031 to 5.533 ns in ``top-grade-4`` (0.53 ns in ``top-grade-0``),
  and they set the spread of the top's registers (0.50 ns).
- The ``scan_en`` port's hold was not read. A session on the tree database
  with the shift SDC and the port freed reported no path from it, which is
  not explained, so the port's margin in the shift repair is unconfirmed.
  ``make sta-scan-enable`` needs the final netlists and was not run.
- Global route, the routed partition views, the signoff bench runs and any
  sign-off check of the top were not run.
