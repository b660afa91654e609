Nyons-MVI specification
=======================

Nyons-MVI is the multiview subpixel interleaver of the display processor. It
keeps one source row of every rendered view and, for each subpixel of the
lenticular panel, blends the two views that the lens places over it. The panel
is 4096 x 2160 at 50 Hz, driven as four vertical regions of 1,024 columns. One
region partition, ``mvi_region``, is hardened and placed four times under the
top, ``mvi_top``, in IHP SG13G2. The core clock is 118.21 MHz. A grade at
141.85 MHz for 60 Hz panels is planned in *The 141.85 MHz grade: plan*.

Ports and registers are listed in the interface document (*Nyons-MVI
interface*). This document gives the function, the timing of the pipeline, the
clocking and test scheme, the derivation of the main sizes and the verification.

Frame and rates
---------------

- The panel frame is 4256 x 2222 total at 50 Hz, a 472.84 MHz pixel clock. The
  core clock is a quarter of that, 118.21 MHz (8.4595 ns).
- A region line is 1,064 core cycles, of which 1,024 are active and 40 are
  horizontal blanking. Each partition gives one pixel per cycle, the block four
  (472.84 Mpixel/s).
- A line starts with its horizontal blanking. Cycle ``h`` of a line runs from 0
  to ``H_TOTAL - 1``, and the last ``H_ACTIVE`` cycles are active. Line ``v`` of
  a frame runs from 0 to ``V_TOTAL - 1``, and the first ``V_ACTIVE`` lines are
  active. The reset values give the 1,064 x 2,222 region frame.
- A source row serves ``ROW_REPEAT`` panel lines (at least four). The renderer
  therefore has 4 x 1,064 = 4,256 cycles to fill the other buffer. With
  ``N * W <= 2048`` (``W`` is ``SRC_WIDTH``) a partition takes at most
  ``N * (W / 2 + 1)`` source pairs, 1,088 at 64 views when ``FIRST_COL`` is
  odd. Four adjacent regions share their seam pairs, so the block needs at
  most ``N * (2W + 1)`` pairs, 4,160 at 64 views. The source port is then
  98% busy, so the write path must not stall it in normal operation.
- Regions that are not adjacent share no pair. Four such regions with odd
  first columns need up to ``4 * N * (W / 2 + 1)`` pairs, 4,352 at 64 views,
  more than the 4,256 cycles of four lines. Such a layout needs
  ``ROW_REPEAT`` of 5 or more, otherwise its rows arrive late.

Interleaving arithmetic
-----------------------

All positions are unsigned fixed point with 16 fraction bits. ``N`` is the
view count (8 to 64). For subpixel ``k = 3x + c`` (``c`` = 0, 1, 2 for R, G, B)
of region-relative pixel ``x`` on active line ``l``:

.. code-block:: text

   pos(l, x, c) = (PHASE + l * SLANT + (3x + c) * PITCH) mod (N * 2^16)
   view  v      = pos >> 16                   (0 .. N-1)
   phase f      = pos[15:10]                  (0 .. 63)
   column s     = (FIRST_COL * 2^16 + x * SCALE) >> 16

``PHASE`` is the region's own ``REGION_PHASE`` register. ``PITCH`` and
``SCALE`` are U1.16, ``SLANT`` and ``REGION_PHASE`` U6.16, ``FIRST_COL`` an
integer column of the whole source row. The hardware computes every term with
accumulators that add a step and subtract ``N * 2^16`` once when the sum
reaches it. This is exact because every step is below ``N * 2^16``: ``PITCH``
and ``3 * PITCH`` are below 6 views and ``N`` is at least 8, and ``SLANT`` and
``REGION_PHASE`` must be below ``N`` (otherwise the configuration is in error).
The column accumulator starts at ``FIRST_COL * 2^16`` on each line and adds
``SCALE`` per pixel, with 28 bits, so it never wraps.

Operands. Subpixel ``c`` of pixel ``x`` blends component ``c`` of source
column ``s`` of views ``a = v`` and ``b = (v + 1) mod N``. R is bits 29:20 of a
pixel, G bits 19:10 and B bits 9:0.

Blend. With ``A`` and ``B`` the two 10-bit components:

.. code-block:: text

   out = (64 * A + f * (B - A) + 32) >> 6      (signed arithmetic, floor shift)

The result always lies between ``A`` and ``B``, so it fits ten bits. The output
pixel carries R, G and B in bits 29:20, 19:10 and 9:0.

The supported range is ``PITCH`` at most 1.0 view per subpixel. A pixel then
needs views ``v`` to ``v + 3`` only. Above 1.0 a pixel can need six different
words, more than four banks deliver in time, and pixels that miss an operand
are output black and counted (see *Gather misses*).

Buffers and word packing
------------------------

Each partition has four banks of 512 x 64 bits. A word holds two pixels, one
in the low half (bits 29:0) and one in the high half (bits 61:32). Bits 31:30
and 63:62 are stored and never read. A bank address is ``{buffer, index}``,
with 256 words per bank and buffer, so a buffer holds 1,024 words.

Columns are counted from the region's first column. Source column ``s`` is
local column ``c = s - FIRST_COL``, from 0 to ``W - 1``, and local pair
``j = c div 2`` holds columns ``2j`` (low half) and ``2j + 1`` (high half) of
one view. Words are packed linearly. Local pair ``j`` of view ``w`` is word

.. code-block:: text

   L    = j * N + w
   bank = L mod 4,   address = {buffer, L div 4}

When ``W`` is odd, the last column (``c = W - 1``) has no partner in its view.
It is packed two views to a word instead:

.. code-block:: text

   L    = ((W - 1) / 2) * N + w div 2,   half w mod 2

A row then takes ``ceil(N * W / 2)`` words, so any layout with
``N * W <= 2048`` fits a buffer, whatever its first column. For ``N`` a
multiple of four the pairs of view ``w`` lie in bank ``w mod 4``. For other
``N`` a view's pairs are spread over the banks. Mapping by view alone would
overflow: 9 views of 226 columns would put 339 words in bank 0, against 256.

A read of view ``v`` at local column ``c`` uses word ``j * N + v`` and half
``c mod 2``, or, in the odd last column, word ``((W - 1) / 2) * N + v div 2``
and half ``v mod 2``. The two views of a subpixel can therefore share a word
there. The read index is not checked against ``W`` and wraps at 1,024 words.
The configuration must keep ``FIRST_COL + 1023 * SCALE / 2^16`` within the
region's columns. Otherwise pixels read other words of the buffer.

The phase unit counts the local column from 0 at each line and flags the odd
last column. The request stage then forms every operand's word index and half,
so the arbiter's compare path sees no new logic.

Configuration error
-------------------

A partition is in configuration error when any of these holds for the
configuration in effect:

- ``VIEWS`` is below 8 or above 64,
- ``N * W`` exceeds 2,048,
- ``SLANT`` or ``REGION_PHASE`` is ``N * 2^16`` or more.

