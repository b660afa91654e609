Top clock tree and global route, second attempt
===============================================

Run ``top-route-2`` took ``mvi_top`` through its clock tree and global route
at commit ``b5af531``, against interim views of the partition with pair
packing. The views were written from that partition's placed and clock tree
databases (``7_detail_place.odb`` and ``8_cts.odb``), which were copied into
our own build before the partition's global route ended. Every figure here is
therefore an estimate on global-route parasitics. Detailed routing was not
started.

::

   make THREADS=4 top_global_route top_route_report \
       -o build/mvi_region/7_detail_place.odb -o build/mvi_region/8_cts.odb

The ``-o`` options keep make from rebuilding the partition stages in our
build. ``top_route_report`` is new and times every mode at the slow and fast
corner, one session each, as sign-off will.

Partition views
---------------

The partition grew to 1,178.88 x 1,761.48 um, so the top's die is now
5,035.68 x 2,517.48 um and the keep-out lies 71.82 um above the partition
row. Its clock pin looks like this in the views:

.. list-table::
   :header-rows: 1

   * - View of ``clk``
     - Capacitance
     - Latency min / max
   * - slow
     - 0.209 pF
     - 1.74 / 2.74 ns
   * - fast
     - 0.214 pF
     - 0.97 / 1.61 ns

The partition's own tree spreads its registers over 1 ns at the slow
corner. The top balances its registers to the mean of that spread, so
every input of a partition needs some hold delay and every output leaves
some less setup.

Before
------

The committed flow of ``top-route-1`` (commit ``7bba3b9``) ran first against
these views. The functional mode missed setup by 1.45 ns at 826 endpoints,
and both test modes missed hold by 3.3 ns:

.. code-block:: text

   func    slow  setup -1.453 ns, 826 endpoints   hold -0.434 ns, 99 endpoints
   shift   slow  setup -2.954 ns, 1 endpoint      hold -3.299 ns, 83 endpoints
   capture slow  setup +1.789 ns                  hold -3.299 ns, 83 endpoints

   u_reg_port.hold_addr[6]_reg -> u_reg_file.u_request_sync.first_stage_reg   shift, slow
      1.442 ^ u_reg_port.hold_addr[6]_reg/CLK
      5.426 ^ u_reg_file.u_request_sync.first_stage_reg/CLK
     -3.299   slack (VIOLATED)

Causes
------

We found six causes.

- Repair after the tree and at global route used the flow SDC, which leaves
  ``test_mode`` free. Its paths from that static port to the scan enables of
  the ``reg_clk`` registers are held to the 8.46 ns crossing bound from the
  core clock's mean arrival, and missed by 4.3 ns. Setup repair at global
  route took the worst path only and never reached the functional paths, so
  placement buffers such as a ``sg13g2_buf_1`` driving 0.28 pF (1.18 ns)
  stayed in the router's range match.
- Clock nets could route on Metal2 and Metal3, and long branches of the
  tree went there. At global route the top's registers were clocked from
  6.93 to 7.95 ns, behind 20 delay buffers that the tree builder had put
  ahead of the core clock mux. In a trial of the old settings on the new
  netlist the registers were 0.61 ns apart after the tree and 1.42 ns apart
  at global route. With clock nets on Metal4 and Metal5 and their RC, a
  trial gave 0.29 and 0.41 ns.
- In test mode the test phases enter the clock muxes behind that delay. The
  ``reg_clk`` registers were clocked 1.4 ns after phase 0 and the
  ``core_clk`` registers 5.4 ns after it, so the paths between the two
  domains, crossings in function, missed hold by 3.3 ns in shift and
  capture.
- ``rst_core_n`` feeds every partition's ``rst_n``. In shift it is timed from
  phase 0 with the 10 ns input budget, and partition 1 takes it 10 ns later,
  so nothing was left (-2.95 ns).
- ``scan_out`` missed its 2.1 ns functional budget by about 1 ns, as in
  ``top-route-1``, and chain 7 began at a ``reg_clk`` register, whose scan
  data from ``scan_in[7]`` was held to the crossing bound from the core
  clock's arrival (-0.9 ns after the tree).
- ``repair_timing -hold`` at global route left endpoints on nets between the
  partitions and the top's registers (RSZ-0066), with 7 ns of setup slack.

Fixes
-----

- ``scan_out`` is held low outside test mode by a kit AND gate per chain
  (``test_gate``), so it carries no path in function. The specification,
  interface and integration notes say so, and the stitch trace and the
  layout check pass the gate. The check was seen to fail on a copy of the
  placed database with one gate's input cut (``chain 3 does not reach
  scan_out[3]``).
- Each scan segment starts at a ``core_clk`` register.
- ``shift.sdc`` holds ``rst_core_n`` and ``rst_reg_n`` high by case analysis.
  A reset while the chains shift would clear them, and the specification now
  requires both to stay high then. Capture still times their pulses.
- Clock nets route on Metal4 and Metal5 and are estimated with their RC.
  Trunk buffers stand 300 um apart instead of 100 um.
- After the tree and at global route, setup and hold are repaired under the
  functional SDC. Hold then gets 50 ps of margin after the tree and 20 ps at
  global route.
