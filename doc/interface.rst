Nyons-MVI interface
===================

This document gives what is seen at the ports and registers of ``mvi_top`` and
``mvi_region``. The function behind them is in the *Nyons-MVI specification*.
Every signal is active high unless its name ends in ``_n``, except
``out_hsync`` and ``out_vsync``, whose polarity is programmable and active
high after reset (see *Sync polarity*). Every transfer happens at a rising
edge of the named clock.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 118.21 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 20 MHz, asynchronous to the core clock
   * - ``clk_test``
     - in
     - 1
     -
     - test clock, 100 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, asserted low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port domain reset
   * - ``rst_test_n``
     - in
     - 1
     - async
     - test clock divider reset
   * - ``test_mode``
     - in
     - 1
     - static
     - selects the test clocks
   * - ``scan_en``
     - in
     - 1
     - ``clk_test``
     - shift while high, one capture edge for each low period (shortest
       periods and timing in the specification, *Clocks and modes*)
   * - ``scan_in[7:0]``
     - in
     - 8
     - phase 0
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - phase 3
     - scan chain outputs, low while ``test_mode`` is low
   * - ``scan_phase0``
     - out
     - 1
     - ``clk_test``
     - high for the ``clk_test`` cycle that begins with a rising edge of
       shift phase 0, low otherwise and in function
   * - ``src_valid``
     - in
     - 1
     - ``clk_core``
     - a source pair is offered. ``src_valid`` may fall, and the pair change,
       before it is taken
   * - ``src_ready``
     - out
     - 1
     - ``clk_core``
     - the pair is taken when ``src_valid`` and ``src_ready`` are high
   * - ``src_data[63:0]``
     - in
     - 64
     - ``clk_core``
     - pixel pair: even column in 29:0, odd column in 61:32 (R, G, B from
       the high bits)
   * - ``src_view[5:0]``
     - in
     - 6
     - ``clk_core``
     - view of the pair
   * - ``src_col[9:0]``
     - in
     - 10
     - ``clk_core``
     - pair index in the whole source row (even column divided by two)
   * - ``src_buf``
     - in
     - 1
     - ``clk_core``
     - buffer that the pair is written to
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - access request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - write when high
   * - ``reg_addr[7:0]``
     - in
     - 8
     - ``clk_reg``
     - register address (one 32-bit register per address)
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - access done; falls after ``reg_req`` falls
   * - ``out_rgb0[29:0]`` to ``out_rgb3[29:0]``
     - out
     - 30 each
     - ``clk_core``
     - region pixel, R in 29:20, G in 19:10, B in 9:0
   * - ``out_de0`` to ``out_de3``
     - out
     - 1 each
     - ``clk_core``
     - region data enable
   * - ``out_hsync``, ``out_vsync``
     - out
     - 1 each
     - ``clk_core``
     - shared syncs, aligned with ``out_de0``; polarity set by ``HSYNC_POL``
       and ``VSYNC_POL``, active high after reset

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - ``core_clk`` in function, phase ``p`` in test
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, synchronized inside
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     - the partition's part of each chain
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1 each
     - source write handshake
   * - ``wr_data[63:0]``, ``wr_view[5:0]``, ``wr_col[9:0]``, ``wr_buf``
     - in
     - 64, 6, 10, 1
     - as ``src_*``
   * - ``cfg_views[6:0]``
     - in
     - 7
     - ``N``
   * - ``cfg_pitch[16:0]``
     - in
     - 17
     - ``PITCH``, U1.16
   * - ``cfg_slant[21:0]``
     - in
     - 22
     - ``SLANT``, U6.16
   * - ``cfg_scale[16:0]``
     - in
     - 17
     - ``SCALE``, U1.16
   * - ``cfg_width[10:0]``
     - in
     - 11
     - ``SRC_WIDTH``
   * - ``cfg_first_col[10:0]``
     - in
     - 11
     - the region's ``FIRST_COL``
   * - ``cfg_phase[21:0]``
     - in
     - 22
     - the region's ``REGION_PHASE``, U6.16
   * - ``tim_de``, ``tim_hsync``, ``tim_vsync``
     - in
     - 1 each
     - pixel request and syncs, the syncs at the polarity shown at the ports
   * - ``tim_line``, ``tim_frame``
     - in
     - 1 each
     - active line start, frame start
   * - ``tim_rdbuf``
     - in
     - 1
     - read buffer
   * - ``tim_hold[1:0]``
     - in
     - 2
     - buffer ``b`` held: a queued write to it is late
   * - ``bist_en``
     - in
     - 1
     - the BIST owns the macros
   * - ``bist_we``, ``bist_re``
     - in
     - 1 each
     - BIST write, read
   * - ``bist_addr[8:0]``
     - in
     - 9
     - BIST address
   * - ``bist_data``
     - in
     - 1
     - background to write, or expected value of a read
   * - ``bist_clear``
     - in
     - 1
     - clears the fail bits
   * - ``bist_fail[3:0]``
     - out
     - 4
     - sticky fail bit of each bank
   * - ``sts_miss``
     - out
     - 1
     - pulse with each black pixel of a gather miss
   * - ``sts_drop``
     - out
     - 1
     - pulse for each write dropped as late
   * - ``sts_cfg_err``
     - out
     - 1
     - configuration error
   * - ``out_rgb[29:0]``, ``out_de``, ``out_hsync``, ``out_vsync``
     - out
     - 30, 1, 1, 1
     - pixel stream, ``11 + WINDOW_DEPTH`` cycles after ``tim_*``

