Sync polarity bench segment at other clock ratios
=================================================

The top bench's segment ``test=polarity`` (in ``eco/30-bench.patch``, run
after ``test=seams`` in the run ``test=seams,polarity``) checks both sync
polarities over whole frames, a polarity change at a configuration load, the
idle levels, each reset alone, and a sweep of ``HSYNC_START`` writes across a
committed load in a short frame. The 141.85 MHz grade runs it at a core
period of 7.0496 ns instead of 8.4595 ns, with ``clk_reg`` still at 50 ns.

Failures before the change
--------------------------

At 7.0496 ns (``signoff run signoff/mvi_top_142.toml --only
lock,design,bench``) every top run passed but ``test=seams,polarity``:

.. code-block:: text

   NOTE polarity writes load up to 199.0 ns and wait from 196.2 ns ahead of the load at the ports
   309238 ns ERROR out_hsync 1 at line 2 cycle 33, expected 0 with HSYNC_POL 0
   BENCH FAIL out_hsync 1 at line 2 cycle 33, expected 0 with HSYNC_POL 0 (256 errors)

The sweep had converged after nine writes, and the error came in the
section that follows it (resets while running). There the bench waits for
the start of a frame at the ports, writes both polarity bits and then
``CTRL`` with ``COMMIT``, and announces the load to its monitor when the
``CTRL`` write's ``reg_ack`` returns. We traced that section at 7.0496 ns with
a copy of the bench that prints each commit:

.. code-block:: text

   308979.1 ns  CTRL write begun, ports at line 1 cycle 61 (frame of 64 x 4 cycles)
   309238.0 ns  ports at line 2 cycle 33 show the new HSYNC_POL 1
                before reg_ack of the CTRL write, so the load was not yet announced

The core took the ``CTRL`` write before its configuration load, so that
load took the new polarity, but ``reg_ack`` came back after the ports had
shown the load (LATENCY cycles after the core made it). The monitor
therefore expected the old polarity until the next load. A write takes
about nine ``clk_reg`` cycles (450 ns in the trace) whatever the core clock,
and the short frame is 256 core cycles, so three writes no longer fit
ahead of the load at 7.0496 ns. The same race can go the other way: a
``reg_ack`` that returns fewer than LATENCY cycles before the load at the
ports can belong to an access that the core made after its load. The RTL did what the specification says,
so this is a fault of the bench, not of release 1.2.

Run alone, the segment passed at 6.5 ns and failed at 7.5, 8.0 and 10.0 ns
with ``no two polarity writes within a cycle across the load after 14
frames``. The sweep picked ``clk_reg`` edges in later frames to reach new
offsets to the load, and those offsets lie on a grid set by the frame
length and the two periods. At 7.5 ns the frame of 1,920 ns shifts the
edges by 20 ns per frame, a 10 ns grid, so no two writes come within one
core cycle of 7.5 ns. At 10.0 ns every ``clk_reg`` edge has the same phase to
the core clock, so the best pair is exactly one cycle apart, which the
strict test refused. At 8.0 ns the grid is 2 ns, but the search moved 4 ns
per frame and ran out of its 14 frames. The outcomes it did get were
consistent at every period, for example at 7.5 ns:

.. code-block:: text

   NOTE HSYNC_START write raised 209.7 ns ahead of the load at the ports loads with it
   NOTE HSYNC_START write raised 199.7 ns ahead of the load at the ports waits for the next load

Changes to the segment
----------------------

- A commit is raised only when the ports are far enough from the load for a
  whole register access, its ``clk_reg`` cycle, LATENCY and 8 cycles, and
  otherwise after the load at the ports. The length of an access is
  measured in core cycles on every access of the run. A commit whose
  ``reg_ack`` returns within LATENCY + 4 cycles of the load at the ports,
  or after it, fails the run.
- The short frame keeps 4 lines, and its line length follows the measured
  access (135 cycles at 7.0496 ns, 120 at 8.4595 ns), with 64 the least.