While in error the partition outputs black pixels with ``out_de`` and the
syncs as usual, pulses no ``sts_miss``, raises ``sts_cfg_err``, and drops every
write whose word index reaches 1,024. The status register shows the
error of each region. The error ends when a fitting configuration takes effect.

Partition pipeline
------------------

The latency from ``tim_de`` at the partition's input pins to the pixel at its
``out_rgb`` pins is fixed at ``11 + WINDOW_DEPTH`` cycles. ``WINDOW_DEPTH``
(4 to 12) is set in the package ``mvi_pkg``, which also derives the latency
constant ``LATENCY`` used by the sync delay and the benches. The depth is 4,
which gives 15 cycles (see *Window depth*). ``out_de``, ``out_hsync`` and
``out_vsync`` are ``tim_de``, ``tim_hsync`` and ``tim_vsync`` delayed by the
same latency. The sync polarity is applied in the panel timing (see *Sync
polarity*), so the partitions carry both syncs at the levels that the ports
show.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Unit
     - Work
   * - input
     - 1
     - ``region_input``
     - registers for timing, write port, configuration and BIST inputs
   * - phase
     - 2
     - ``phase_unit``
     - row and pixel accumulators, three views and phases, source column
   * - request
     - 1
     - ``request_gen``
     - six operand word indices and halves
   * - window
     - ``WINDOW_DEPTH``
     - ``gather_window``, ``bank_arbiter``
     - served-word matching, grants, operand capture
   * - read return
     - 4
     - ``sram_512x64``, ``read_crossbar``
     - address register, macro access, read register at the macro edge,
       capture into the window
   * - blend
     - 2
     - ``blend_unit``
     - three ``A + f(B - A)`` with rounding
   * - output
     - 1
     - ``region_output``
     - registers at the south edge

The phase unit updates its accumulators at ``tim_line`` and ``tim_frame``,
which arrive at the start of each active line, in its horizontal blanking. At
``tim_frame`` (line 0) the row position is loaded with ``REGION_PHASE``; at
every other ``tim_line`` ``SLANT`` is added. At each ``tim_line`` the pixel
position restarts from the row position and the column accumulator from
``FIRST_COL``. Each ``tim_de`` takes one pixel and advances the accumulators.

Gather window and bank arbiter
------------------------------

Each pixel holds a window entry for ``WINDOW_DEPTH`` cycles in which its
operands can be granted reads, then four cycles in which granted reads return,
and then retires to the blend in the order it entered. Each entry has six
operands (``A`` and ``B`` of R, G and B), each a word index and a half.

Every cycle, for each bank:

1. Every pending operand whose word equals the bank's *last word read* takes
   its component from that word at once.
2. Every pending operand whose word equals a word whose read is in flight
   takes its component when that read returns.
3. Of the remaining operands, the one in the oldest entry is granted a read
   (within an entry, the lowest of A0, B0, A1, B1, A2, B2).
4. If no read is granted, the bank's slot goes to the write queue.

Above the supported pitch the reads can take every slot of a bank, and rows
would then be incomplete at their swap. There, a full write queue takes the
slot of the bank that its oldest waiting write needs before any read, so the
rows stay whole and the pixels that lose an operand are black and counted.
Within the supported range reads always go first, so writes crowded into one
bank stall the port rather than cost misses.

The last word read of each bank is the data of its newest completed read. It
is forgotten at every ``tim_line``, because the read buffer can change there and
writes to the other buffer may go on in blanking. All four banks are decided
against every window entry in one cycle.

An entry holds at most two words of each bank, in the order of their first
operands. An operand whose word is a third distinct word of its bank within
the pixel is never read, so the pixel misses. This needs a pitch above 1.0.

Within the supported range a pixel needs at most one new word per bank, apart
from the wrap from view ``N - 1`` to view 0 when ``N`` is not a multiple of
four, where two words of a pixel can share a bank. The window absorbs the extra
reads: with ``WINDOW_DEPTH`` 4 no operand is missed for any ``N`` from 8 to 64
at ``PITCH`` up to 1.0 and source writes at the full port rate. The partition
bench shows this for ``N`` = 8, 9, 10, 63 and 64.

Window depth
------------

The window depth moves the partition's size most, and the plan allowed 4 to
12 with 8 planned. We synthesized the partition at several depths with the
flow's synthesis script (slow corner, delay-mapped, before scan) and took the
depth nearest the partition estimate of 16,000 cells:

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - Cells
     - Cells without buffers
     - Latency
   * - 4
     - 20,911
     - 18,956
     - 15
   * - 6
     - 23,782
     - 21,518
     - 17
   * - 8
     - 26,809
     - 24,287
     - 19
   * - 12
     - 33,006
     - 29,709
     - 23

The counts are of the partition RTL as first integrated. The later changes
to the write queue and the arbiter brought depth 4 to 21,088 cells (run
``region-place-2``). Indexing pairs from the region's first column gives every
operand its own half in the crossbar and the write queue a second part per
entry, which brings the synthesized partition to 25,019 cells (22,451 without
buffers).

Measured size. In run ``signoff-2`` the synthesized partition had 25,672
cells and the top 7,149, so the block holds about 4 x 25,672 + 7,149 =
109,837 cells after synthesis, against the first estimate of about 74,000
(16,000 a partition and 10,000 for the top). The window depth is already at
its smallest accepted value of 4, so the difference stands. It lies in the
partition, whose window, read crossbar and write queue grew as described
above.

Each entry holds six operands of ten bits, their word indices and a
selection for the returning bank word, for ``WINDOW_DEPTH + 4`` cycles, so the
window and the read crossbar grow by about 1,500 cells per step of one. At a
depth of 4 no miss was seen in the supported range in any of the runs listed
under *Gather window and bank arbiter*.

Gather misses
-------------

A pixel that retires with an operand missing is output black with ``out_de``
as usual, and the partition pulses ``sts_miss`` in the cycle that the black
pixel is on ``out_rgb``. The top counts these pulses in ``MISS_COUNT``. Within
the supported range this does not happen. Above it, which pixels miss is free:
each output pixel is the exact blend, or black with ``sts_miss``, and the
benches check that. For frames without writes during display the reference
model follows the window's schedule cycle by cycle, and such a frame of the
partition bench is checked pixel by pixel, misses included.

Source writes
-------------

The renderer sends each source row region-interleaved and view-rotated: for
each column pair, for each view, one pair for each region in turn. A pair is
tagged with its view, its pair index in the whole source row (``src_col``, the
even column divided by two) and the buffer.

The top's ``src_router`` first decides, for the pair at the head of its
two-entry input buffer, whether the pair is late, must wait, or can be written
(see *Buffer swap and write holds*). A late pair is dropped and counted in
``DROP_COUNT``. A waiting pair is neither compared, dropped nor forwarded. A
writable pair is compared with the region ranges and forwarded to every
partition whose columns hold either of its two columns (in the same port
cycle, at most two for regions that do not overlap), and a pair in no region is
dropped and counted. Because the compare waits for the holds, a pair of the
next frame is always routed with the ranges of that frame.

