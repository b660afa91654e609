Integration notes
=================

Nyons-MVI is one hard block, ``mvi_top``, with four copies of the region
partition inside. These notes give what the chip needs around it. Ports and
registers are in *Nyons-MVI interface*.

Clocks and resets
-----------------

- ``clk_core`` is the core clock, 118.21 MHz (a quarter of the 472.84 MHz
  pixel clock). ``clk_reg`` is the register port clock, up to 20 MHz and
  asynchronous to the core clock. ``clk_test`` is the 100 MHz test clock and
  may run in function.
- Each reset is asserted asynchronously and released inside the block through
  its own synchronizer. The resets can be released in any order, once their
  clocks run: a release takes effect after two edges of its own clock. At
  power-up we hold all three resets low until the clocks are stable.
- After ``rst_core_n`` is released, ``src_ready`` rises three cycles later.

Bring-up
--------

1. Release the resets. The panel timing is idle (``CTRL.RUN`` = 0) and the
   configuration follows the registers directly.
2. Write the view count, pitch, slant, scale, source width, row repeat, the
   first column and phase of each region, and the panel timing if it differs
   from the reset values.
3. Optionally run the memory BIST (``BIST_CTRL``) and poll ``STATUS``.
4. Set ``CTRL.RUN``. The frame starts at its first line of vertical blanking,
   and the renderer writes row 0 to buffer 0 in that blanking.

Renderer
--------

- Rows are sent region-interleaved and view-rotated: for each column pair,
  for each view, one pair for each region in turn. Any order is written
  correctly, but only this one keeps the port from stalling.
- Rows alternate between buffer 0 and buffer 1, starting with buffer 0 for the
  first row after ``RUN`` is set and going on across frame ends.
- Each row must be delivered completely before its swap. The block holds
  ``src_ready`` low while the renderer runs ahead, so it never overwrites a
  row that is still shown. A pair that comes after its row's swap is dropped
  and counted in ``DROP_COUNT``. That row shows its old words there, and the
  rows after it are not affected. A renderer that skips one row whole also
  loses the row after it.
- A configuration change ends with a write of ``CTRL`` with ``RUN`` and
  ``COMMIT`` set. The whole set takes effect at the next end of active video,
  for the rows of the next frame, and ``COMMIT`` reads 0 from then on.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``src_*``
     - ``clk_core``
     - 3.8 ns input delay
   * - ``out_*``
     - ``clk_core``
     - 4.2 ns output delay, to transmitters at the chip edge
   * - ``reg_*``
     - ``clk_reg``
     - 20 ns each way
   * - ``scan_phase0``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_test``, edges marked by ``scan_phase0``
     - tester timing in the specification (*Clocks and modes*)
   * - every other port in shift and capture
     - test phases
     - 10 ns each way

Test
----

- ``test_mode`` selects the test clocks: partition ``p`` runs on phase ``p``
  of ``clk_test`` divided by four, and the top's registers on phase 0.
- In shift (``scan_en`` = 1) the phases are 10 ns apart. Each low period of
  ``scan_en`` gives one aligned capture edge after the shift step in progress,
  and the phases then stay low until ``scan_en`` rises. The specification
  gives the shortest low and high periods. ``rst_core_n``
  and ``rst_reg_n`` stay high while the chains shift.
- ``scan_phase0`` marks the ``clk_test`` cycle in which shift phase 0 rises.
  The tester aligns ``scan_in`` and its ``scan_en`` changes to it, because the
  divider can start one test clock cycle later after a ``rst_test_n``
  release.
- Eight chains run from ``scan_in[k]`` through the top's segment and the four
  partitions to ``scan_out[k]``. The chain description comes with the views
  (see *Views*). The ``scan_out`` ports are low while ``test_mode`` is low.

Memory BIST
-----------

The BIST is run from the register port:

1. Write 1 to ``BIST_CTRL`` (0x05). This clears the fail bits and starts
   March C- on all 16 macros at once. The display shows black and
   ``src_ready`` stays low while it runs.
2. Poll ``STATUS`` (0x02) until bit 5 (done) is set. Bit 4 is high while the
   BIST runs, and bit 6 is set when every macro passed.
3. Read ``BIST_FAIL`` (0x06) for the failing macros, bank ``b`` of region
   ``r`` at bit ``4r + b``.
4. Write the source rows again, since a run leaves every word zero.

A run takes 5,120 core clock cycles plus the pipeline, about 44 us.

Pins
----

