Top IR drop in the gather workload
==================================

In ``signoff-2`` the top dropped VSS by 1.44% and VDD by 1.37% at the
partitions' centres in the gather workload, against the top's share of 1.2%.
We rebuilt the top twice against the same routed partition, once at commit
``3631916`` (``top-ir-1``, the grid as it was) and once from the working
tree that was then committed as ``ede3f4e`` (``top-ir-2``, the new grid),
each with ``make THREADS=4`` and the partition's final views. Each was
judged with ``signoff run -j 4 --only power,ir`` for both workloads, the
runs of ``top-ir-1`` in a checkout of ``3631916``, so that they read its
power sources. The partition's database and views come from
a routed partition built with this branch's partition flow and power grid,
but with other global and detailed placement scripts. Its own runs
(``--only power,ir,lvs``, so that the report names its GDS and the top counts
its power) gave 62.21 mW and 18.55 mW, and 0.097% and 0.025% of drop, worst
rail.

Where the drop arises
---------------------

Sign-off's analysis puts each partition's current at the middle of each of
its TopMetal1 pins (a node at y = 914.76 um on every pin in
``ir/VSS.current.csv``), so the current must travel half the pin length
from wherever the pins are fed. The VSS pins end 10.71 um inside the
partition's edges. The top's TopMetal1 straps stop one row (3.78 um) above
the partitions, and the 14 um TopMetal2 straps at a pitch of 75.6 um left
no strap across that 14.49 um gap: the VSS strap at 1,780.34 um crossed the
pins only, the VDD strap at 1,818.14 um the top's straps only. The north
band therefore reached the partitions only through the few 4 um straps in
the channels and side margins, and the partitions drew their current from
the south taps, whose straps cross the pins' south ends.

The current files of ``top-ir-1`` show it. Of the 51.8 mA (VSS) of
``u_region2``, 43.5 mA came up the south halves of its 16 pins, about
2.4 mA in each pin from its south end to its middle, and 8.4 mA came down
their north halves. The band's straps just above the partitions carried
about 0.4 mA each.

::

   fail drop/VSS: 1.4261 % (at most 1.2), 17.1 mV at u_region2 (3164.46, 914.76)
   fail drop/VDD: 1.3543 % (at most 1.2), 16.3 mV at u_region1 (1930.38, 914.76)

The path from a south tap to a partition's centre, with the kit's sheet
resistances (TopMetal1 0.021, TopMetal2 0.0145 ohm per square, TopVia2
2.2 ohm per cut):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Layer
     - Before
     - After
   * - South strap, from the W/2 tap in the channel to the middle of
       ``u_region2`` (616 um)
     - TopMetal2
     - 14 um, 0.64 ohm
     - 24 um, 0.37 ohm
   * - Crossing of a strap and a pin
     - TopVia2
     - 14 cuts, 0.157 ohm
     - 24 cuts, 0.092 ohm
   * - Pin from its end to its middle (881 um)
     - TopMetal1 (partition)
     - 4 um, 4.63 ohm, 0.29 ohm for 16 pins
     - the same
   * - Top's straps from the core's north edge down to the partitions
       (726 um)
     - TopMetal1 (top)
     - 4 um, 3.81 ohm a strap
     - 12 um, 1.27 ohm a strap
   * - From the top's straps to the pins at the north edge
     - TopMetal2
     - no strap crosses both
     - border strap, 4 cuts a pin (0.55 ohm), 2 cuts a top strap (1.10 ohm)

The pins alone account for most of the drop: 43.5 mA through 0.29 ohm is
12.6 mV, and the rest, about 4.5 mV, lies between the south taps and the
pins' south ends. The pins are the partition's and share TopMetal1 with
its routing, so the fix feeds them from both ends instead of widening them.

Fix
---

The top's grid (flow/top_pdn.tcl) changes in three ways:

- The TopMetal2 straps are 24 um wide (13.8 um apart), and their offset is
  derived from the partition's LEF, so that a VSS strap is centred on the
  gap between the pins' ends and the top's TopMetal1 straps and overlaps
  them by 4.96 um and 4.55 um.
