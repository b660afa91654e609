Benches at the 141.85 MHz grade
===============================

The 141.85 MHz grade runs the core clock at 7.0496 ns against 8.4595 ns in
release 1.2. The test clock (10 ns, 40 ns shift and capture step) and the
register clock (50 ns) stay as they are. We read every bench and simulation
but the top testbench for waits, time-outs, delays and periods, and ran each
at both core periods. The top testbench and its ECO patch were not read.

Three benches had the core period written in as 8.4595 ns, so they could
not run at the grade at all: the BIST bench, the four-state bench and the
scan phase marker bench. Nothing else rests on the released period. The
partition testbench already takes its clock from ``+period_ns``, counts
every wait in clock cycles and scales its two sub-cycle delays with the
period. The scan and capture benches hold ``clk_core`` low and run on the
test clock alone.

Change
------

The BIST, four-state and marker benches now read ``+period_ns`` and use
8.4595 ns without it. They refuse a period that is not positive, because
the clock would toggle in zero time. ``scripts/bist_sim.py``,
``scripts/xcheck_sim.py`` and ``scripts/clocking_sim.py`` take
``--period-ns``, which defaults to ``CORE_PERIOD_NS`` as the SDCs do and to
8.4595 ns where that is empty. The Makefile exports ``CORE_PERIOD_NS``, so
``make sim-bist GRADE=142`` and the others run at 7.0496 ns without a new
make variable. ``clocking_sim.py`` passes the period to the marker bench
only, since the capture bench has no core clock. A driver prints
``NOTE ...: core clock 7.0496 ns`` when the period is not the released one.

At the default the benches behave as before. The four-state log and both
BIST logs on the released final netlists are the same as those of the
release's own simulation but for the path and line of ``$finish``, which
comes at the same time (4540000 and 898452 in units of 10 ps). The marker
log at the default equals that of the bench at ``ef22c85`` in the same way.

Note that Icarus and Verilator round the half period to the benches'
10 ps precision, so the core clock runs at 7.04 ns for the grade and at
8.46 ns for the release. A scratch clock of 1,000 cycles showed 7.04 ns in
both simulators and 8.46 ns in Icarus. The partition testbench has no
timescale of its own and runs at 7.05 ns under the sign-off command
(``the runs applied 7.05 ns``).

Times in each bench
-------------------

.. list-table::
   :header-rows: 1

   * - Bench or simulation
     - What depends on time
     - On the released period
   * - partition testbench, 12 runs
     - The clock comes from ``+period_ns``. A reset in mid-traffic is
       advanced by ``period_ns / 8``. The watchdog (from the vectors), the 8
       reset cycles, the BIST waits, ``LATENCY`` and the 1,024-cycle flush
       count clock cycles, and ``workload_*_ns`` comes from ``$time``.
     - no
   * - partition ``test=shift``
     - ``+period_ns=40`` stands ahead of the period that the sign-off
       command appends and is guarded to 1%. ``scan_out`` is sampled at
       ``period_ns / 4``.
     - no
   * - ``tests/bist/bist_tb.sv`` (``make sim-bist``)
     - The core period of 8.4595 ns was written in. The register clock is
       50 ns and the test clock 10 ns. A handshake phase may take 200
       register cycles and the run 2,000 status reads (97 at release), and
       reset lasts 4 register cycles.
     - The core period alone. The limits count register cycles and reads,
       and a faster core needs fewer.
   * - ``tests/xcheck/xcheck_tb.sv`` (``make sim-x``)
     - The core period of 8.4595 ns was written in. The resets are
       asserted at 50 ns for 100 ns, the run lasts 600 core cycles over a
       512-cycle frame, and a handshake phase may take 200 register cycles.
     - The core period alone.
   * - ``tests/test_clocking/marker_tb.sv`` (``make sim-clocking``)
     - The core period of 8.4595 ns was written in. The divider reset is
       released -0.2 to 9.8 ns from a test clock edge, each edge is judged
       1 ns after it, and the watchdog is 100 us.
     - The core period alone.
   * - ``tests/test_clocking/capture_tb.sv`` (``make sim-clocking``)
     - ``clk_core`` is held low. Reset ends at 3.3 ns, each test clock edge
       is judged 1 ns after it, and the watchdog is 100 us.
     - no
   * - ``tests/scan/region_scan_tb.sv`` (``make sim-scan``)
     - The shift clock is 40 ns and ``scan_out`` is sampled 1 ns before its
       rising edge. There is no core clock.
     - no
   * - ``tests/scan/top_scan_tb.sv`` (``make sim-scan``, the capture
       simulation)
     - ``clk_core`` is held low and the test clock is 10 ns. ``scan_in``
       changes 5 ns after each phase 0 edge, a staggered round takes 30 ns
       from phase 0 to phase 3, ``scan_en`` is low for 8 test cycles, and
       the run stops at 5 ms.
     - no
   * - drivers and ``scripts/gate_sim.py``
     - Each tool call has a wall-clock limit (600 s for sim-scan, or
       3,000 s from make, 600 s for sim-bist, 300 s for sim-x and 900 s for
       sim-clocking). ``scripts/netlist_sdf.py`` gives every register and
       latch a 0.1 ns output delay.
     - no

