Top clock tree and global route, first attempt
==============================================

The top ``mvi_top`` now runs from detailed placement through its own clock
tree, timing repair at the slow and fast corners, partition diodes and global
route (``make top_cts``, ``make top_global_route``). Detailed route, fill,
the final database and the stream are written as stages
(``make top_route``), but were not run, because timing at global route is
not close enough to start detailed routing. The partition is still the
interim abstract and timing model, so every figure here is an estimate.

Interim timing model
--------------------

The first tree was built against the model written from the placed
partition. That database has no clock tree, so its ``clk`` pin drives every
register directly, and the model gave the pin a capacitance of 6.89 pF and a
clock latency of 0 ns (min) and 1.09 ns (max). The four clock muxes in the
test clocking unit drove that load straight, and the tree builder then
padded the rest of ``core_clk`` with chains of delay buffers (numbered up to
``delaybuf_288``) to meet it. A trial without the builder's insertion delay
showed the load itself::

   26.85         network latency u_region3/clk   (core_clk, rise)
   u_region3/wr_col[6] (mvi_region)    18.87    8.96   -9.90 (VIOLATED)
   u_reg_reset_sync.second_stage_reg/SCE  8.11   25.97  -17.86 (VIOLATED)

We now write the slow and fast timing models from the partition's clock tree
database (make variable ``mvi_top_INTERIM_TREE``), with propagated clocks
and zero source latency, as the final views will be. The abstract LEF still
comes from the placed database, whose pins are the same.

.. list-table::
   :header-rows: 1

   * - View of ``clk``
     - Capacitance
     - Latency min / max
   * - placed partition, slow
     - 6.89 pF
     - 0.00 / 1.09 ns
   * - clock tree database, slow
     - 0.151 pF
     - 1.59 / 2.13 ns
   * - clock tree database, fast
     - 0.155 pF
     - 0.86 / 1.25 ns

A fast model did not exist before, so the fast corner had no partition
timing. The placed slack of the top moves from -0.207 ns to -1.117 ns with
the new model, because the partition's arcs now hold its 2.1 ns tree while
the top's clocks are still ideal at placement.

Clock tree
----------

The tree builder takes the partition latency from the ``clk`` pin of the
slow view. Leaf clusters are limited to 8 sinks for the kit's fanout limit,
trunks are buffered every 100 um, and no non-default rule is applied. In the
functional mode (``func.sdc``, one corner loaded, placement parasitics) the
partitions' clock pins are reached at 3.2 ns, which with their 1.59 ns give
4.8 ns, and the top's registers lie between that and 6.0 ns::

   Clock core_clk  rise -> rise
      3.21         network latency u_region2/clk
              6.01 network latency u_reg_file.cfg_phase[23]_reg/CLK
      1.59    0.00 internal clock latency
      4.80    6.01 latency
              1.21 skew

The 1.2 ns spread comes from the gated branches of the register file. The
``shadow_clk`` gate alone has 317 sinks across the band, and its tree is 9
buffers deep behind an ungated trunk of 14 to 15. The tree builder puts 27
sinks of ``core_clk`` on a separate macro tree (CTS-0011), as many as there
are clock gates, and does not balance them closely.

Under the flow SDC, which leaves ``test_mode`` and ``scan_en`` free, the
latency report also counts paths that exist only in test mode, and shows up
to 15 ns. Those figures are not used.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Stage, SDC, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - placement, func, slow (ideal clocks)
     - -1.117 ns
     - -7.245 ns
     - 0.230 ns
   * - clock tree and repair, func, slow
     - -1.216 ns
     - -8.354 ns
     - 0.082 ns
   * - clock tree and repair, func, fast
     - -0.703 ns
     - -5.163 ns
     - -0.004 ns
   * - clock tree and repair, flow, both
     - -3.01 ns
     - -1412 ns
     - -0.00 ns
   * - global route, func, slow
     - -1.201 ns
     - -132.966 ns
     - -0.716 ns
   * - global route, func, fast
     - 0.337 ns
     - 0.000 ns
     - -0.546 ns
   * - global route, flow, both
     - -3.04 ns
     - not read
     - -0.72 ns

Setup repair after the tree added 914 um2, hold repair 7,299 um2 (3.3% of
the cell area). The worst functional path is ``scan_out[0]``, launched in
``u_region3`` at the east end of the row and sent to its port on the west
edge, about 4.2 mm away, against the 2.1 ns budget that the functional SDC keeps
for the chain ends. Moving the scan ports next to partition 3, or ending
the chain at partition 0, is a floorplan change and is not made here.

