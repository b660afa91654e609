Released RTL placed at 7.0496 ns (run grade-place-1)
=====================================================

We synthesized and placed both levels of release 1.2 at the core period of
the 141.85 MHz grade, 7.0496 ns, to measure what the grade's RTL and flow
must close. The partition is the released RTL (``rtl/``), the top the RTL of
release 1.2 (``rtl/`` with the patch in ``eco/``, as ``make eco-source``
makes it). The flow is the released one. The only difference is the core
period, which every SDC takes from ``CORE_PERIOD_NS`` and synthesis from the
grade's make settings. Scan flops, clock gates, the 5% derates and the
0.25 ns setup uncertainty are in.

Run ``grade-place-1``: a clean clone of ``ef22c85``, ``make GRADE=142
THREADS=8 place report picture`` and ``make GRADE=142 THREADS=8 top_place``,
14:22 to 14:27 UTC. The top was placed against interim views of the
partition's clock tree database at the same period. The clock tree stage of
both levels (``make GRADE=142 THREADS=8 top_cts``, which builds the
partition's first) and the unit reports (``flow/unit_gap.tcl``, commit
``c5f9478`` and the one after it) followed in the same folder. All figures
are at the slow corner with placement parasitics. ``make GRADE=142
grade-gap`` makes all of them in one command. Run in a clean clone of
``d49998d`` at 8 threads (after ``make eco-source``), it took 6 minutes and
gave both placed DEFs, the partition's clock tree database and every unit
report byte for byte as above.

The 1.2 build is unchanged by the new setting. In a clean clone of
``ef22c85``, ``make THREADS=8 synth place build/mvi_top_eco/synth.v``, and
the top's placement against the final partition views of ``signoff-6``,
gave ``synth.v`` of the partition, the released top and the ECO'd top, and
``7_detail_place.def`` and ``7_detail_place.v`` of both levels, byte for
byte equal to those of ``signoff-6``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, stage
     - 8.4595 ns (1.2)
     - 7.0496 ns
     - Failing endpoints at 7.0496 ns
   * - partition, placed
     - -0.029 ns
     - -0.530 ns, total -80.7 ns
     - 285
   * - partition, clock tree
     - +0.069 ns
     - -0.724 ns, total -132.6 ns
     - 295
   * - top, placed
     - +0.153 ns
     - +0.018 ns
     - 0
   * - top, clock tree
     - -0.098 ns
     - -0.334 ns, total -14.6 ns
     - 131

The partition's 8.4595 ns figure at placement comes from the clean clone of
``ef22c85`` above. The top's comes from a placement in that clone after it
moved to ``c5f9478``, whose make settings of the top changed, so make
synthesized and placed it again, at ``THREADS=4``. Those at the clock tree
come from the clock tree databases of ``signoff-6`` read by
``flow/unit_gap.tcl``. The 1.2 top's two failing
endpoints at the clock tree stage were closed by its later repair.

Synthesis does not follow the period. The flow's ABC script maps for delay
whatever target it is given, and the partition's netlist at 7.0496 ns is the
same file as at 8.4595 ns (25,676 cells). The top has 7,217 cells (7,153 in
1.1). Placement then grew the partition to 28,194 cells and 451,105 um2 of
cells (27,644 and 441,106 um2 at 8.4595 ns), and the top to 9,198 cells and
194,562 um2 (8,917 and 187,790 um2).

Failing endpoints by unit
-------------------------

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Unit
     - Endpoints
     - Worst
     - Total
   * - partition, placed
     - ``u_crossbar``
     - 256
     - -0.305 ns
     - -74.5 ns
   * -
     - ``u_write_queue``
     - 23
     - -0.530 ns
     - -5.6 ns
   * -
     - ``u_phase``
     - 6
     - -0.144 ns
     - -0.7 ns
   * - partition, clock tree
     - ``u_crossbar``
     - 256
     - -0.724 ns
     - -123.9 ns
   * -
     - ``u_write_queue``
     - 29
     - -0.584 ns
     - -6.8 ns
   * -
     - ``u_phase``
     - 9
     - -0.321 ns
     - -2.0 ns
   * -
     - ``u_arbiter``
     - 1
     - -0.009 ns
     - -0.0 ns
   * - top, clock tree
     - ``u_src_router``
     - 74
     - -0.334 ns
     - -10.7 ns
   * -
     - ``u_reg_file``
     - 57
     - -0.109 ns
     - -3.9 ns

Worst paths
-----------