The ``cfg_*`` inputs change only in vertical blanking, or while the timing is
idle. All inputs are registered at the partition's edge. The partition
carries ``tim_hsync`` and ``tim_vsync`` to its outputs unchanged; the top
applies the sync polarity ahead of it, in the panel timing.

Registers
---------

Each address holds one 32-bit register. Unlisted bits read 0 and ignore
writes. Unlisted addresses read 0 and ignore writes. Registers marked *shadow*
take effect at the next configuration load: at the end of active video once
``CTRL.COMMIT`` has been written 1, or at once while ``CTRL.RUN`` is 0 (see the
specification, *Configuration timing*). A read of a shadow register returns
the value last written, which is not in effect until that load.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Function
   * - 0x00
     - ``ID``
     - 31:0
     - 0x4D564931
     - R
     - block identifier
   * - 0x01
     - ``CTRL``
     - 0, 1
     - 0
     - RW
     - ``RUN``: panel timing runs; ``COMMIT``: the shadow registers load at
       the next end of active video, which clears it
   * - 0x02
     - ``STATUS``
     - 3:0, 4, 5, 6
     - 0
     - R
     - configuration error of regions 3 to 0; BIST busy; BIST done; BIST
       passed
   * - 0x03
     - ``MISS_COUNT``
     - 31:0
     - 0
     - R, write clears
     - missed pixels of all regions, saturating
   * - 0x04
     - ``DROP_COUNT``
     - 31:0
     - 0
     - R, write clears
     - source pairs dropped: in no region, or late; a forwarded pair that
       two partitions drop counts twice; saturating
   * - 0x05
     - ``BIST_CTRL``
     - 0
     - 0
     - W
     - writing 1 starts the memory BIST; reads 0
   * - 0x06
     - ``BIST_FAIL``
     - 15:0
     - 0
     - R
     - fail bit of bank ``b`` of region ``r`` at bit ``4r + b``
   * - 0x08
     - ``VIEWS``
     - 6:0
     - 8
     - RW, shadow
     - view count ``N``
   * - 0x09
     - ``PITCH``
     - 16:0
     - 0x10000
     - RW, shadow
     - views per subpixel, U1.16
   * - 0x0A
     - ``SLANT``
     - 21:0
     - 0
     - RW, shadow
     - views per line, U6.16
   * - 0x0B
     - ``SCALE``
     - 16:0
     - 0x04000
     - RW, shadow
     - source columns per region pixel, U1.16
   * - 0x0C
     - ``SRC_WIDTH``
     - 10:0
     - 256
     - RW, shadow
     - source columns of each region
   * - 0x0D
     - ``ROW_REPEAT``
     - 7:0
     - 4
     - RW, shadow
     - panel lines per source row; below 4 counts as 4
   * - 0x10 to 0x13
     - ``FIRST_COL0`` to ``FIRST_COL3``
     - 10:0
     - 0, 256, 512, 768
     - RW, shadow
     - first source column of each region
   * - 0x14 to 0x17
     - ``REGION_PHASE0`` to ``REGION_PHASE3``
     - 21:0
     - 0
     - RW, shadow
     - view position of each region's first subpixel on line 0, U6.16
   * - 0x20
     - ``H_TOTAL``
     - 10:0
     - 1064
     - RW, shadow
     - cycles per line
   * - 0x21
     - ``H_ACTIVE``
     - 10:0
     - 1024
     - RW, shadow
     - active cycles per line, at its end
   * - 0x22
     - ``HSYNC_START``
     - 10:0, 15
     - 4 (bit 15: 0)
     - RW, shadow
     - 10:0: first cycle of horizontal sync; 15: ``HSYNC_POL``, polarity of
       ``out_hsync``, 0 active-high, 1 active-low (see *Sync polarity*);
       bits 14:11 unlisted
   * - 0x23
     - ``HSYNC_END``
     - 10:0
     - 26
     - RW, shadow
     - cycle after horizontal sync
   * - 0x24
     - ``V_TOTAL``
     - 11:0
     - 2222
     - RW, shadow
     - lines per frame
   * - 0x25
     - ``V_ACTIVE``
     - 11:0
     - 2160
     - RW, shadow
     - active lines, at the start of the frame
   * - 0x26
     - ``VSYNC_START``
     - 11:0, 15
     - 2164 (bit 15: 0)
     - RW, shadow
     - 11:0: first line of vertical sync; 15: ``VSYNC_POL``, polarity of
       ``out_vsync``, 0 active-high, 1 active-low (see *Sync polarity*);
       bits 14:12 unlisted
   * - 0x27
     - ``VSYNC_END``
     - 11:0
     - 2174
     - RW, shadow
     - line after vertical sync

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write to one word
     - Banks are single-port, so a read and a write never share a cycle. No
       pair is forwarded to a held buffer, and a queued write to it is
       dropped, so a pixel never sees a word written in its own row period.
   * - A pair of the row after the next one (early)
     - Held at the head of the router until its buffer is released, and
       before a frame of one source row until that frame's end of
       active video;
       ``src_ready`` falls once the router's input buffer is full.
   * - A pair of the next frame before the configuration load
     - Held at the head of the router, then compared with the new region
       ranges.
   * - A pair whose row's swap has passed (late)
     - Accepted, dropped and counted in ``DROP_COUNT``, at the router or in
       the partition's write queue. The other rows are not affected.
   * - A pair whose columns lie in two regions
     - Written to both partitions in the same port cycle.
   * - A pair in no region
     - Accepted, dropped and counted in ``DROP_COUNT``.
   * - A register write in the cycle of the configuration load
     - The shadow loads the old value; the write takes effect at the next
       load.
   * - A write of ``HSYNC_POL`` or ``VSYNC_POL`` in the cycle of the
       configuration load
     - As for any shadow: the shadow loads the old polarity, and the syncs
       keep it until the next load that takes a committed configuration.
   * - Configuration writes on both sides of the end of active video
     - None takes effect until ``CTRL`` is written with ``COMMIT`` = 1. The
       whole set then loads at the next end of active video.
   * - A ``CTRL`` write in the cycle of the configuration load
     - The load follows ``COMMIT`` as it was before the write, and
       ``COMMIT`` keeps the written value. A ``COMMIT`` written 1 in that
       cycle waits for the next load.
   * - A ``CTRL`` write with ``COMMIT`` = 0 while a change is committed
     - The change is withdrawn. The shadows keep the old set, and the
       registers keep the new values for a later commit.
   * - Two register accesses
     - The handshake serializes them; the second starts after ``reg_ack`` of
       the first has fallen.
   * - A BIST start while the display runs
     - The BIST starts at once. The partitions output black, source writes
       are held, the timing goes on, and the rows must be written again.
       Writes still in a partition's write queue are dropped.
   * - A BIST start while a BIST runs
     - Restarts the BIST from the first element with cleared fail bits.
   * - A source write while the core is in reset
     - Not accepted: ``src_ready`` is low.
   * - A write of ``MISS_COUNT`` in a cycle with a miss
     - The count is cleared; that cycle's misses are not counted.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
     - First cycle after it ends
   * - ``rst_core_n``
     - Every core register, the configuration and the partitions return to
       reset values, both sync polarities to active-high. ``src_ready`` is
       low. A register access waits. ``out_hsync`` and ``out_vsync`` are 0.
     - ``src_ready`` rises three cycles after release (synchronizer and
       router); a pair offered earlier waits. A waiting register access is
       served and acknowledged. An access that the core had served before
       the reset, with ``reg_req`` still high, is served again, so a write
       lands in the register after its reset value.
   * - ``rst_reg_n``
     - The front end is cleared and ``reg_ack`` is low. A request in progress
       is abandoned, and its write lands whole or not at all; the core domain
       keeps its other registers, the polarity bits among them, and the syncs
       do not change.
     - A request already high is taken once the front end leaves reset and
       is acknowledged as usual.
   * - ``rst_test_n``
     - The divider stops with all phases and ``scan_phase0`` low. No effect
       in function: the syncs do not change.
     - The phases stay low until ``scan_en`` is seen high. Shift then starts
       at the next decision of the sequencer, each phase at its first rising
       edge.

