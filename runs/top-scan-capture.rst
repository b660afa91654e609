Staggered capture at the top
============================

The staggered scan simulation (``make sim-scan``, ``tests/scan/top_scan_tb.sv``)
ran on the placed and stitched top netlist with the four placed partition
netlists, at commit ``f3cbd62``. It drives ``clk_test`` at 100 MHz and lets the
test clocking make the phases, and it runs the sequence of review finding R3:
shift, capture, shift.

Shift and unload were intact on all eight chains (1,889 to 1,893 flops,
15,129 in total, 3,818 shift edges on every partition clock), and each
partition got exactly one edge with ``scan_en`` low. The edges were not
aligned:

.. code-block:: text

   capture edges at 76485.1, 76495.1, 76505.1, 76515.1 ns

Cause. ``scan_en`` went straight from the port to the scan registers, while the
sequencer acts on ``scan_en`` only after its synchronizer and its next 40 ns
decision. One more round of staggered edges therefore always arrived with
``scan_en`` already low, and that round captured. A run of ``test_clocking``
alone confirmed it: with ``scan_en`` low for eight test cycles the aligned
round came only after ``scan_en`` had risen again, and held low longer every
register captured twice. No tester timing of ``scan_en`` gives one aligned
capture.

Fix (commit ``8e54c7d``). The scan registers of the top and the partitions'
``scan_en`` now take ``scan_shift``, the test clocking's alignment register
gated by ``test_mode``. It changes only at a restart, while every phase is
low, so the last staggered round still shifts and the first aligned round
captures. The top's shift and capture SDCs hold that register by case
analysis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``f3cbd62``)
     - After (``8e54c7d``)
   * - Capture edges per partition
     - 1
     - 1
   * - Capture edge times (ns)
     - 76485.1, 76495.1, 76505.1, 76515.1
     - 76605.1 for all four
   * - Chains shifted intact
     - yes
     - yes (8 chains of 1,889 to 1,893 flops)
   * - Flops that captured
     - 12,057
     - 12,057
   * - Verdict
     - ``FAIL scan top``
     - ``PASS scan top``

The simulation now takes the registers' scan enable from the netlist's
``scan_shift`` net, since that, not the port, tells when they shift. It holds
``scan_en`` low for eight test clock cycles, and the one aligned round of
the phases comes after ``scan_en`` is back high. Held low longer, the
sequencer gives an aligned round for every 40 ns period, and the check then
reports several capture edges, as it did in a trial run with ``scan_en`` low
until the registers had left shift.

The after figures come from ``make sim-scan SIM_SCAN_LEVELS=top`` on the top
placed with the interim partition views and the partition netlist of its
detailed placement (compile 55 s, run about 8 minutes).