- The sweep places each ``HSYNC_START`` write by stretching one low phase of
  ``clk_reg``, so that the edge that registers the request falls a quarter,
  a half or three quarters of a core cycle after a chosen core edge. It
  counts the core edges between that edge and the edge at which the ports
  show the load, and halves the bracket of counts with each write until a
  write that loads and one that waits are one cycle apart. The count, not a
  time in ns, decides, so the search ends in about nine writes at any core
  period and any ``clk_reg`` period or phase.
- The resets inside the segment, and the restart between the segments of
  a run, are placed at fractions of the measured periods. The test clock reset keeps its times, since ``clk_test`` does
  not change.
- ``+reg_phase_ns`` (in ``tb/mvi_top_tb.sv``) sets the time of the first
  ``clk_reg`` edge, 3.1 ns by default.

The four faults of the first sign-off of the segment are patch files on the
patched RTL in ``tests/cases/polarity/faults``. ``scripts/polarity_sweep.py``,
a step of ``make check`` after the ECO's function checks, builds the bench
on the patched RTL, on the released RTL and on each fault, runs
``test=polarity`` and compares the load boundary across the runs.

Results
-------

Run ``polarity-sweep-1`` is ``scripts/polarity_sweep.py`` with its defaults on
the tree of the commit that adds it (31 runs, 118 s with four jobs). The
column before is the bench of ``v1.2`` run alone at the default phase. The
boundary is the fewest core cycles between the registering ``clk_reg`` edge
and the load at the ports for which a write still loads.

.. list-table::
   :header-rows: 1

   * - Core period (ns)
     - Before, phase 3.1 ns
     - After, phases 3.1, 17.0 and 41.3 ns
   * - 6.5
     - pass
     - pass, boundary 21 cycles
   * - 7.0496
     - fail, load missed by the monitor
     - pass, boundary 21 cycles
   * - 7.5
     - fail, sweep did not converge
     - pass, boundary 21 cycles
   * - 8.0
     - fail, sweep did not converge
     - pass, boundary 21 cycles
   * - 8.4595
     - pass
     - pass, boundary 21 cycles
   * - 9.0
     - pass
     - pass, boundary 21 cycles
   * - 10.0
     - fail, sweep did not converge
     - pass, boundary 21 cycles

At 7.0496 and 8.4595 ns the released RTL and every fault fail:

.. list-table::
   :header-rows: 1

   * - RTL
     - First error at 7.0496 ns
   * - released (1.1)
     - ``out_hsync 0, out_vsync 0 while the timing is idle, polarity bits 1 and 0``
   * - polarity at the ports
     - ``out_hsync 1 at line 8 cycle 17, expected 0 with HSYNC_POL 1``
   * - taken from the live copy
     - ``out_hsync 0 at line 1 cycle 34, expected 1 with HSYNC_POL 1``
   * - ignored while running
     - ``out_hsync 1 at line 8 cycle 8, expected 0 with HSYNC_POL 1``
   * - ``VSYNC_START`` bit 15 not stored
     - ``out_hsync 1, out_vsync 0 while the timing is idle, polarity bits 1 and 1``

The step failed as it should with a folder holding a patch that changes
only a comment (``PASS, expected FAIL`` for both runs of that patch) and
with a folder holding no patch.

Sign-off runs of the bench on the same tree:

.. code-block:: text

   signoff run signoff/mvi_top_eco.toml --only lock,design,bench
   PASS  bench        17 of 17 items passed, 34 s
   signoff run signoff/mvi_top_142.toml --only lock,design,bench
   PASS  bench        17 of 17 items passed, 36 s
   NOTE load boundary frames of 135 x 4 cycles, core 7.0500 ns, clk_reg 50.0000 ns, access 64 cycles
   NOTE polarity boundary: writes registered 21 core cycles or more ahead of the load at the ports load with it, 20 or fewer wait

The twelve runs take 6.7 s together at 7.0496 ns, and
``test=seams,polarity`` ends at 340 us.