In the partition a write enters the write queue (eight entries). At its head
it is dropped as late if its buffer is held, and it waits while the buffer is
in its hold extension (below). It is then placed with the configuration in
effect at that moment:

- With ``FIRST_COL`` even, both columns of the pair lie in local pair
  ``j = wr_col - FIRST_COL / 2`` and the pair is written as one word,
  ``L = j * N + view``. Only an odd last column is written as a half word.
- With ``FIRST_COL`` odd, the two columns lie in neighbouring local pairs. The
  head passes the write twice, once for each column (a part), and each part
  is written as a half word through the macro's bit mask: the even source
  column to the high half of pair ``j``, the odd one to the low half of pair
  ``j + 1`` (or to its place in the odd last column), with
  ``j = wr_col - (FIRST_COL + 1) / 2``.

Each word or half word takes free slots of its bank, in order for each bank,
and at most eight are on their way at once. One whose column lies outside 0 to
``W - 1``, whose view is ``N`` or more, or whose ``L`` is 1,024 or more is
dropped without a count.

Every part is subject to the late rule on its own. A part still at the queue
head when its buffer becomes held is dropped there, together with the other
part if that has not passed the head yet, and a part that waits for its bank
slot is dropped when its buffer becomes held. Drops take place at one point of
the queue per cycle, the head first, and a late part at the head of a bank
queue waits for the next cycle with its slot request off. The partition pulses
``sts_drop`` once for every write of which it drops a part, at the first
dropped part, so ``DROP_COUNT`` counts source pairs for either parity of
``FIRST_COL``. The other part of such a write can already have been written.
``wr_ready`` is low while the queue is full, during reset and while the memory
BIST runs.

With the order above, a partition sees a quarter of the port rate spread over
its four banks, and the port is never stalled. An odd ``FIRST_COL`` doubles the
bank slots that a row takes. The partition bench's ``test=fill`` run writes 64
views from first column 1 at this rate, at pitch 1, without a stall. Any other
order is written correctly. In the worst order, every word of a row in one
bank, the row fills at that bank's free slots, about a quarter of the active
cycles at the 64-view full-rate gather plus all of blanking. That is about
3,600 cycles for the 1,024 words of a partition (an estimate from the slot
count, not a bench figure), and the port stalls for that time. The partition
bench's ``test=worst`` run writes rows in this order, each with another bank
first, and sees no miss and no late row.

Buffer swap and write holds
---------------------------

Active line ``v`` shows source row ``v div ROW_REPEAT`` of its frame. The
read buffer alternates at every row start, frame ends included, starting from
buffer 0 for the first row after ``RUN`` is set. Source row ``r``, counted
from that row over all frames, is therefore read from buffer ``r mod 2``, and
the next frame's row 0 never shares a buffer with the frame's last row, even
when a frame has an odd number of rows. The renderer alternates its buffer tag
in the same way.

The buffer tag alone cannot tell a pair of the row being read, which is late,
from a pair of the row after the next one, which is early. The router
therefore numbers the rows on both sides:

- A panel row is counted at every swap, the first one at the first row start
  after ``RUN`` is set. Before it the panel is taken to be at the row before
  row 0, in buffer 1.
- A source row is counted at every change of the buffer tag between
  consecutive pairs, in port order. After reset the newest source row is
  taken to be in buffer 1, so the first pair in buffer 0 starts row 0.
- The lead of a pair is its source row minus the panel row being read.

.. list-table::
   :header-rows: 1

   * - Lead
     - Row
     - Router
   * - 0 or less
     - late: its swap has passed
     - dropped and counted
   * - 1
     - the row written next
     - forwarded, unless both buffers are held at the end of the frame
   * - 2
     - early: its buffer still holds the row being read
     - waits while its buffer is held, and in vertical blanking before a
       frame of one source row
   * - 3
     - two rows ahead
     - waits for the next swap

The holds come from ``panel_timing`` as ``tim_hold``:

- During active video the buffer being read is held.
- From the last swap of a frame until the end of its active video both
  buffers are held, so the next frame's rows wait.
- At the end of active video a committed configuration loads for reads and
  writes together (see *Configuration timing*), and the holds end. If the
  next frame has one source row (``V_ACTIVE`` up to ``ROW_REPEAT``, or up to
  4), the row after it belongs to the frame after next, so the router keeps
  that row's buffer held through vertical blanking. The partitions do not
  take this hold, and a pair already forwarded is written. The router
  takes the next frame's pairs from the cycle after the load, when the new
  ranges are in place. The renderer fills the next frame's row 0 during
  vertical blanking, with the new layout, and can go on with row 1, whose
  buffer is no longer read.
- While ``RUN`` is 0 nothing is held, so rows 0 and 1 can be written before
  the display starts.

A waiting pair stops the router's input, and ``src_ready`` falls once its
input buffer is full. A late pair or a pair in no region never stops it. In
the cycle of a swap the router judges its head by the lead after that swap,
so a pair of the row that becomes the read one is dropped in that cycle. A
renderer that runs ahead at the full rate gains 160 cycles a row and would
overwrite a row still being read after seven rows, and the hold stops it
instead. The renderer must deliver each row completely before its swap. With
the order given under *Source writes*, a pair taken at the port at least three
lines (``3 * H_TOTAL`` cycles) before its row's swap is written. The bound
counts only the bank slots that horizontal blanking leaves free of reads. A
late pair is dropped, so a late row shows its old words for the missing part
and every other row is shown whole. For example, with ``ROW_REPEAT`` 4, a last
pair of row 101 that arrives just after the swap to buffer 1 has a lead of 0
and is dropped, and row 102 (lead 1) is written while row 101 is shown.

When no pair arrives for a whole row, the lead would fall at every swap. It
stops at -1 and then steps between -1 and 0, which keeps its parity with the
buffers. After an even number of rows without pairs, the next row tagged for
the buffer that is not read has a lead of 1 and is written. After an odd
number, that row carries the newest row's tag, so it continues that row, is
late and is dropped, and the row after it is written. A row tagged for the
buffer being read counts as late. Clearing ``RUN`` numbers the rows afresh: the panel goes back to the
row before row 0, and the newest source row becomes row 0 if it is in buffer 0
and the row before it otherwise.

A pair that the router forwarded can still be in a link or a write queue when
its row's swap comes. The partition drops such a write, as described under
*Source writes*, and ``DROP_COUNT`` counts it together with the router's
drops. A pair sent to two partitions counts once for each partition that
drops it. A write that its bank took before the partition registered the swap
is written, at most three cycles after the swap and well before the line's
first read.

