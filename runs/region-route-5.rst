Partition to GDS and first sign-off
===================================

Run ``region-route-5``. The partition went from synthesis to GDS and its
views in 24 minutes at 8 threads, with the channels held to 30% in global
placement, the floorplan's 22% growth allowance and no macro grid halo above
and below the banks (commit ``b1b7ddb``). A first sign-off run on that
database failed DRC on Metal5, so the power grid lost its Metal5 core straps
(commit ``e50d3f9``) and the flow ran again from the power grid to the views.
The figures below are from that second database, at commit ``a2818ea``.

Routing
-------

Global routing had no overflow. Detailed routing converged in its own
iterations, with no marker left for the repair rounds and one antenna round:

.. code-block:: text

   Total          1596393        270290           16.93%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   router violations 0
   antenna repair rounds 1, nets with antenna violations 0

Hold buffers took 1.71% of the cell area after the clock tree.

Metal5 spacing
--------------

The first sign-off run reported 702 markers of one rule, every one of them
under a TopMetal1 strap where a Metal5 core strap crossed it, at a pitch of
seven rows:

.. code-block:: text

   fail rule/M5.b: 668 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (595.98, 76.00) in mvi_region, ...
   edge-pair: (593.99,75.91;597.97,75.91)|(598.078,76.09;593.882,76.09)

The Metal5 pad of the via from a strap up to TopMetal1 ended 0.18 um from
the Metal5 pad of the stack that joins the neighbouring rail of the same net
to TopMetal1. The rails reach TopMetal1 through their own stacks, and the
TopMetal1 straps are the partition's supply pins, so the Metal5 core straps
only joined the TopMetal1 straps sideways. We removed them. The second run
passed DRC, and its static drop was 0.09%, the same as with the straps.

Sign-off
--------

``signoff run signoff/mvi_region.toml`` on the second database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, equiv, rtl
     - pass (coverage 98.5% of lines and 97.8% of branches, mutants 86.7%)
   * - structure, crossings, placement, macros, grid, routing, antenna
     - pass
   * - drc, lvs
     - pass (0 DRC markers)
   * - power, ir
     - pass, 61.7 mW in ``test=workload``, drop 1.08 mV (0.09%)
   * - slack
     - fail: setup -0.577 ns (func, slow, 43 endpoints), hold -0.129 ns
       (func, typ and fast, at the banks' address pins), removal -0.067 ns
       (shift, fast, ``rst_n`` to ``u_reset``)
   * - electrical
     - fail: 75 pins over the slew limit and 34 over the capacitance limit
       at the slow corner (worst 3.51 ns and 417 fF)
   * - clocks
     - fail: clock slew 163 ps against 150 ps at the typical corner on
       4 register clock pins
   * - record
     - error: no row in runs/signoff.csv yet

The worst setup path runs from ``u_window.capture_bank[33]_reg`` through a
``sg13g2_o21ai_1`` that drives 237 fF with a 3.5 ns slew. At global route
the same database had -0.04 ns of setup and +0.02 ns of hold under the flow
SDC, so the step to extracted parasitics cost about 0.5 ns on the worst
path. Cell area was 498,584 um2, 53.1% of the core with the macros.

ECO attempt
-----------

A new stage (``make eco``) repairs slew, capacitance, setup and hold on the
routed database with extracted parasitics and routes the changed nets again.
Its repair worked (46 hold buffers, 40 cells sized up, setup from -0.386 to
-0.319 ns on its own extraction with 0.05 ns margin), but its detailed route
stopped at once on wires of nets that it had not touched:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(13.44, 588.11) end=(9.6, 695.1), layer Metal3 on net net9034

A detailed route read straight from the routed database, with no repair,
started without that error, so the repair session leaves those wires behind.
Without incremental global routing the error stayed. Routing every net with
a macro pin again gave 340,000 markers in the first iteration. We stopped
there, and the finish stage reads the detailed route.

Next
----

Global route now repairs with 30% slew and capacitance margin, 0.3 ns of
setup margin and 0.15 ns of hold margin, to cover the step to extracted
parasitics (``region-route-6``).