The bank read (``u_crossbar``). All 256 failing crossbar endpoints are the
``bank_word`` registers behind the four SRAM banks. The macro's clock to
``A_DOUT`` is 6.42 to 6.56 ns in its slow Liberty, 6.77 ns with the late
derate, and the register's setup is 0.33 ns. With ideal clocks that leaves
-0.30 ns, the placed figure. After the tree the macro's clock pin sits
0.50 ns later than the capturing register's (2.308 against 1.807 ns), which
takes the path to -0.72 ns:

.. code-block:: text

   2.308   2.308   clock network delay (propagated)
   6.770   9.078 ^ u_bank2.u_macro/A_DOUT[38] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   1.807   8.857   clock network delay (propagated)
  -0.328   8.354   library setup time
          -0.724   slack (VIOLATED)

No logic change can close this path. It needs the macros clocked ahead of
the ``bank_word`` registers by at least 0.5 ns at the slow corner, paid by
the paths into the macros, or the read data captured otherwise.

The write queue's ready and mask (``u_write_queue``). The placed worst path,
``order_read[0]_reg`` to ``ready_reg``, is 35 cells deep (6.96 ns of
arrival). It carries an a21oi_1 driving 50 fF at 0.66 ns slew (0.585 ns), a
nor2_1 driving 44 fF (0.504 ns), an a221oi_1 (0.405 ns) and buf_1 repeaters
of 0.31 to 0.34 ns. After the tree the worst is ``bank_read[1]_reg`` to
``write_mask[0]_reg`` (-0.584 ns), with a nand3b_1 at 0.470 ns and a buf_1
driving fanout 8 at 0.301 ns. The signoff-6 worst path, ``issue_addr[0]_reg``
to ``issued_swap_reg``, is no longer among the worst.

The phase accumulator (``u_phase``). ``u_input.pitch[0]_reg`` to
``u_phase.position_1[33]_reg`` is a carry chain with two xnor2_1 cells of
0.610 and 0.360 ns and an a21oi_1 of 0.326 ns (-0.144 ns placed, -0.321 ns
after the tree).

The arbiter (``u_arbiter``). One endpoint after the tree,
``bank_read[1]_reg`` to ``issue_addr[7]_reg`` (-0.009 ns), through two buf_1
repeaters of 0.460 and 0.581 ns.

The source input (``u_src_router``). All failing top endpoints of the router
start at ``src_*`` ports. The input delay of 3.8 ns counts from the mean
clock arrival, which the late derate puts at 5.557 ns, while the capturing
register's clock arrives at 4.855 ns under the early derate, so the tree's
5% OCV costs 0.70 ns. The path then has 2.30 ns of logic and buffers from
``src_valid`` to ``even_col[7]_reg``, 16 cells with an o21ai_1 at 0.168 ns
and buf_16 repeaters:

.. code-block:: text

   5.557   5.557   clock network delay (propagated)
   3.800   9.357 ^ input external delay
          11.676   data arrival time
   4.855  11.905   clock network delay (propagated)
          -0.334   slack (VIOLATED)

The register file (``u_reg_file``). ``late_q[2]_reg`` to
``drop_count[15]_reg`` (-0.109 ns), a counter behind a buf_8 driving 193 fF
and a nand3_1 of 0.374 ns.

The placed top has no failing endpoint with ideal clocks. Its paths only
fail once the tree's insertion and derates are in, so the top's gap is
mainly the tree.

Sign-off checks before routing
------------------------------

In the same folder, ``signoff run signoff/mvi_region_142.toml --early
build/mvi_region_142/7_detail_place.odb`` and ``signoff run
signoff/mvi_top_142.toml --early build/mvi_top_142/7_detail_place.odb -D
region_views=build/mvi_top_142/interim`` both ended SIGNOFF PARTIAL with
``sdc``, ``constrained`` and ``exceptions`` passed (29, 26 and 3 items for
the partition, 31, 26 and 3 for the top). Their ``lock`` check was not
applicable in that folder, which lies outside the project's checkout tree.
The top's first try failed because the interim views had no typical corner.
We built it (``make GRADE=142 build/mvi_top_142/interim/mvi_region_typ.lib``)
and ran it again.

Pictures
--------

``runs/mvi_region_142_place.png`` and ``runs/mvi_top_142_place.png`` show
the placed partition and top at 7.0496 ns.

Not run
-------

No routing, extraction or sign-off timing was run at 7.0496 ns. The top's
figures rest on interim views of the partition's clock tree database. Hold
was not studied beyond the stages' own repair reports. The fast corner was
not read.
