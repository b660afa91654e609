Release 1.2 plan: programmable sync polarity by a functional ECO
=================================================================

Release 1.1 drives ``out_hsync`` and ``out_vsync`` active-high only. Release
1.2 gives each sync a programmable polarity. The change is made as an ECO on
the routed top of release 1.1: the released RTL, constraints, flow scripts
and sign-off configurations stay as they are, and the partition does not
change.

Behaviour
---------

Register bits
  ``HSYNC_POL`` is bit 15 of ``HSYNC_START`` (0x22) and ``VSYNC_POL`` is bit 15
  of ``VSYNC_START`` (0x26). 0 (the reset value) is active-high, as in
  release 1.1; 1 is active-low. Both are read-write shadow bits like the
  rest of these registers: a read returns the value last written. The write
  masks become 0x87FF and 0x8FFF, so bits 14 to 11 of ``HSYNC_START``, bits
  14 to 12 of ``VSYNC_START`` and bits 31 to 16 of both stay unlisted.
  Software written for 1.1 sees no change only if it writes bit 15 as 0:
  in 1.1 the bit ignored writes, so a write of all ones, a sign-extended or
  a packed value now selects active-low.

When a new polarity takes effect
  With the other timing shadows: at the configuration load that takes a
  committed configuration (``CTRL.COMMIT`` written 1), or in the cycle after
  the write while ``CTRL.RUN`` is 0, when every shadow loads in each cycle.
  A write in the cycle of a configuration load reaches the live copy only
  after the shadow has taken the old value, so its polarity waits for the
  next load, as for every shadow register.

Where it is applied
  In the panel timing, ahead of the partitions' pipeline:
  ``tim_hsync = HSYNC_POL xor (RUN and HSYNC_START <= h < HSYNC_END)``, and
  the same for ``tim_vsync``. The partitions delay both syncs unchanged, so
  at the top's ports the syncs keep their alignment with ``out_de`` and the
  pixel streams (the partition latency of 11 + window depth cycles), and the
  polarity changes at the same point of the waveform as in the panel timing:
  from cycle ``h`` = 33 of the first blanking line (the configuration load
  pulse is high at ``h`` = 32), where the other timing settings change too.

  The reasons, from the two points that the choice decides:

  * The output budget of 4.2 ns. Applied in the panel timing, the ports are
    driven as in 1.1, from the partition's output register through its pin
    to the top's port, so the budget carries nothing new. An exclusive-or
    at the top's ports would sit on that path.
  * The first 11 + window depth cycles after a reset. Every register of the
    partitions' pipeline resets to 0, and so do both polarity bits, so in
    both places the syncs show 0 from the reset on, which is the inactive
    level of the reset polarity. After that, a polarity change applied at
    the ports would land 11 + window depth cycles early against the
    waveform that the ports show: with the reset timing (hsync at cycles 4
    to 25 of the line), a change at a configuration load would invert the
    horizontal sync in the middle of a pulse. Applied in the panel timing,
    it travels with the waveform.

While the timing is idle
  With ``CTRL.RUN`` 0, ``tim_hsync`` and ``tim_vsync`` are their polarity bits,
  so each port shows the inactive level of its polarity, 11 + window depth
  + 1 cycles after the panel timing's register (the pipeline first shows the
  end of the last line's waveform, as in 1.1).

After each reset
  ``rst_core_n`` resets the panel timing, the register file (both polarity
  bits to 0) and the partitions, so both syncs go to 0 at the reset edge
  and stay there until the timing runs or a polarity bit is written 1. An
  active-low panel takes that 0 as asserted, so software writes
  ``HSYNC_START`` and ``VSYNC_START`` first after a core reset, before
  ``RUN``, and each port shows its inactive level about 18 core cycles after
  the write is served. ``rst_reg_n`` alone resets the register port only:
  the polarity bits keep their value, except that a write in progress at
  the reset may land, once or again, as for every other register.
  ``rst_test_n`` alone resets the test clock divider only, which function
  mode does not use, and the syncs do not change.

Unchanged
  ``out_de``, ``out_rgb0`` to ``out_rgb3``, ``src_ready``, every other register,
  the partition, the scan ports and the modes.

Limits of the change
  A polarity change at a configuration load changes the level of both
  syncs at ``h`` = 33 of line ``V_ACTIVE``, whatever their timing. With the
  reset timing and a change from active-high to active-low, ``out_hsync``
  stays high from there to ``h`` = 4 of the next line (1,035 cycles) and
  ``out_vsync`` rises there, four lines before ``VSYNC_START``, so a receiver
  still set to the old polarity sees a long horizontal pulse and an early
  vertical sync. A pulse that spans the load point (a horizontal sync with
  ``HSYNC_START <= 32`` and ``HSYNC_END >= 34``, or a vertical sync with
  ``VSYNC_START <= V_ACTIVE < VSYNC_END``) changes level inside the pulse.
  Software should change the polarity with ``RUN`` 0, or while the panel
  link ignores its syncs.

ECO
---

Start
  The routed top of release 1.1 (``build/mvi_top/final.odb``), which make
  rebuilds from the released files, and the released partition's views, GDS
  and sign-off report.

Patch
  The RTL, model and bench changes are patches in ``eco/`` that make applies
  to a copy of ``rtl/``, ``tb/`` and ``model/`` under ``build/mvi_top_eco/src``.
  The patched RTL is synthesised with the released synthesis script.

Registers that change
  New: the live and shadow copies of the two polarity bits (four flops).
  Changed next-state functions: ``u_panel_timing.tim_hsync``,
  ``u_panel_timing.tim_vsync`` and ``u_reg_file.read_data[15]`` (the read-back).
  Every other register keeps its name and function.

Stage
  One scripted OpenROAD stage on the routed database: the patched netlist's
  fan-in cones of the changed and new registers are copied in, reusing the
  released gates that the cones share and removing the gates that no longer
  drive anything; fillers come out; the new cells are placed in free sites
  near their pins with every released cell locked; the new flops become
  scan flops (``sg13g2_sdfrbpq_1``) and take the clock leaf, reset and scan
  enable nets of the nearest released register on the same clock gate and
  reset (the live bits a leaf of their own register's gated clock, the
  shadows a leaf of ``shadow_clk``); each follows that register in its
  chain, ahead of the segment's lockup latch, and the chain descriptions
  are traced again from the ECO's database into ``build/mvi_top_eco``;
  incremental global and detailed routing, antenna repair, fill, and a new
  GDS, netlist, DEF and parasitics.

Tests
  The top bench already has twelve runs, the most that sign-off takes, so
  the polarity segment runs inside an existing run. It checks both
  polarities over whole frames at the ports, a polarity change at a
  configuration load, writes just before, in and after the load cycle, the
  idle level with ``RUN`` 0, the read-back through the new masks, and each
  reset alone with an access in the first cycle after it. The bench's sync
  monitor predicts each sync as its polarity xor the pulse. The released
  run ``test=registers`` writes all ones to every register, so in the
  patched bench it expects bit 15 back and restores both bits afterwards.
  Scan is checked by the own checks' flush and unknown-output runs on the
  ECO'd netlist, with the chain description traced again.

Sign-off
  Its own configuration includes the top's locked limits unchanged, with a
  ``[frozen]`` table whose start is the released routed top, keeping pins, pin
  order, outline and placement, and goals on ``cells_moved`` (0),
  ``cells_added`` and ``nets_rerouted``. It runs in every mode for both
  workloads, with equivalence against the resynthesised patched RTL.