Results
-------

The simulations ran at commits ``750d36f`` and ``37554f1``, which differ
only in the branch of a refused period. The partition runs came from
``signoff run signoff/mvi_region_142.toml --only lock,design,bench`` and the
same with ``signoff/mvi_region.toml``, at ``ef22c85`` (the partition
testbench is unchanged since). The gate-level runs took the released final
netlists of 1.2 and the grade's placed netlists of both levels from
``make GRADE=142`` with their chain descriptions.

.. list-table::
   :header-rows: 1

   * - Bench or simulation
     - 8.4595 ns
     - 7.0496 ns
     - Changed
   * - partition testbench, 12 runs
     - 12 of 12 pass, ``bench_cycles=41365``, ``bench_workload_end_ns=3.4995e+05``
     - 12 of 12 pass, ``bench_cycles=41365``, ``bench_workload_end_ns=2.9162e+05``
     - no
   * - partition ``test=shift``
     - pass, 4,096 steps, chains not stitched in RTL
     - pass, the same
     - no
   * - sim-bist, released netlists
     - clean and stuck-bit runs pass, ``bist_run_us 44.1``, 97 reads
     - both pass, ``bist_run_us 36.9``, 81 reads
     - ``+period_ns``
   * - sim-bist, grade netlists
     - both pass, 44.1 us, 97 reads
     - both pass, 36.9 us, 81 reads
     - ``+period_ns``
   * - sim-x, released netlists
     - pass, 1,044 core cycles judged
     - pass, 1,130 core cycles judged
     - ``+period_ns``
   * - sim-x, grade netlists
     - pass, 1,044
     - pass, 1,130
     - ``+period_ns``
   * - sim-clocking marker (RTL)
     - pass, rises at residues 24 0 25 56, marker high 114 cycles
     - pass, the same
     - ``+period_ns``
   * - sim-clocking capture (RTL)
     - pass, 32 low periods, 32 capture edges, 176 whole steps
     - the same run, no core clock
     - no
   * - sim-scan region
     - pass on the released netlist, 2,850 flops captured
     - pass on the grade's netlist, 2,995 flops captured
     - no
   * - sim-scan top
     - pass on the released netlists, 8 chains of 2,044 to 2,049 flops,
       capture at 82845.1 ns on all four partitions, 12,948 flops captured
     - pass on the grade's netlists, 8 chains of 2,044 to 2,048 flops,
       capture at 82805.1 ns on all four, 13,209 flops captured
     - no

The scan benches hold ``clk_core`` low, so one run on each set of netlists
stands for both periods. The marker bench gives the same figures at both
periods, since its checks follow the test clock. Its core clock was seen to
take the plusarg, because ``+period_ns=0`` is refused. The four-state
bench judges more core cycles at 7.0496 ns because the register writes
take the same time on the 50 ns clock.

Checks seen failing
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``--period-ns`` of the three drivers
     - ``--period-ns 0`` and ``--period-ns -7.0496`` to each driver
     - ``FAIL sim-x: core period 0.0 ns`` and the same for sim-bist and
       sim-clocking, exit 1
   * - ``--period-ns`` of ``scripts/xcheck_sim.py``
     - ``--period-ns nan``, and ``CORE_PERIOD_NS=0`` without the option
     - ``FAIL sim-x: core period nan ns`` and ``FAIL sim-x: core period
       0.0 ns``, exit 1
   * - BIST bench on the released netlists
     - ``+period_ns=0``
     - ``FAIL bist: core period 0.0000 ns``
   * - four-state bench on the released netlists
     - ``+period_ns=0``
     - ``FAIL xcheck: core period 0.0000 ns``
   * - marker bench
     - ``+period_ns=0`` and ``+period_ns=-1``
     - ``FAIL marker: core period 0.0000 ns``
   * - partition ``test=shift`` (not new)
     - ``+period_ns=7.0496`` alone
     - ``BENCH FAIL test=shift runs at 7.0496 ns, give +period_ns=40 first``

Not run or not covered
----------------------

- ``signoff run --only bench`` runs the twelve runs of the design's list and
  not the shift run of ``[[extra_bench]]``. We ran that one from the bench
  binary that the bench check had built, with ``+test=shift +period_ns=40``
  followed by the core period, as the sign-off command would give it.
- The gate-level simulations have no cell delays, only the 0.1 ns register
  output delay. They show that the benches and the logic hold at the new
  clock and say nothing of timing at 7.0496 ns.
- The grade's netlists were the placed ones, not final netlists. The
  grade's top was placed with the interim partition views.
- The BIST and four-state benches still do not elaborate on the RTL of the
  top in Icarus, so both ran on netlists alone.
- Gate simulation, coverage and mutants of the partition at the grade were
  not run.
- The top testbench was not read or run.
