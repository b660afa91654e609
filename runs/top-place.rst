Top placement timing
====================

The first placement of ``mvi_top`` missed setup by 8.17 ns at the slow corner
(ideal clocks, interim partition model). The picture showed why. A fence
region kept the top logic to the north band west of the keep-out, and the
buffers added by timing-driven placement and by ``repair_design`` belong to
no group. Detailed placement therefore pushed them out of the fence into the
west margin, the channel between partitions 0 and 1 and the strip beside the
keep-out, up to 1,771 um from where they were placed. Legalization raised the
wirelength by 49%, and nets inside the top ended up as long detours.

Worst paths before
------------------

.. code-block:: text

   u_reg_file.miss_q[1]_reg -> u_reg_file.miss_count[6]_reg      -8.167 ns
     _07108_/Y (sg13g2_nand4_1)  0.131 pF  1.989 ns -> place4501 at (1269, 1576), channel 0/1
     _07123_/Y (sg13g2_nand4_1)  0.141 pF  2.163 ns -> place4498 at (53, 1739), west margin
   u_core_reset_sync.second_stage_reg -> u_reg_file.cfg_pitch[11]_reg (recovery)   -0.752 ns
     four sg13g2_buf_1 in a row at 0.16 to 0.29 pF, slews of 1.0 to 1.8 ns
   u_region3 scan_out[4] -> scan_out[4]                           -1.391 ns

The miss counter itself needs about 4.5 ns of gates. The rest of its 16 ns
was two weak gates driving legalized buffers 1 to 1.8 mm away.

Changes
-------

- The fence region is gone. A hard placement blockage covers the partition
  row, its channels and its side margins up to one row above the
  partitions, so every top cell, including every later buffer, is placed in
  the north band over its whole width. The keep-out keeps its own blockage
  and obstructions, and the south margin stays open for output buffers.
- Detailed placement runs ``repair_design``, legalizes, then
  ``repair_timing -setup`` twice, with legalization after each pass. The
  maximum displacement is back to the default.
- The placement picture draws the partition outlines from the LEF size,
  because the abstract's instances have an empty bounding box. Placement
  blockages are drawn as outlines so that the partitions stay visible.

We also tried ``repair_design -max_wire_length 500``. It split 917 nets,
added 1,937 buffers (+37,000 um2) and made the scan-out paths worse
(-0.348 ns), so it was dropped.

Results
-------

Same netlist as the first placement (the top RTL before the scan enable
alignment), flow SDC for the placement, ``func.sdc`` for the report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fence region
     - North band, one repair pass
     - North band, two repair passes
   * - Setup WNS (ns)
     - -8.167
     - -0.327
     - -0.236
   * - Setup TNS (ns)
     - -4770.8
     - -22.9
     - -15.2
   * - Violating endpoints
     - 982
     - 86
     - 101
   * - Hold WNS (ns)
     - +0.228
     - +0.228
     - +0.228
   * - Cells
     - 9,259
     - 9,516
     - 9,518
   * - Cell area (um2)
     - 181,990
     - 189,623
     - 189,766
   * - Legalization HPWL change
     - +49%
     - 0%
     - 0%
   * - Top 0.5% routing congestion
     - 1.56
     - 1.24
     - 1.24

The worst paths after the change:

.. code-block:: text

   u_reg_file.cfg_width[1]_reg -> u_src_router.wr_data[208]_reg  -0.236 ns
     _08561_/Y (sg13g2_nand3_1)  0.136 pF  1.491 ns, (1552, 1845) to (792, 1833)
   u_region3 scan_out[0] -> scan_out[0]                           -0.176 ns
   recovery, u_core_reset_sync -> gen_link[0].spare_entry_q[25]  +5.08 ns

The miss counter paths now meet. The worst path is the router's range match.
``cfg_width`` is added to each partition's ``cfg_first_col``, compared with
the head entry's column, and the four matches form ``advance``, which enables
the head, spare and link registers of all four links. About 4.6 ns of that
is gates, and the rest is the 760 um net that a ``sg13g2_nand3_1`` drives,
the largest NAND3 in the kit. The scan-out paths from partition 3 launch on
the falling edge and cross about 4.6 mm to the west pins in the 1.88 ns left
after the 2.1 ns output delay.

With the scan enable of the registers taken from the test clocking's
``scan_shift`` (commit ``8e54c7d``), the flow SDC first had no exception for
it. ``scan_shift`` comes from a register on ``test_clk``, and its 2,880 paths
to the SCE pins of ``core_clk`` registers were timed at a 0.01 ns edge
separation (-2.81 ns), so ``repair_timing`` spent both passes on them and the
placement gave -1.110 ns. The flow SDC now cuts those paths with a written
reason (test_mode holds ``scan_shift`` low in function, and the shift and
capture SDCs time it in the test modes). Run ``top-place-2`` (``make
top_place`` with the interim partition views):

.. code-block:: text

   partition model build/mvi_top/interim/mvi_region_slow.lib
   setup worst slack -0.207 ns
   setup total negative slack -0.429 ns
   hold worst slack 0.228 ns
   setup violating endpoints 4
   cells 9425, cell area 187162.6 um2

The remaining violations are the scan outputs of partition 3 and the
router's range match.

Open
----

- The range match in ``src_router`` would be taken off the critical path by
  registering ``cfg_first_col + cfg_width`` per partition (both are static
  while a frame runs), or by computing ``target`` when an entry is loaded
  into ``head_entry`` and keeping it in flops next to it.
- The scan-out paths of partition 3 stay within 0.18 ns of their budget
  only with placement parasitics on the average Metal2 to Metal5 RC.
  Global routing will show whether these nets go on TopMetal1 and
  TopMetal2.
- Not run: clock tree, hold repair, global and detailed routing. Every
  figure is an estimate against the interim model of the placed partition.