The read buffer changes at the start of a line, which is the start of its
horizontal blanking and directly follows the previous line's last pixel. The
partition therefore keeps a released buffer in a hold extension for a further
``WINDOW_DEPTH + 4`` cycles, until the last reads of the previous line are
done, and a write to it waits in that time. The 40 blanking cycles exceed
that (at most 16), so the new line's first read follows the swap as usual.

Configuration timing
--------------------

Registers are written in the core domain. The configuration registers and the
panel timing registers have shadow copies, and everything that the partitions
and the router use comes from the shadow copies. The sync polarity bits
``HSYNC_POL`` and ``VSYNC_POL`` (bit 15 of ``HSYNC_START`` and ``VSYNC_START``)
are part of these shadows and load with them.

A change of the configuration takes several register accesses, and a set that
took effect in part could exceed a buffer or show a wrong picture for a frame.
While ``CTRL.RUN`` is 1, the shadows therefore load only at the end of active
video, and only when ``CTRL.COMMIT`` is 1. That load clears ``COMMIT``. The end
of active video is cycle 32 of line ``V_ACTIVE``, the first line of vertical
blanking. The 32 cycles let the frame's last pixels leave the phase pipelines
before the configuration changes.

Software writes the registers of the new set and then writes ``CTRL`` with
``RUN`` and ``COMMIT`` set. The whole set takes effect at the next end of
active video, and ``CTRL`` reads ``COMMIT`` = 1 until then, so software can see
which frame took the change. The first end of active video after ``RUN`` is
set is that of the first frame's active lines. A frame without active lines
has no end of active video, so a committed change waits until ``RUN`` is
cleared. Writes that are not committed stay in the live
registers, and the shadows keep the old set.

While ``RUN`` is 0 the shadows load in every cycle, whatever ``COMMIT`` is.
Register writes that meet the load, and a ``CTRL`` write that withdraws a
pending change, are listed in the interface document (*Where requests meet*).
A write in the cycle of a load reaches the live copy only after the shadow has
taken the old value, so it waits for the next load; this holds for the
polarity bits as for every shadow.

The router compares a pair with the region ranges when it decides it, and the
partition places the pair later with the values in effect then. While ``RUN``
is 0, rows must be sent only after writes of ``VIEWS``, ``SRC_WIDTH`` or a
``FIRST_COL`` are acknowledged. A pair on its way while one of them changes
may be lost.

While ``CTRL.RUN`` is 0 the panel timing is idle at the first line of vertical
blanking: no ``out_de``, each sync at the inactive level of its polarity (low
for the reset polarities), no write hold. Setting ``RUN`` starts the frame
there, so that row 0 can be written during the first vertical blanking.
Clearing ``RUN`` returns the timing to idle at once. Pixels already in the
pipelines still come out, and so does the end of the syncs' waveform. Where
the clear loads a changed configuration, the values of those pixels are free.

Panel timing
------------

``panel_timing`` counts cycles ``h`` and lines ``v`` and gives, to all four
partitions together:

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``tim_de``
     - active line and ``h >= H_TOTAL - H_ACTIVE``
   * - ``tim_hsync``
     - ``HSYNC_POL`` xor (``RUN`` and ``HSYNC_START <= h < HSYNC_END``), in
       every line
   * - ``tim_vsync``
     - ``VSYNC_POL`` xor (``RUN`` and ``VSYNC_START <= v < VSYNC_END``), whole
       lines
   * - ``tim_line``
     - pulse at ``h = 0`` of each active line
   * - ``tim_frame``
     - pulse at ``h = 0`` of line 0
   * - ``tim_rdbuf``
     - read buffer, toggled at ``h = 0`` of every line that starts a row
   * - ``tim_hold[1:0]``
     - bit ``b`` held: active video and ``tim_rdbuf = b``, or from the last
       swap of the frame to the configuration load

``ROW_REPEAT`` below 4 counts as 4. ``H_TOTAL - H_ACTIVE`` must be at least 32
so that the swap rule above holds.

A line's activity is decided at its start, so after a load the frame stays in
vertical blanking to its end, whatever the new ``V_ACTIVE``. A nonzero
``V_TOTAL`` loaded at or below the current line ends the frame after that
line.

Sync polarity
-------------

Each sync has a programmable polarity: ``HSYNC_POL`` is bit 15 of
``HSYNC_START`` (0x22) and ``VSYNC_POL`` is bit 15 of ``VSYNC_START`` (0x26).
0, the reset value, is active-high; 1 is active-low. Release 1.1 drove
``out_hsync`` and ``out_vsync`` active-high only. The write masks are 0x87FF and
0x8FFF, and bits 14 to 11 of ``HSYNC_START`` and 14 to 12 of ``VSYNC_START``
stay unlisted. In 1.1 bit 15 ignored writes, so software written for 1.1
sees no change only if it writes that bit as 0. A write of all ones, or a
sign-extended or packed value, now selects active-low.

The polarity is applied in the panel timing, ahead of the partitions'
pipeline, as in the table above. The partitions delay both syncs unchanged,
so at the ports the syncs keep their alignment with ``out_de`` and the pixel
streams (``11 + WINDOW_DEPTH`` cycles), and ``out_de``, the pixels and
``src_ready`` do not depend on the polarity. There are two reasons for this
place:

- The output budget of 4.2 ns. The ports are driven as before, from the
  partition's output register through its pin to the top's port, so the
  budget carries nothing new. An exclusive-or at the top's ports would sit
  on that path.
- The ``11 + WINDOW_DEPTH`` cycles after a change. Every register of the
  partitions' pipeline resets to 0, and so do both polarity bits, so the
  syncs show 0 from a core reset on in either place. After that, a polarity
  change applied at the ports would land ``11 + WINDOW_DEPTH`` cycles early
  against the waveform that the ports show: with the reset timing (hsync at
  cycles 4 to 25 of the line), a change at a configuration load would invert
  the horizontal sync in the middle of a pulse. Applied in the panel timing,
  it travels with the waveform.

A new polarity takes effect with the other timing shadows. At a committed
configuration load (high at cycle ``h`` = 32 of line ``V_ACTIVE``) both syncs
take their new polarity from cycle ``h`` = 33 of that line of the waveform,
the point where the other timing settings change too; the ports show it
``11 + WINDOW_DEPTH`` cycles later, at the same point of their waveform. The
vertical sync's level therefore changes inside line ``V_ACTIVE``, not at a
line start. While ``RUN`` is 0 a write of a polarity bit loads the live copy
at the end of the core domain's access cycle, the shadow one cycle later and
``tim_hsync`` or ``tim_vsync`` one cycle after that, and the port changes
``11 + WINDOW_DEPTH + 3`` cycles after the access cycle.

While the timing is idle, ``tim_hsync`` and ``tim_vsync`` are their polarity
bits, so each port shows the inactive level of its polarity. When ``RUN`` is
cleared, the ports first show the end of the last line's waveform and reach
the idle level ``11 + WINDOW_DEPTH + 1`` cycles after ``RUN`` falls.

