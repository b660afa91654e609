Partition clock tree and routing, first attempt
===============================================

Run ``region-route-1``. We took ``mvi_region`` from the placed database (``7_detail_place.odb``,
22,764 cells) through the clock tree, global and detailed routing with the
new stages ``cts``, ``global_route`` and ``detail_route``. From the clock
tree on, every stage times the slow and fast corners in one session.

Clock tree and hold
-------------------

The tree was built with leaf clusters of 8 and a buffer every 100 um, so no
clock net drives more than the Liberty fanout limit of 8. The register tree
has 483 buffers and 11 levels, each gated branch 29, and the macro tree 10.
After the tree the flow SDC is read again with the tree marked as built, and
setup and hold are repaired at both corners with a hold margin of 20 ps.

.. code-block:: text

   [INFO RSZ-0051] Resized 189 instances: 189 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 400 hold buffers.
   cell area before repair 427766.6 um2, after setup repair 428494.1 um2, after hold repair 435026.0 um2
   hold repair area 6531.8 um2 (1.50% of cell area)

Hold buffers take 1.5% of the cell area. Most of them sit on the macros'
``A_DIN`` inputs, whose hold requirement at the fast corner was the worst
at -0.46 ns before repair.

Global route
------------

The first two settings overflowed at the east mouths of the channels between
the banks and over the east end of the macros (x from 600 to 785 um), where
only Metal5 runs east to west, between supply straps 6.3 um apart. Almost
all of the overflow was horizontal.

.. list-table::
   :header-rows: 1

   * - Setting
     - Result
   * - Metal2 0.65, Metal3 0.5, Metal4 to TopMetal1 0.15
     - still overflowing after 27 extra iterations, stopped
   * - Metal2 to Metal5 0.3
     - 329 overflow in 266 gcells with congestion allowed
   * - Metal3 and Metal5 0.0, Metal2 and Metal4 0.3
     - 7 overflow in 7 gcells after the router dropped four clock rules
   * - same, clock nets without non-default rules
     - no overflow after 6 extra iterations, 2,225,023 um

The last setting is in the flow. After the incremental repair:

.. code-block:: text

   Total          1484728        236168           15.91%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 135 hold buffers.
   [INFO GRT-0015] Inserted 50 diodes.
   [INFO ANT-0002] Found 0 net violations.
   wns max -0.07

The two setup misses of the flow SDC (-0.07 ns at ``scan_en`` to ``SCE``
and -0.03 ns of recovery from ``test_mode``) exist only there, because the
flow SDC leaves the test controls free. Read with the functional SDC on the
same database (placement parasitics), setup met by 0.14 ns and the worst
hold was -0.07 ns at ``u_bank0.u_macro/A_DIN[60]`` at the fast corner,
against +0.02 ns with the router's parasitics.

Detailed route
--------------

The first detailed route, with signals up to TopMetal1, did not converge:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 16,918
     - 8,209
     - 8,106
     - 2,439
     - 2,207
     - 2,118

At iteration 5, 1,239 of them were Metal4 shorts to ``VDD`` and ``VSS``,
most of them over bank 1 (x from 100 to 700 um, y from 400 to 600 um), and
about 190 were on TopMetal1. The macros' supply pins on Metal4 are 2.81 um
wide at a pitch of 5.62 um. We then covered Metal4 with an obstruction over
each macro from global routing to the end of detailed routing. Global
routing did not change (same demand on every layer, no overflow), and the
second detailed route converged no better:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Without cover
     - 16,918
     - 8,209
     - 8,106
     - 2,439
     - 2,207
   * - With cover
     - 16,694
     - 8,125
     - 8,140
     - 2,541
     - 2,280

.. code-block:: text

   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1
   Cut Spacing          0      0      0      8      0      4      0
   Metal Spacing       75      0     23      0    101      0    719
   NS Metal             0      0      0      0      0      0      2
   Short               46     15    815      2    233     54    183

The cover removed most Via4 and Metal4 spacing markers, but 815 Metal4
shorts stayed, and TopMetal1 grew from about 190 to 900 markers. TopMetal1
has a track pitch of 2.28 um and a line-to-via pitch of 3.21 um, so vias on
neighbouring tracks collide. The run was stopped in iteration 5. Routing
signals only up to Metal5 overflowed in global routing, because nothing then
crosses the macros vertically.

Next attempt
------------

The TopMetal1 markers follow from the track pitch: the wires are 1.64 um wide
with 1.64 um spacing, so tracks 2.28 um apart cannot both carry wires. The
floorplan now makes TopMetal1 tracks at 3.28 um. The hold margin rises from
0.02 to 0.05 ns, because the extracted hold at the SRAM data inputs came out
0.09 ns worse than the router's estimate. The Metal4 shorts over bank 1 need
their marker report, which this run did not write. The whole flow runs again
from synthesis as ``region-route-2`` (commit ``d8a0091``).

Not yet run
-----------

Detailed routing to the end, antenna repair after it, fill, the final
database, GDS, netlist, abstracts and every sign-off check. These stages ran
on the placed database of the RTL before the change to the write urgency, so
the whole flow must run again from synthesis.

Second attempt
--------------

Run ``region-route-2`` ran the whole flow from synthesis at commit
``d8a0091`` (``make route`` in a clean clone, 4 threads). The clock tree
inserted 545 hold buffers at the 0.05 ns margin (400 at 0.02 ns before).
Global routing then failed with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          233199         87697           37.61%             0 /  1 / 211
   Metal3          441980        112802           25.52%             2 /  0 / 15
   Metal4          234777         36116           15.38%             1 /  2 / 373
   Metal5          473498         41340            8.73%             4 /  1 / 148
   TopMetal1        65487          7050           10.77%             1 /  1 / 11
   Total          1448941        285005           19.67%             8 /  5 / 758
   [INFO GRT-0018] Total wirelength: 2638497 um
   [ERROR GRT-0116] Global routing finished with congestion.

The wirelength rose from 2,225,023 to 2,638,497 um (+19%) against the first
attempt, on a new placement of the current RTL with 24,611 cells, and most of
the overflow moved to Metal4 and Metal2, not to TopMetal1, whose tracks fell
by a third. The congestion report of this run places all 210 overflowing gcells over
the macro column: 129 at its east end (x from 700 to 785 um), 53 at its west
edge and the rest between, all between y = 400 and 800 um, around channel A.
There the read data of banks 0 and 1 leaves the channel eastward (the
``bank_word`` and ``u_bank1.rdata`` nets are the sources listed), and the
channel also holds the hold buffers of the macros' data inputs, whose count
rose from 400 to 545 with the higher hold margin. We take that as the likely
cause, not yet tested: the next attempt keeps the hold buffers of the data
inputs out of the channel mouths or widens channel A. Detailed routing and
everything after it did not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``region-route-1``
     - ``region-route-2``
   * - Hold buffers after the tree
     - 400
     - 545
   * - Global route overflow
     - 0
     - 758
   * - Global route wirelength (um)
     - 2,225,023
     - 2,638,497
   * - Detailed route markers
     - 2,118 (stopped)
     - not run