- That border strap would close the north for VDD, so it is cut where
  TopMetal2 risers of up to 20 um, 5 um clear of it, join the VDD straps on
  either side. A cut is made only once the piece west of it holds vias to
  both a pin and a top strap, which gave 67 risers.
- The top's TopMetal1 straps north of the partitions are 12 um wide. Those
  in the channels and margins stay at 4 um.

The power sources in signoff/mvi_top.toml follow the new straps (VDD at
26.57 um and 2,521.37 um, VSS at 64.37 um and 2,483.57 um). The power grid
stage now stops when the border strap overlaps either set of straps by less
than 2 um, when no VSS strap lies at the partitions' north edge, or when a
net's lowest strap misses the pins. Each guard was seen to stop the stage
on a bad input: a 14 um strap width, a wrong offset, and the pins' bottom
moved up by 20 um.

Before the build, candidate grids were compared on the routed database of
``signoff-1``: its supply wires were replaced by each grid and OpenROAD's
static analysis was run with that run's instance powers and the kit's
resistances. The border strap alone (for VSS) gave 0.94%, the risers
added VDD's north feed (0.91%), and the wider TopMetal1 gave 0.84% and
0.78%. A TopMetal2 strap of 30 um without the link gave 1.11%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-ir-1`` (``3631916``)
     - ``top-ir-2`` (``ede3f4e``)
   * - Top power, gather
     - 265.7 mW
     - 265.8 mW
   * - VSS drop, gather
     - 1.426% (17.1 mV, ``u_region2``)
     - 0.842% (10.1 mV, ``u_region1``)
   * - VDD drop, gather
     - 1.354% (16.3 mV, ``u_region1``)
     - 0.784% (9.4 mV, ``hold6909``)
   * - VSS and VDD drop, shift (84.3 mW)
     - 0.430% and 0.410%
     - 0.256% and 0.239%
   * - Current of ``u_region2`` from the north, VSS
     - 8.4 of 51.8 mA
     - 15.9 of 51.8 mA
   * - ``check_ir.py``, worst pair
     - 22.80 mV (VSS, gather: 1.25 x (1.13 + 17.11))
     - 14.03 mV (VSS, gather: 1.25 x (1.13 + 10.10))

``check_ir.py`` passed all four pairs with the partition's runs, for both
top runs. The worst VDD point of the gather workload is now a hold
buffer in the south margin at (892.52, 15.44) um, whose rows get VDD only
along their Metal1 rails from the straps in the margins and channels. The
partitions' centres follow at 9.37 mV.

Checks of the new grid
----------------------

The top's detailed route ended with no router violations. On the GDS of
``top-ir-2`` the kit's deck found nothing in its TopMetal1, TopVia1, TopVia2
and TopMetal2 tables (recommended rules on, so ``TM2.bR`` was checked).
On those four layers alone, its off-grid table and the kit's maximal rule
deck found no marker either (``Slt.c.TM2`` included). On a copy with a
40 um TopMetal2 square and two TopMetal2 shapes 1 um apart the first deck
reported ``TM2.b`` and the second ``Slt.c.TM2``.

Sign-off's grid, macros and routing checks passed on ``top-ir-2``. Its LVS
compared 251,943 instances and 10,965 nets with no open, short or port
fault, and ended in an error on one item alone:

::

   error inside/mvi_region: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The partition's runs here had no DRC, so no run showed its GDS clean.

Sign-off's DRC (``--only drc``) was started on ``top-ir-2`` and stopped
after 126 minutes, before it had a verdict. The parts that had finished
found no marker: the front end, the wells and four of the six parts of the
extra rules, among them the one with the slit rules (``Slt.c.TM2``). The
back end, where the main TopMetal rules run, and two parts of the extra
rules had not finished. Timing and the electrical checks were not run on
``top-ir-2``.

IR maps
-------

``runs/ir/top-ir-1`` and ``runs/ir/top-ir-2`` hold the static drop of VDD
and VSS in the gather workload before and after the new grid, made by
``scripts/ir_map.py`` from the voltage files of those two sign-off runs.