- A test clock balance adds buffers between each test phase and its clock
  mux, for the register port, the core registers and each partition, so
  that their test-mode arrivals meet. The functional clocks do not move, and
  the chains are held from later repair.
- Hold in shift and capture is repaired after the tree and at global route,
  one mode and corner to a session (``flow/top_test_hold.tcl``).
- Endpoints that ``repair_timing`` leaves at global route get a delay cell
  in front of their pin (``flow/top_route_procs.tcl``). Two were needed in
  a trial, none in this run. Diodes are repaired and checked again after
  the test-mode sessions at global route, which had left four antenna
  violations in a trial.
- The tree builder hangs a few registers straight on branch buffers. One of
  them, ``u_src_router.drop_reg``, sat 700 um from its buffer across the
  keep-out, with 0.63 ns of clock slew at the typical corner. Clock wires
  over 600 um now get buffers after the tree (39 in 29 nets), and the worst
  register clock slew at the typical corner is 0.121 ns.
- The register file loads ``FIRST_COL + SRC_WIDTH`` of each region with the
  shadows, so the router's range match no longer starts with an adder. In a
  trial the router's worst path, from ``cfg_width``, went from -0.047 ns to
  +0.15 ns.

The top's RTL passed ``signoff run signoff/mvi_top.toml --only
lock,design,bench,coverage`` after both RTL changes (lock not applicable).

After
-----

Figures at global route from ``make top_route_report``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS before (ns)
     - Hold WNS / TNS before (ns)
     - Setup WNS / TNS after (ns)
     - Hold WNS / TNS after (ns)
   * - func, slow
     - -1.453 / -431.47
     - -0.434 / -13.77
     - +0.018 / 0
     - +0.237 / 0
   * - func, fast
     - +0.210 / 0
     - -0.360 / -3.40
     - +2.671 / 0
     - +0.074 / 0
   * - shift, slow
     - -2.954 / -2.95
     - -3.299 / -211.50
     - +2.587 / 0
     - +0.103 / 0
   * - shift, fast
     - -1.626 / -1.63
     - -1.725 / -118.79
     - +4.325 / 0
     - +0.021 / 0
   * - capture, slow
     - +1.789 / 0
     - -3.299 / -211.51
     - +2.587 / 0
     - +0.103 / 0
   * - capture, fast
     - +4.602 / 0
     - -1.725 / -118.83
     - +4.325 / 0
     - +0.020 / 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Global route overflow
     - 0
     - 0
   * - Wirelength
     - 2,147,450 um
     - 2,031,789 um
   * - Hold cells
     - 778 after the tree (5.7% of cell area)
     - 625 in all (4.5% of 227,234 um2)
   * - Test balance / partition balance buffers
     - none / 24
     - 49 / 23
   * - Top core registers, func, slow
     - 6.93 to 7.95 ns
     - 5.32 to 5.74 ns
   * - Worst register clock slew, typical corner
     - not read
     - 0.121 ns
   * - Antenna violations at global route
     - 0
     - 0

The 625 hold cells are 422 from the functional repair after the tree, 159
from the test modes after the tree and 44 from the test modes at global
route. Setup repair at global route started from -0.550 ns at 49 endpoints.
The partitions' clock pins are reached at 3.04 to 3.10 ns, so their
registers are clocked at about 5.3 ns on average, beside the top's 5.51 ns.
In capture at the slow corner the top's core registers are clocked at
4.73 ns on average, the register port at 5.21 ns and the partitions'
registers at 5.02 to 5.10 ns. The test balance had them within 0.14 ns of
each other after the tree, and the test-mode hold repair at global route
covers the rest.

The worst functional paths are now the 32-bit miss and drop counters of the
register file:

.. code-block:: text

   u_reg_file.miss_q[1]_reg -> u_reg_file.miss_count[20]_reg        +0.018 ns
      5.533 launch clock, 4.992 capture clock, 0.364 reconvergence pessimism
      6.108 -> 13.185 data, about 26 gates of carry chain

Not run or not checked
----------------------

- Detailed route, fill and the final database were not run. With the
  interim views the figures above are estimates, and the final top run must
  be done against the routed partition's views.
- ``make sim-scan`` passed on the placed netlist of this run, with the new
  chain order (8 chains of 2,044 to 2,048 flops, one aligned capture edge
  per partition). The other own checks did not run on it.
- The mutant run of the top (``--only mutants``) fails its bar, with 22 of 30
  caught against 85%. No survivor lies in the logic changed here. They are in
  the partition, the test clocking and the register port.
- The early sign-off check of the top (``--early build/mvi_top/synth.v``)
  fails on the ``scan_phase0`` budget in shift and capture (5 ns against
  the limits' 10 ns), which none of these changes touch.
- The flow SDC still leaves ``test_mode`` free at placement. The scan enable
  tree, which every sign-off mode holds constant, is timed there only.
- The clock tree's register spread and clock slews were read at global
  route with estimated parasitics only.
- The counters have 18 ps of setup slack at global route. A faster carry or
  a registered carry into their upper bits would give more.
