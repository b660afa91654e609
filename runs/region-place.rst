Partition placement and window depth
====================================

The first full synthesis of ``mvi_region`` at the planned window depth of 8
gave 26,809 cells (24,287 without buffers), far above the partition estimate
of 16,000. We synthesized the same RTL at depths 4, 6 and 12 with the flow's
synthesis script and took the depth nearest the estimate:

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Without buffers
   * - 4
     - 20,911
     - 18,956
   * - 6
     - 23,782
     - 21,518
   * - 8
     - 26,809
     - 24,287
   * - 12
     - 33,006
     - 29,709

Most of the growth is in the window and the read crossbar, which keep six
captured operands for ``WINDOW_DEPTH + 4`` cycles. At depth 4 the partition
and top benches see no miss in the supported range, including the sweep over
every view count from 8 to 64 at its fullest buffer.

Placement
---------

Run ``region-place-1`` (depth 8, working tree of the partition RTL before it
was committed) placed 28,964 cells on a 1,188.48 x 1,784.16 um core. Setup met
by 0.078 ns. Its worst paths ran from the arbiter's macro write register into
the write queue's issued entry, about 28 logic levels.

Run ``region-place-2`` (depth 4, commit ``fe05d76``, ``make report picture``
from a clean clone) is the current floorplan:

.. code-block:: text

   core                1129.92 x 1697.22 um (1.9177 mm2)
   die                 1150.08 x 1719.90 um
   channel             banks 0 1: 179 registers (24.2 um), 232 nets (69.6 um), 79.38 um with halos
   utilization now     47.6%
   setup worst slack 0.818 ns
   hold worst slack -0.172 ns
   cells 22909, cell area 387508.7 um2

The worst setup paths now run from the macros' read data to the read
registers at the channel edge (``u_bank0.u_macro`` to
``u_crossbar.bank_word[48]_reg``, 0.82 ns). The macro's clock-to-output
alone is 6.8 ns of the 8.46 ns period, so these registers must stay at the
pin edge. Placed utilization is 51.5% (cells and macros over the core), which
leaves the clock tree and repair about 1.5 points before 53%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 8
     - Depth 4
   * - Synthesized cells
     - 26,809
     - 21,088
   * - Core (um)
     - 1,188.48 x 1,784.16
     - 1,129.92 x 1,697.22
   * - Setup WNS (ns)
     - +0.078
     - +0.818
   * - Hold WNS before repair (ns)
     - -0.214
     - -0.172

Not yet run: clock tree, hold repair, routing, extraction and every sign-off
check after placement. The hold figures have no clock tree behind them.

The placed layout is in ``mvi_region_place.png``: the four banks in a column
on the west edge with their read and address registers in channels A and B,
the window, arbiter and crossbar in the east column, inputs and the write
queue in the north band, blend and output registers in the south band.
