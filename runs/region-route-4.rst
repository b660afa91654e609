Partition global route with the packed write path
=================================================

Run ``region-route-4``, at commit ``9f1550e``: the first partition run with
the write holds, the test clocking changes and the pair packing. Synthesis
gave 25,676 cells (23,053 without buffers), 18.6% more than before the pair
packing. The flow ran through the clock tree and stopped in global routing.

Global route
------------

The clock tree and its repair were unremarkable (cell area 481,012 um2
before repair and 486,297 um2 after it, hold buffers 1.01% of the cell
area). Global routing ended with overflow after 75 extra iterations:

.. code-block:: text

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
   Metal2          249193         96953           38.91%             0 /  1 / 105
   Metal3          474008        128985           27.21%             2 /  0 /  4
   Metal4          250574         41035           16.38%             0 /  1 / 369
   Metal5          502726         42981            8.55%             2 /  0 / 34
   TopMetal1          68603          5777            8.42%             0 /  1 /  1
   Total          1545104        315731           20.43%             4 /  3 / 513
   [ERROR GRT-0116] Global routing finished with congestion.

Every congested gcell of the report lay between x = 727 and 792 um and
y = 497 and 734 um, at the east end of banks 1 and 0 and the mouth of
channel A between them. In the channel the horizontal edges carried 32 or
33 wires where 31 fit, and over the macros' east ends 4 where 3 fit. The
channel holds 234 nets of its two banks, but about 460 wires crossed
x = 780 um inside it.

Diagnosis
---------

The placer had filled both channels with window and crossbar logic. A count
on the clock tree database found 38,656 um2 of cells in channel A and
38,387 um2 in channel B, about 47% of each channel, of which the two banks'
own 130 cells were a small part. The nets of that logic leave the channel
through the same east mouth as the banks' nets. With the 18.6% larger
netlist the mouth of channel A no longer had room.

Trials on the same clock tree database (global route only):

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
   * - as run (Metal2 and Metal4 at 0.3, Metal3 and Metal5 at 0)
     - 513
   * - Metal2 at 0.2, Metal4 at 0.15
     - 514
   * - Metal2 at 0.15, Metal4 at 0
     - 451
   * - Metal4 cover over the whole macro (no band beside the pins)
     - still overflowing at extra iteration 52, stopped
   * - Metal4 cover band of 8 um instead of 2 um
     - still overflowing at extra iteration 51, stopped

More vertical capacity and the shape of the Metal4 cover changed little,
so the cause lay in the placement.

Fix
---

Global placement now holds each channel to 30% density with a partial
placement blockage, which is removed again before legalization. The banks'
registers need about 14% of a channel. Runs from the floorplan through
global route:

.. list-table::
   :header-rows: 1

   * - Channel density
     - Overflow
     - Setup WNS, flow SDC (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Hold buffers
   * - 30%
     - 0
     - -0.04
     - -0.04
     - -0.15
     - 172 after global route
   * - 20%
     - 0
     - -0.34
     - -2.94
     - +0.02
     - 2 after global route

We took 30%. Its remaining setup miss is at ``u_write_queue.late_drop_reg``
and the hold misses are paths from ``test_mode``, which the flow SDC leaves
free and every sign-off mode holds constant. At 20% the worst setup path
ended at ``u_write_queue.write_mask[1]_reg`` (-0.34 ns); we did not read
it further.

The clock tree and repair added 20.3% to the cell area after scan, against
the 15% that the floorplan allowed, so the routed partition would have
reached 53.9% utilization. The floorplan now allows 22%.

Power grid
----------

A static analysis of the 30% trial's global route database (OpenROAD's
``analyze_power_grid`` with an activity of 0.2 everywhere, slow corner,
74 mW) gave a worst drop of 0.21 V on VDD and 0.35 V on VSS, with an average
of about 1 mV. Every cell above 9 mV sat on one rail, the one at the edge of
the cut rows beside a macro (y = 1,186.92 um beside bank 2 and
y = 389.34 um beside bank 1). That rail had no via along the whole macro,
because it lay on the border of the macro grid's halo, where the core grid
places no via stacks. Without the halo above and below the macros, the same
rails got 50 and 55 via stacks west of x = 800 um. The macro grid now has a
halo only to the east and west. The run that followed is ``region-route-5``.