``signoff run signoff/mvi_top_eco.toml --only coverage,mutants`` on the same
bench passed. Coverage reached 99.598% of lines (992 of 996) and 99.412% of
branches (338 of 340), missing the same four lines and two branches of the
register file as before. The mutant check caught 26 of 30 (86.7%) and 18
of 20 in control logic (90%), and its survivors are 4, 13, 27, 29, 103 and
105, as in release 1.2. The copy of the patched sources was made again
during that run for a change of one comment in the bench.

Rest of the top bench
---------------------

We read every fixed delay of ``tb/mvi_top_tb.sv`` against a core period of
7.0496 ns. The releases of the resets in ``reset_all`` go to two-stage
synchronizers and do not meet a core edge at that period. The core reset in
``test=resets`` and ``test=registers`` ends 3 ns after a core edge, inside
the cycle at any period above 3 ns, and the checks after it count core
edges. The other delays follow ``clk_reg`` (the register port resets, the
core resets of ``reset_after_acknowledge``) or ``clk_test`` (the test clock
resets, ``test=capture``). The BIST's black window starts LATENCY + 16 core
cycles after ``reg_ack``, which comes after the core's access, so a faster
core clock only widens its margin. The longest run (``test=registers``)
ends at 379 us at 7.0496 ns, against a watchdog of 1.5 ms. None of these rests on the released
period, so the released bench is unchanged apart from ``+reg_phase_ns``.
All twelve runs of the patched bench passed at 6.5, 7.0496, 8.4595 and
10.0 ns with the default phase (unoptimized Verilator build of the bench,
outside the sign-off command).

Every run at other register clock phases
----------------------------------------

``+reg_phase_ns`` moves the first ``clk_reg`` edge in every run, so
``scripts/polarity_sweep.py`` now also runs each of the twelve runs of
``designs/mvi_top_eco.json`` at core periods of 6.5, 7.0496, 8.4595 and
10.0 ns and ``clk_reg`` phases of 3.1, 17.0 and 41.3 ns, and fails on any run
that does not pass. Run ``polarity-sweep-2`` is the script with its defaults
on the tree of the commit that adds this part (175 runs, 242 s with four
jobs): every one of the 144 new runs passed, and the polarity segment gave
the same results as in ``polarity-sweep-1``.

.. code-block:: text

   bench run (patched RTL)                                passed of 12 (periods 6.5,7.0496,8.4595,10.0 ns, phases 3.1,17.0,41.3 ns)
   +test=workload                                             12
   +test=seams,polarity                                       12
   +test=runahead                                             12
   +test=reconfig                                             12
   +test=registers                                            12
   +test=bist                                                 12
   +test=bist_fault +sram_fault=u_region2.u_bank1.u_macro ... 12
   +test=resets                                               12
   +test=shift                                                12
   +test=capture                                              12
   +test=holds                                                12
   +test=traffic                                              12
   NOTE 175 runs in 242 s
   PASS polarity sweep

The same part, given the released RTL (``--spread-rtl released``), failed as
it should: ``test=seams,polarity`` and ``test=registers`` failed in all 12
of their runs each (24 misses, for example ``out_hsync 0, out_vsync 0 while
the timing is idle, polarity bits 1 and 0`` at 6.5 ns), and the other ten
runs passed. ``test=shift`` runs without the functional clocks, so the phase
does not reach it. ``test=registers`` sets its own ``clk_reg`` of 50.3 ns,
whose phase ``+reg_phase_ns`` then sets.

Not covered
-----------

- The twelve runs were run at three ``clk_reg`` phases but only at its
  period of 50 ns (50.3 ns in ``test=registers``).
- The sweep stretches ``clk_reg`` only to place the swept writes, and only
  ``HSYNC_START`` is swept. A polarity write in flight at a register reset
  and an ``out_hsync`` pulse that spans the load point are still not tested.
- The boundary of 21 cycles is compared across runs, not derived from the
  RTL, so a change that moved it in every run alike would pass.