The block's signal pins are on two edges. The west edge, north of the
partitions, holds from north to south the clocks and resets, the test pins
(``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` and ``scan_phase0``),
the register port and the source input. Each region's outputs are on the
south edge under its partition, and the shared syncs are under
partition 0.

Power
-----

Supply comes from the chip ring through six taps per rail, three on the north
edge and three on the south, at one sixth, one half and five sixths of the
block's width. The keep-out for the process and temperature monitor has no
cells and no routing below TopMetal1.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power of the block
     - Worst static drop, top
     - Worst static drop, partition
   * - Gather, 64 views at the full rate
     - 263.2 mW
     - 0.823% (9.87 mV, VSS)
     - 0.113%
   * - Shift, 25 MHz with random scan data
     - 83.6 mW
     - 0.250%
     - 0.030%

These come from run ``signoff-4`` at the typical corner. At 1.25 times each
workload's power the two levels add to at most 14.04 mV per rail, against
24 mV. The maps are in ``runs/ir``.

Open items
----------

These notes give release 1.2 (tag ``v1.2``, 118.21 MHz), which was signed
off at both levels with no pending item. In it the hold of ``scan_en`` to its
synchronizer has only 4 ps of slack at the fast corner with the
specification's tester timing, so the tester must keep to it.

Release 2.0, the 141.85 MHz grade that ``make`` builds, is not signed off.
The partition gave SIGNOFF PASS at both clocks in run ``grade-pass-4``,
and the top, laid out again in ``grade-pass-9``, passed every check of
sign-off but its mutant score. Its open items are the rows of
``tb/pending``:

- the top's mutant score, 83.3% of all against 85%, whose survivor 0 the
  project's own equivalence run catches,
- the partition's mutant survivor 28 in the write queue, neither caught nor
  proved,
- the flat timing of both levels, -0.262 ns of setup on the source port's
  input path and up to 0.240 ns of hold at ``src_ready``,
- the partition clock balance at the top: ``u_region0``'s registers at
  4.003 ns against the top's at 4.242 ns, outside the window of 0.141 ns,
- the scan enable timing in shift at the slow corner, -1.321 ns from the
  alignment register to ``u_region3``'s scan enable.

Views
-----

The chip places ``mvi_top`` by its LEF abstract, times it by the Liberty view
of each corner and streams its GDS, which holds the four partitions. Flat
timing reads the top's netlist with the partition's netlist, then the top's
SPEF, then the partition's SPEF once for each instance
(``read_spef -path u_region0`` and so on). ``make handoff`` gathers these
views of both levels under ``build/handoff``, one folder per design, and
``make signoff`` ends with it. Its ``manifest.txt`` lists every view with
its checksum, the run that wrote it and the commit of the checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/<design>``
     - Written by
   * - Layout
     - ``<design>.gds``
     - the stream step of ``make route`` or, for the ECO'd top of release
       1.2, ``make eco-route``
   * - Netlist
     - ``<design>.v``
     - the finish stage
   * - Abstract
     - ``<design>.lef``
     - ``flow/abstract.tcl``
   * - Timing, one per corner
     - ``<design>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``flow/abstract.tcl``, one session for each corner
   * - Parasitics, one per corner
     - ``<design>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the level's sign-off run (``mvi_region`` or ``mvi_top-eco``)
   * - Constraints, one per mode
     - ``<design>_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the committed constraints
   * - Scan chains
     - ``<design>_scan_chains.json``
     - ``scripts/scan_description.py``

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). The SPEF files are the extraction that sign-off timed each
level with. They differ only in their capacitance unit, which scales the
capacitance for the corner. The Liberty views were written from the
finish stage's single extraction in the functional mode, so they hold no
test mode. The mode SDCs are Tcl for OpenSTA and OpenROAD and source the
sign-off tool's ``sdc.tcl`` (``at_mean_arrival``) for the port budgets, so
they are read where that file is installed.

The top's chain description gives, for each chain, its ``scan_in`` and
``scan_out`` ports, its length and its five segments in shift order: the
top's segment ``k`` and then ``u_region0`` to ``u_region3``. Each segment
lists its length in flops, the lockup latch at its end, its flops from
``scan_in`` to ``scan_out`` as named in its own level's netlist, and its shift
clock with the phase and the rising edge (``rise_ns``) counted from the
``clk_test`` edge that ``scan_phase0`` marks. The top's segment shifts on
phase 0 and partition ``p`` on phase ``p``. The partition's own description
lists its eight chains on its ``clk`` port. ``make sim-scan`` reads the same
files.