A change at a configuration load changes the level of both syncs at ``h`` =
33 of line ``V_ACTIVE``, whatever their timing. With the reset timing and a
change from active-high to active-low, ``out_hsync`` stays high from there
to ``h`` = 4 of the next line (1,035 cycles) and ``out_vsync`` rises four lines
before ``VSYNC_START``, so a receiver still set to the old polarity sees a
long horizontal pulse and an early vertical sync. A pulse that spans the
load point (a horizontal sync with ``HSYNC_START <= 32`` and ``HSYNC_END >=
34``, or a vertical sync with ``VSYNC_START <= V_ACTIVE < VSYNC_END``) changes
level inside the pulse. Software should change the polarity with ``RUN`` 0,
or while the panel link ignores its syncs.

After a core reset both syncs are 0, which an active-low panel takes as
asserted, until the polarity is written again. Software writes
``HSYNC_START`` and ``VSYNC_START`` first after a core reset, before ``RUN``,
and each port shows its inactive level ``11 + WINDOW_DEPTH + 3`` cycles after
the access cycle of its write.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``clk_reg``. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` steady; the block raises ``reg_ack``, with ``reg_rdata`` valid for
a read; the requester drops ``reg_req``; the block drops ``reg_ack``. The front
end in the register clock domain passes the request level to the core domain
through a synchronizer, the core domain performs the access, and its
acknowledge level returns through another synchronizer. Address, write data
and read data cross as held data, qualified by the synchronized levels. The
front end loads the read data into ``reg_rdata`` in every ``clk_reg`` cycle
of an access until ``reg_ack`` rises, so that a core reset, which clears the
acknowledge synchronizer at any time, decides only ``reg_ack``;
``reg_rdata`` is valid while ``reg_ack`` is high after a read.

Memory BIST
-----------

``mbist_ctrl`` runs March C- on all 16 macros in parallel through their BIST
ports, with solid backgrounds (all zeros, all ones) over the 512 words:

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); down(r0)

Each operation takes one cycle, so a run takes 5,120 cycles plus the pipeline.
Commands are broadcast to the partitions, whose ``bist_collar`` drives the four
macros' BIST ports and compares each read with the expected value a fixed
number of cycles later, setting a sticky fail bit per macro. Writing 1 to
``BIST_CTRL`` bit 0 clears the fail bits and starts a run. While it runs the
macros belong to the BIST, the partitions output black pixels and accept no
writes, and ``src_ready`` is low. The black pixels of a run pulse no
``sts_miss``. A pixel already in a partition's pipeline when a run starts
comes out blended or black. Writes still in a write queue when it starts are
dropped. Each link from the router to a partition holds two forwarded pairs.
While a run holds the partitions, the router goes on dropping late pairs and
pairs in no region, until a pair for a held partition whose link is full
reaches its head. A run leaves all words zero, so the rows must be written
again afterwards.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``, ``scan_en``
     - Top clocks (SDC names)
     - Partition clock at ``clk``
   * - ``func``
     - 0, 0
     - ``core_clk`` 8.4595 ns, ``reg_clk`` 50 ns, ``test_clk`` 10 ns
     - ``core_clk`` 8.4595 ns
   * - ``shift``
     - 1, 1
     - ``test_clk``; ``shift_clk0`` to ``shift_clk3``, 40 ns, phase ``p``
       rising at ``10p`` ns
     - ``shift_clk`` 40 ns
   * - ``capture``
     - 1, 0
     - ``test_clk``; ``capture_clk0`` to ``capture_clk3``, 40 ns, aligned
     - ``capture_clk`` 40 ns

``test_clocking`` divides ``clk_test`` by four with a two-bit count. In shift,
phase ``p`` is high while the count is ``p`` or ``p + 1`` (mod 4), so two
staggered phases are high at any instant. In capture every phase is high while
the count is 0 or 1. Each phase comes from its own register.

No single switching instant moves from staggered to aligned phases without
losing or adding an edge. A sequencer in ``test_clocking`` therefore serves
``scan_en`` (synchronized to ``clk_test``) in whole shift steps, a step being
one rising edge of each phase from 0 to 3:

- The sequencer decides once per 40 ns period. Shift starts at the first
  decision after ``scan_en`` rises and ends at the first decision after it
  falls. The step in progress is always completed through phase 3.
- After shift ends, all four phases are held low for one full 40 ns period,
  and then every phase gives exactly one aligned capture edge. The phases
  then stay low until ``scan_en`` rises again, whatever the length of the low
  period.
- After a rise, shift restarts once the capture edge has passed and every
  phase has been low for a full period. Every high period gives at least one
  whole step.
- Each phase restarts at its own first rising edge through a per-phase enable
  that changes only while that phase is low, so no pulse is cut short.

Every edge of ``scan_en`` is kept until the sequencer has served it, so a low
period that ends before its capture edge still gives that edge, and a high
period that ends before its first step still gives one step. ``scan_en`` must
stay low for at least 8 and high for at least 16 test clock cycles. The
sequencer needs 20 test clock cycles for one low and one high period, so
shorter periods in a row would merge changes.

The scan registers of the top and the partitions do not take ``scan_en`` from
the port. They take the sequencer's alignment (``scan_shift``: high in the
staggered alignment, gated by ``test_mode``), which changes only at a restart
while every phase is low. The last staggered step after ``scan_en`` falls
therefore still shifts, and the aligned edge captures. ``test_clocking`` holds
no scan flop, and its registers run on ``clk_test`` in every mode.

Tester timing. The divider starts from the release of ``rst_test_n``
through its synchronizer, so a release near a ``clk_test`` edge can move the
phases by one test clock cycle from one run to the next. The top output
``scan_phase0`` is therefore registered on ``clk_test`` and is high for exactly
the ``clk_test`` cycle that begins with a rising edge of shift phase 0. It is
low in function mode, in capture and in any period without a phase 0 edge. Let
``k`` be a ``clk_test`` edge at which phase 0 rises in shift, so that
``scan_phase0`` is high after edge ``k``. Phase 0 rises again at edge
``k + 4`` while shifting, and the scan ports are timed against these edges:

.. list-table::
   :header-rows: 1

   * - Port
     - Timing against edge ``k``
   * - ``scan_phase0``
     - valid within 5 ns of edge ``k``, taken by the tester at edge ``k + 1``
   * - ``scan_in``
     - taken by phase 0 at edge ``k + 4``; may change from edge ``k`` until
       10 ns after it
   * - ``scan_out``
     - valid from 10 ns before edge ``k + 3`` until after it, with the bit
       that the last flop of the chain took at edge ``k - 1``
   * - ``scan_en``
     - sampled at every ``clk_test`` edge. A change made after edge ``j``
       that settles within 5 ns is taken at edge ``j + 1``.

With ``scan_en`` changed after one of the edges ``k`` to ``k + 3``, the sequence
is fixed:

.. list-table::
   :header-rows: 1

   * - ``scan_en``
     - Phases
   * - falls after edge ``k`` to ``k + 3``
     - last shift step at edge ``k + 4``, one capture edge of every phase at
       edge ``k + 16``
   * - then rises after edge ``k + 8`` to ``k + 19``
     - first shift step at edge ``k + 24``, marked again by ``scan_phase0``

A tester that keeps its ``scan_en`` changes at a fixed offset from the edges
that ``scan_phase0`` marks gets the same number of shift edges in every run.

In test mode partition ``p`` runs on phase ``p`` and the top's own registers,
core and register domain, on phase 0, selected by clock multiplexers behind the
``clock_mux`` wrapper. In shift the SRAM enables are forced low. Clock gates
pass the clock while ``scan_en`` is high. In test mode the reset synchronizers
are bypassed so that the reset ports control the registers directly. A reset
while the chains shift would clear them, so ``rst_core_n`` and ``rst_reg_n``
must stay high from a rise of ``scan_en`` until the shift step after its fall
has ended. They can be pulsed in the rest of the low period, where every
phase is aligned.

Resets
------

Each clock domain has its own reset port and synchronizer (asynchronous assert,
synchronous release over two registers). ``mvi_region`` has its own
synchronizer on ``rst_n``, which the top drives from ``rst_core_n``.

- Core reset alone returns every core register to its reset value, including
  the configuration and status registers and the partitions. ``src_ready`` is
  low, and a register access waits: ``reg_ack`` stays low until the core domain
  has left reset and served the access. Both polarity bits return to 0
  (active-high) and every register of the sync path to 0, so both syncs are 0
  from the reset on, until the timing runs or a polarity bit is written 1.
- Register clock reset alone clears the front end's request and acknowledge,
  but not the held address and data. A request in progress is abandoned
  (its write lands whole or not at all), ``reg_ack`` is low,
  and the core domain sees the request level fall and drops its acknowledge.
  The polarity bits and the syncs do not change, but for such an abandoned
  write.
- Test clock reset alone stops the divider with all phases low and
  ``scan_phase0`` low. After it the phases stay low until ``scan_en`` is seen
  high, and shift then starts at the next decision. It does not affect
  functional mode: the syncs do not change.

No port accepts a transfer while the logic behind it is in reset. A transfer
offered in the first cycle after a reset ends is accepted once the port's ready
or acknowledge rises, as described in the interface document.

Scan
----

There are eight chains. Chain ``k`` runs from ``scan_in[k]`` through the top's
segment ``k``, then partitions 0, 1, 2 and 3, to ``scan_out[k]``. Each partition
chain and each top segment ends in a lockup latch that is transparent while its
own clock is low, so a chain crosses a 10 ns phase step only through a latch
that holds for 20 ns: 10 ns of hold margin and 30 ns of setup margin. Scan flops
are put in by the flow before the power grid and stitched by location after
global placement. Scan ports stand in the RTL with the outputs tied low.

The chains end in partition 3, at the east end of the row, and their ports
are on the west edge. Each ``scan_out`` of the top therefore passes a gate
that holds it low while ``test_mode`` is low, so the chain ends carry no path
in function, and their timing counts only in shift and capture.

Floorplan and sizes
-------------------

Partition. The synthesized partition at a window depth of 4 has 352,836 um2
of cells with 3,626 flops. Scan flops add 52,632 um2. The clock tree, repair,
port buffers, hold buffers and diodes then added 23.65% in run ``signoff-2``,
and the channel buffers of the macro inputs add about 1.5%, so we allow 25%,
which gives 506,835 um2 of cells. The four macros (784.48 x 191.34 um each)
add 600,410 um2. At 53% utilization, counted as cells and macros over the
core, the core is 2.0925 mm2, and at 1:1.5 it is 1,180.32 x 1,772.82 um (die
1,200.48 x 1,795.50 um, 2,155,462 um2, within the die area goal of 2,088,000
to 2,163,000 um2). These figures come from the floorplan report of run
``region-route-11`` (see runs/). With the 22% of earlier runs the die was
1,194.24 x 1,784.16 um and the final utilization 53.27%.

The macros sit in a column along the west edge as two facing pairs: bank 1
(mirrored, pins up) and bank 0 (pins down) around channel A, then bank 3 and
bank 2 around channel B, with banks 0 and 3 back to back. A channel holds the
181 address, control and read registers of its two macros (24.4 um of rows)
and 234 nets across it. The nets are counted at 50% of the Metal3 and Metal5
tracks (98.3 um), because all of them leave through the channel's east
mouth, and with the halos the channel is 105.84 um. Global placement holds
each channel to 30% density, so that the window logic stays out of it. The
register that takes each read data bit is fixed, before global placement, in
the two rows beside its bank's pin edge under its pin, with the bank's clock
gate in the next row, so the read data needs no repeater and the macro's
output drives only a short stub. Each write data, mask, address and control
net gets one buffer in the middle of each channel that it reaches, placed
under the pins, so no macro input is driven across a macro. From the read
registers the data runs east along the channels to the window, arbiter and
crossbar in the east column with a whole cycle, so no read bit crosses a
macro. Inputs are on the north edge and
the region output on the south edge.

Top. The partitions sit in a row along the south edge, R0, 39.84 um apart
(40 um rounded down to whole sites), with margins of 100.32 um west and east
and 22.68 um south, which gives a width of 100.32 + 4 x 1,200.48 +
3 x 39.84 + 100.32 = 5,122.08 um and, at 2:1 in whole rows, a height of
2,562.84 um (13,127,072 um2, within the die area goal of 12,726,000 to
13,246,000 um2). The keep-out is a square of 320.35 um (an eighth of the
height) centred at 0.4 of the width and 0.8 of the height,
(2,048.83, 2,050.27) um. On the routing grid it spans (1,888.32, 1,890.00)
to (2,209.44, 2,211.30) um, so its south side is 71.82 um above the
partitions' north edge at 1,818.18 um. We keep that gap at 50 um or more.
These figures come from the top's floorplan report of run ``signoff-4``.

Power grid and IR budget
------------------------

The partition grid is Metal1 rails under its rows, stacked straight up to
vertical TopMetal1 straps of 4 um at a pitch of 75.6 um per net, which are its
supply pins, and Metal5 straps at a pitch of 12.6 um over the macros, crossing
their upright Metal4 supply pins. The pins end 10.71 um (VSS) and 11.12 um
(VDD) inside the partition's north and south edges.

The top adds the straps below. Its own TopMetal1 straps stop one row
(3.78 um) above the partitions and reach no partition, so the partitions draw
their current from the top's TopMetal2 straps where these cross their pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch per net
     - Where
   * - Metal1
     - 0.44 um
     - every row
     - the top's own rows
   * - TopMetal1, vertical
     - 12 um
     - 75.6 um
     - north of the partitions
   * - TopMetal1, vertical
     - 4 um
     - 75.6 um
     - in the channels and side margins
   * - TopMetal2, horizontal
     - 24 um
     - 75.6 um
     - the whole die

The gap between the partitions' VSS pins and the top's TopMetal1 straps is
10.71 + 3.78 = 14.49 um. The TopMetal2 straps are placed so that a VSS strap
is centred on that gap and overlaps both sets of straps by more than 2 um,
enough for a via. VDD passes that strap on TopMetal2 risers of up to 20 um,
5 um clear of it, which join the VDD straps on either side. The strap is cut
for a riser only where the piece west of the cut still links a partition pin
to a top strap. The lowest TopMetal2 strap of each net must cross the
partitions' pins, which the power grid stage checks.

Each rail has six taps from the chip ring, three on the north edge and three
on the south, at one sixth, one half and five sixths of the width, on the
outermost TopMetal2 strap of the net. They are the top's power sources.

The limit is 24 mV (2% of 1.2 V) per rail at 1.25 times the power of each
workload. The drop scales with power and the drops of the two levels add, so
at the workload's own power the two levels share 1.6%: 0.4% in the partition
and 1.2% in the top, (0.4% + 1.2%) x 1.25 = 2%. The share follows the drop
where it arises: in run ``signoff-2`` the partition dropped at most 0.08% and
the top 1.44% in the gather workload. With the grid above the top drops
0.84% (VSS) and 0.78% (VDD) in that workload (run ``top-ir-2``, commit
``ede3f4e``).
The workloads are the full-rate 64-view gather (the benches' ``test=workload``
runs) and 25 MHz shift with random scan data (the benches' ``test=shift``
runs, the partition's with its clock at the 40 ns step period).

Port budgets of the partition
-----------------------------

The partition's inputs come from registers of the top, the farthest from
``src_router`` about 3.9 mm away, and its outputs go to the top's ports or
registers. Its own budgets, counted from the mean clock arrival, are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input (min, max)
     - Output (min, max)
   * - ``wr_*``, ``tim_*``, ``cfg_*``, ``bist_*``
     - ``func``
     - 0.0, 5.0 ns
     - 0.0, 5.0 ns
   * - ``out_*``
     - ``func``
     -
     - 0.0, 5.0 ns
   * - ``sts_*``
     - ``func``
     -
     - 0.0, 5.0 ns
   * - every port
     - ``shift``, ``capture``
     - 0.0, 10.0 ns
     - 0.0, 10.0 ns

The output budget follows from the top's 4.2 ns region output delay plus
about 0.8 ns from the partition's south pins to the top's ports. The input
budget leaves 3.2 ns inside the partition to its input registers.

Verification
------------

Each level has a self-checking testbench, driven by vectors that the
reference model writes to ``tests/cases``. Every run that displays pixels
compares each one with the model (bit-exact, or black with a counted miss
above the supported pitch) and checks ``out_de`` and the syncs. ``make check``
runs every bench run of both levels and the two runs of ``make sim-clocking``.
The runs marked with a review case are the directed tests of the second review,
and of the review of the release 1.2 plan for the E cases (*Design review*).
In 1.2 the top's runs come from the patched bench, whose ``test=registers``
reads bit 15 of ``HSYNC_START`` and ``VSYNC_START`` back and whose idle check
takes each sync's polarity.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Run
     - Case
     - What it shows
   * - partition ``test=workload``
     -
     - 64 views of 32 columns with rows at the full port rate, no stall.
       Prints ``FIGURE pixels_per_cycle``, ``latency_cycles`` and
       ``window_depth``.
   * - partition ``test=fill``
     -
     - Full buffers (9 views of 226 columns, 64 of 31 from column 1), and 41
       of 50 past the limit: error bit, dropped write, black output.
   * - partition ``test=views``
     -
     - 8, 10, 11 and 63 views, and a word that must not be kept across a
       swap.
   * - partition ``test=edges``
     -
     - ``SLANT`` and ``REGION_PHASE`` one below ``N * 2^16``, a first column
       of 1,983, ``SCALE`` 0, and writes outside the region's columns and
       views.
   * - partition ``test=limits``
     -
     - 7 and 65 views, ``SLANT`` and ``REGION_PHASE`` at ``N * 2^16``, and
       pitches above 1.0 with misses. A last frame of 32 views at pitch
       1.625 is checked against the model's cycle-by-cycle window schedule,
       in which operands wait to the window's last cycle, so every pixel must
       be the expected blend or the expected miss.
   * - partition ``test=bist``, ``test=bist_fault``
     -
     - BIST pass before the display, and a stuck bit found by a BIST started
       while the display runs.
   * - partition ``test=reset``
     -
     - Core reset in a session, with a write offered in the first cycle after
       it.
   * - partition ``test=random``
     -
     - Random layouts, rows in random order and back to back.
   * - partition ``test=sweep``
     -
     - Every ``N`` from 8 to 64 at its fullest buffer, pitch 1.0, rows at the
       full rate, no miss.
   * - partition ``test=worst``
     -
     - Every word of a row in one bank first: stalls, but no miss and no late
       row.
   * - partition ``test=packing``
     - R13
     - 64 views of 32 columns from column 1, 9 of 227 from columns 0 and 1,
       33 of 62 from column 5, and 9 of 228 in error.
   * - top ``test=workload``
     -
     - Four regions at the full port rate, no stall. Prints ``FIGURE
       pixels_per_cycle``.
   * - top ``test=seams``
     -
     - Odd first columns, pairs that lie in two regions, pairs in no region
       counted. In 1.2 the same run goes on with ``test=polarity``, because
       sign-off takes at most twelve bench runs.
   * - top ``test=polarity``
     - E1 to E7
     - Read-back of bit 15 through the masks 0x87FF and 0x8FFF. Each
       polarity pair over whole frames, every cycle of ``out_de0`` to
       ``out_de3`` and both syncs and every pixel checked, with each change
       committed in active video and seen first at ``h`` = 33 of line
       ``V_ACTIVE``. ``HSYNC_START`` writes swept across a committed load. The
       idle level with ``RUN`` 0 after each write. Each reset alone, while
       stopped and while running, with an access after it, and the syncs at
       0 after a core reset.
   * - top ``test=runahead``
     -
     - A renderer running ahead is held by ``src_ready``.
   * - top ``test=reconfig``
     -
     - ``N`` from 8 to 64 between frames, committed in the frame.
   * - top ``test=registers``
     - R11
     - Reset values, readback of every register including both ``CTRL``
       bits, configuration errors, ``DROP_COUNT`` and ``MISS_COUNT`` with
       their clear. Then 22 ``SLANT`` writes, each followed at ``reg_ack`` by
       a fall of ``reg_req``, new ``reg_wdata`` and a core reset that ends 5
       to 47 ns later. ``SLANT`` must read its reset value or the written
       value, never the data that no request carried.
   * - top ``test=bist``, ``test=bist_fault``
     -
     - BIST pass with a restart and during display, and ``BIST_FAIL`` for a
       stuck bit.
   * - top ``test=resets``
     -
     - Each reset alone while the display runs. Then a core reset of three
       ``clk_reg`` cycles meets a read of ``ID`` and a write of ``SLANT``,
       40 times each, falling 2 to 47 ns after one of the first four
       ``clk_reg`` edges of the request, never at an edge. ``reg_ack`` must
       not rise while the core is in reset unless it was already high; the
       read must return 0x4D564931, and a write whose ``reg_ack`` had not
       risen must stand.
   * - top ``test=shift``, ``test=capture``
     -
     - Shift with random data through every chain for the shift power
       window, with ``scan_phase0`` every fourth test clock cycle, and a
       long capture, a test clock reset, a short shift, a single capture
       and a flush of the chains. The capture run ends with ``CTRL.RUN``
       written through the register port while shifting and ``scan_en``
       falling at its ``reg_ack``, while the rising ``tim_de`` is still in
       the partitions, and a capture of 160 test clock cycles. In every run
       no output may change once the capture edge after a fall of
       ``scan_en`` is over.
   * - partition ``test=shift``
     -
     - Shift with random data at the 40 ns step period for the shift power
       window, then a flush with a fixed delay from ``scan_in`` to
       ``scan_out`` on every chain.
   * - top ``test=traffic``
     -
     - Nine views from odd first columns with full-rate bursts into one
       region at a time, a row repeated just before its swap, and a second
       session at pitch 0.09.
   * - top ``test=holds``
     - R8, R10, R11
     - A late pair dropped and counted, a configuration written across the
       load and committed, and the next frame's row 0 offered before the
       load.
   * - ``capture_tb`` (``make sim-clocking``)
     - R9
     - Low periods of 8 to 40 test clock cycles at every offset within a
       step: whole steps, one aligned capture edge at all five clocks.
   * - ``marker_tb`` (``make sim-clocking``)
     - R12
     - ``scan_phase0`` against phase 0 after divider starts at different
       edges, and low in capture and in function.
   * - ``make rtl-cases``: ``core_reset_read``, ``core_reset_write``
     -
     - A core reset of 1 to 40 cycles, starting 8 to 40 cycles after
       ``reg_req`` rises, during a read of ``ID`` and during a write of
       ``VIEWS`` (1,320 trials each). ``reg_ack`` must not rise while
       ``rst_core_n`` is low or in the ``clk_reg`` cycle after it. The read
       must return 0x4D564931, and a write that the reset met before its
       ``reg_ack`` must stand. In these and the other cases of
       ``make rtl-cases``, the enable on which ``reg_rdata`` and ``reg_ack``
       load (``u_reg_port.rdata_load``) must change only at a ``clk_reg``
       edge, with ``reg_req`` or with ``rst_reg_n``.
   * - ``make rtl-cases``: ``reg_reset_write``
     -
     - A register port reset 0 to 143 ns after the request level rises,
       during a ``PITCH`` write with ``RUN`` set. The held write, address
       and data bits must not change until ``reg_ack`` or until the core
       domain has seen the request fall, the core must capture exactly the
       request, and no other register may change.
   * - ``make rtl-cases``: ``one_row_frames``
     -
     - Frames of one source row (``V_ACTIVE`` 4, ``ROW_REPEAT`` 4). The
       last pair of the row two ahead is offered from 10 cycles before to 3
       cycles after line 0 of the next frame. It must be in the SRAM when
       its row is shown, whether it was written at once or waited, and
       ``DROP_COUNT`` must not change.
   * - ``make rtl-cases``: ``swap_stream_late``, ``swap_stream_no_region``
     -
     - Eight swaps, each crossed by 80 pairs at the full port rate, either
       of the row that the swap shows or of no region. ``src_ready`` must
       stay high and the pairs must be counted in ``DROP_COUNT``.
   * - ``make sim-scan``
     -
     - Staggered scan on the stitched netlists: shift, capture, shift, with
       each partition's clock edges counted.
   * - ``make sim-bist``, ``make sim-x``
     -
     - BIST with a stuck bit on the netlists, and no unknown control output
       after reset.

Some items are not checked, or are checked outside the sign-off:

- The partitions' share of ``DROP_COUNT`` is checked at the top only as a
  count above zero, in top ``test=traffic`` after the late row whose pairs
  are dropped at the router and in the write queues. The late write drop
  itself is checked in the partition. Partition ``test=edges`` takes 16
  writes 1 to 3 cycles before their buffer's hold and fails unless each is
  dropped with one ``sts_drop`` pulse (16 pulses and 32 late drops in all, in
  the function run at commit ``553536c``). The bench of ``signoff-5`` and
  every ``make check`` run it.
- The timing of ``scan_en`` against ``clk_test`` is not judged by the
  sign-off, because every sign-off mode sets ``scan_en`` by case analysis.
  The own check ``make sta-scan-enable`` (part of ``make own-checks``) times
  it with ``scan_en`` and the alignment register left free. In ``signoff-5``
  it gave hold from the port of +0.004 ns fast and +0.078 ns slow and setup
  of +4.377 ns, with all 16,360 scan flops reached. It is not in ``make
  check``, because CI builds no top netlist. It takes hold from the
  alignment register to the phase clocks as the single-cycle slack plus the
  period, because OpenSTA did not finish that relation as a multicycle
  exception in 15 minutes.
- Mutant survivors partition 92 and top 105 (``word_keep`` held high) are
  undecided. k-induction with queue invariants and ``abc pdr`` both timed
  out at three hours at commit ``f698211``. Top 27 is open, because it adds
  misses only above the supported pitch, where no count is specified.
- The line rule task of the proof of top 4 (``make mutant-proofs`` at
  ``b665e1d``) resets the panel timing and the partition together, so
  separate resets are not checked in that task. The proof of top 13 holds
  in function mode only, so a scan shift during a BIST is not covered.
- Four lines and two branches of the register file are not reached by the
  top bench (99.6% and 99.4% in ``signoff-5`` and ``signoff-6``).
- The polarity segment ``test=polarity`` sweeps only ``HSYNC_START`` writes
  across a configuration load, does not place a polarity write in flight at
  a register reset, and does not test an ``out_hsync`` pulse that spans the
  load point. The exact cycle in which the core takes a write cannot be
  seen at the ports, so the boundary of a write that meets the load is
  checked for consistency, not to the cycle.
- The mutant check drew no mutant in the polarity logic at its default
  seed in ``signoff-6``, so the segment's strength there rests on four faults
  put in by hand, each of which it caught.

``capture_tb`` now also holds ``scan_en`` high for exactly 16 test clock
cycles, the shortest allowed high period, between low periods of 8 to 11
cycles. In the run of ``scripts/clocking_sim.py`` at commit ``553536c`` each
of its 32 low periods gave one aligned capture edge at all five clocks, with
two or three whole steps in every short high period. The clocking step of
``make check`` and ``make sim-clocking`` run it.
