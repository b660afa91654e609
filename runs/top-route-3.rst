Top to GDS against the routed partition
=======================================

Run ``top-route-3`` took ``mvi_top`` from synthesis to GDS against the views
of the routed partition of ``region-route-5`` (the flow at commit
``6315bf2``). The partition of ``region-route-7`` has the same LEF, byte for
byte, so the top was not built again. Its GDS was streamed again with the
``region-route-7`` partition inside, and sign-off reads that partition's
views.

::

   make THREADS=6 mvi_top_REGION_LEF=... mvi_top_REGION_LIB=... \
       mvi_top_REGION_LIB_FAST=... mvi_top_REGION_GDS=... top_route

Three starts failed before the stage they were written for:

- The detailed route stopped at once: ``[ERROR DRT-0509] -bottom_routing_layer
  is deprecated``. The stage now sets its layers with ``set_routing_layers``.
- The same start warned ``[WARNING ODB-0383] test_balance_reg_276004 is marked
  do not touch and will be skipped in global connections`` for every test
  clock balance buffer. The clock tree stage marked them ``dont_touch`` before
  its first ``global_connect``, so their supply pins were never joined. They
  are now joined before they are marked.
- The stream stopped on ``ERROR cell RM_IHPSG13_1P_BITKIT_16x2_EDGE_TB has no
  layout`` and seven more SRAM bit cells, which are empty in the kit's own
  GDS. The top's stream now checks only the cells that the DEF places, as the
  partition's stream does.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - floorplan
     - die 5,097.12 x 2,547.72 um, channels 39.84 um, keep-out 71.82 um
       above the partitions
   * - clock tree
     - 42 partition clock balance buffers, 63 test clock balance buffers,
       every test-mode register group within 26 ps of 5.611 ns
   * - hold repair after the tree
     - 1,502 um2, 0.70% of cell area
   * - global route
     - no overflow
   * - detailed route
     - 0 violations, 3 antenna rounds, no antenna left

Sign-off
--------

The figures of ``signoff run signoff/mvi_top.toml --record`` are in the
README and the pending list. The worst setup path is inside ``src_router``
(``even_col[1]_reg`` to ``head_entry[43]_reg``, -0.463 ns, 108 endpoints at
the slow corner), where the flow's own final report gave +0.04 ns. The eight
top lockup latches fail the equivalence and RTL checks, because the stitched
layout feeds them from the last register of the top's scan segment, where
the RTL feeds them from ``scan_in``.

DRC and LVS passed; the DRC took 83 minutes, most of it in the latch-up deck.