Sync polarity
-------------

``HSYNC_POL`` (bit 15 of ``HSYNC_START``) and ``VSYNC_POL`` (bit 15 of
``VSYNC_START``) set the polarity of ``out_hsync`` and ``out_vsync``: 0, the
reset value, is active-high and 1 active-low. Release 1.1 had active-high
syncs only and no polarity bits, and bit 15 ignored writes. Software written
for 1.1 sees the 1.1 behaviour only if it writes bit 15 of these registers
as 0: a write of all ones, or a sign-extended or packed value, now selects
active-low.

.. list-table::
   :header-rows: 1

   * - Case
     - ``out_hsync`` and ``out_vsync``
   * - Timing idle (``CTRL.RUN`` = 0)
     - Each sync shows the inactive level of its polarity: 0 for
       active-high, 1 for active-low. After ``RUN`` is cleared, the end of
       the last line's waveform comes out first, and the idle level follows
       ``11 + WINDOW_DEPTH + 1`` cycles after ``RUN`` falls.
   * - A polarity write while the timing is idle
     - Takes effect at once: the live copy loads at the core domain's
       access, the shadow one cycle later and the panel timing's sync
       register one cycle after that; the port changes ``11 + WINDOW_DEPTH +
       3`` cycles after the access cycle.
   * - A polarity change while the timing runs
     - Takes effect at the configuration load that takes the committed
       configuration, like the other timing settings: from cycle ``h`` = 33
       of line ``V_ACTIVE`` of the waveform (the load is at ``h`` = 32), for
       both syncs. Both syncs change level there, whatever their timing, so
       a receiver still set to the old polarity sees one long or early pulse
       (with the reset timing, a 1,035-cycle ``out_hsync`` pulse and an
       early ``out_vsync``). A pulse that spans that point (``HSYNC_START <=
       32`` and ``HSYNC_END >= 34``, or ``VSYNC_START <= V_ACTIVE <
       VSYNC_END``) changes level inside the pulse. Change the polarity with
       ``RUN`` 0, or while the panel link ignores its syncs.
   * - ``rst_core_n``
     - Both syncs are 0 from the reset on, the inactive level of the reset
       polarities, until the timing runs or a polarity bit is written 1. An
       active-low panel takes that 0 as asserted, so write ``HSYNC_START``
       and ``VSYNC_START`` first after a core reset, before ``RUN``.
   * - ``rst_reg_n`` alone
     - No change, except that a polarity write in progress at the reset
       may land, once or again, as for every other register.
   * - ``rst_test_n`` alone
     - No change.

The polarity is applied in the panel timing, ahead of the partitions, so
both syncs keep their alignment with ``out_de0`` to ``out_de3`` and the pixel
streams. ``out_de0`` to ``out_de3``, ``out_rgb0`` to ``out_rgb3``,
``src_ready``, every other register, the scan ports and the modes do not
change with the polarity.