Under the flow SDC the misses are paths from ``scan_en`` and ``test_mode``
(the scan enable of ``reg_clk`` registers against the 8.46 ns crossing
bound, reset bypasses and the ``reg_port`` synchronizer inputs). Sizing does
not mend them: at global route a full setup pass over 1,726 endpoints ran
250 iterations and the last pass 600, without moving the worst slack from
-3.03 ns. Setup repair there now takes the worst path only.

Global route
------------

Ahead of routing, every partition input gets an ``sg13g2_antennanp`` in the
first row above its pin (888) and every top gate that a partition output
drives gets one beside it (54), because the abstract has no antenna values.
Signals and clocks route on Metal2 to Metal5 with an adjustment of 0.3, on
tracks of 0.48 um and 0.42 um. The keep-out's obstructions close those
layers, so nets pass round it.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2         1596462         46420            2.91%             0 /  0 /  0
   Metal3         1837379        127909            6.96%             0 /  0 /  0
   Metal4         1590681         15694            0.99%             0 /  0 /  0
   Metal5         1733909         74136            4.28%             0 /  0 /  0
   Total          6758431        264159            3.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2189923 um
   worst slack max -3.20
   worst slack min -0.72

After routing, repair_design, a repair of the worst setup path and five
rounds of diode repair (203, 61, 9, 3 and 0 violations in the router's own
count)::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   obstructions 10

The ten obstructions of the keep-out (Metal1 to TopVia1) are still in the
database.

The functional misses at global route come from the clock tree, not from the
routing. The root tree from ``clk_core`` reaches the top's own clock mux at
3.47 ns but the partition muxes at about 1.75 ns, and the top's ungated trunk
below that mux is 14 to 15 buffers deep across the 4.9 mm band. The top's
registers are clocked at 5.8 to 6.8 ns, and the partitions' registers at
about 2.4 + 2.1 ns, so paths into the top from a partition miss hold, and long
top paths lose the difference on setup::

   Startpoint: u_region2 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_mbist_ctrl.fail[10]_reg
      0.305    2.423 ^ u_region2/clk (mvi_region)
      2.556    4.979 v u_region2/bist_fail[2] (mvi_region)
      0.002    6.117 ^ u_mbist_ctrl.fail[10]_reg/CLK (sg13g2_sdfrbpq_1)
               -0.716   slack (VIOLATED)

   Startpoint: u_reg_file.cfg_width[2]_reg
   Endpoint: u_src_router.wr_col[5]_reg
      0.566    3.465 ^ u_test_clocking.u_core_clock_mux.u_cell/X (sg13g2_mux2_2)
      0.003    5.840 ^ u_reg_file.cfg_width[2]_reg/CLK (sg13g2_sdfrbpq_2)
      0.002   13.962 ^ u_src_router.wr_col[5]_reg/CLK (sg13g2_sdfrbpq_1)
               -1.201   slack (VIOLATED)

The launch there is behind the ``shadow_clk`` gate and the capture is not,
so the gated branch costs the path about 0.5 ns on top. We expect the fix to
be a shallower top tree (fewer, larger clusters on the trunk, or a trunk of
our own along the band) and, once the final views give the partition latency,
delay on the four ``region_clk`` nets by ``insert_buffer`` to meet the top's
mean arrival. Neither was tried.

Hold repair at global route was taken out. Each hold buffer reroutes its
nets there, and one pass over 168 endpoints had reached 80 iterations
(-0.377 ns) after ten minutes, spending its time in the incremental router.
Hold is repaired after the tree only, with 30 ps of margin, and that margin
does not cover the change to routed parasitics here.

Detailed routing was not started, because the functional setup miss of
1.2 ns and the hold miss of 0.72 ns at the slow corner are not near closure.

Not run or not checked
----------------------

- Detailed route, fill, ``final.odb``, ``final.gds`` and ``route.png`` were
  not produced. ``top_detail_route.tcl`` and ``top_finish.tcl`` have not
  run. ``top_stream.py`` and the routed mode of ``top_picture.py`` ran on a
  DEF of the global-route database only, the stream once without a partition
  stream and once with a small stand-in, whose kit cells were matched by name
  and not duplicated.
- With the interim abstract the stream cannot be complete. The partition
  cell stays empty until ``build/mvi_region/final.gds`` exists, and the
  stream step says so.
- Shift and capture modes were not timed after the tree. Their generated
  clocks on the phase registers are not in the flow SDC, so the tree and
  repair saw only the functional clocks through the muxes.
- The antenna diodes at the partition pins were not checked with the stricter
  antenna deck.
- No check that the routed wires keep out of the keep-out was possible
  without detailed routing. The obstructions are still in the database after
  global route.
- Editing ``flow/mvi_top.mk`` makes the top's synthesis out of date by its
  rule, though nothing in synthesis changed. These runs kept the existing
  ``synth.v`` (make ``-o``).
- The interim timing model now depends on the partition's clock tree
  database, so a new partition tree rebuilds the whole top.
