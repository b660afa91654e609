Sync polarity ECO on the routed top
===================================

Release 1.2 adds ``HSYNC_POL`` and ``VSYNC_POL`` (Release 1.2 plan) as an ECO on
the routed top of release 1.1. ``make eco-route`` applies the patches in
``eco/`` to a copy of the RTL, bench and model, synthesises the patched top with
the released script, and runs one stage, ``flow/top_eco_patch.tcl``, on
``build/mvi_top/final.odb``. The released finish and stream steps then write
the ECO'd top's database, netlist, parasitics and GDS under
``build/mvi_top_eco``.

The patch
---------

``scripts/eco_patch.py`` compares the patched synthesis with the released one.
ABC maps the whole top again, so the two netlists share almost no gate
structure: a structural comparison flagged 3,024 register pins as changed
and would have copied 1,169 gates. The script therefore simulates both
netlists, cut at registers, ports, the partitions and the kit cells placed
in the RTL, under the same 4,096 random values of those signals, and takes a
register pin as changed only where its signature differs. Inside the changed
cones a patched gate reuses the released gate with the same signature, which
the sign-off's equivalence check then proves.

- New registers (4): ``u_reg_file.gen_config[16].live_q[15]_reg``,
  ``u_reg_file.gen_config[20].live_q[15]_reg``, ``u_reg_file.hsync_pol_reg``,
  ``u_reg_file.vsync_pol_reg``.
- Changed next-state functions (3): ``u_panel_timing.tim_hsync_reg/D``,
  ``u_panel_timing.tim_vsync_reg/D``, ``u_reg_file.read_data[15]_reg/D``.
- Gates copied: 79. Gates of the replaced cones removed once nothing read
  them: 69.

The stage
---------

The stage removes the fill, copies the cones in, removes the dead gates,
starts each new cell at the middle of its placed neighbours, and legalizes
the new cells with every released cell locked. The new flops become
``sg13g2_sdfrbpq_1`` and take the clock leaf, reset and scan enable nets of the
nearest released register on the same clock gate and reset whose three nets
have fewer than 8 loads. Each follows that register in its scan chain, and
the chain list is written again with the new registers in place. A released
net that reaches a new cell more than 100 um from its driver, or that
reaches 8 loads, gets a ``sg13g2_buf_4`` beside its driver for the new loads.
The patch is then repaired on estimated wires with every other released
cell and net held, routed incrementally, and antenna repair and fill follow.

Trials
------

We ran the stage five times (``polarity-eco-1`` to ``polarity-eco-5``) on the
released databases of ``signoff-5``, at 8 threads, and judged the last four
with the sign-off command.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - cones copied and placed, no repair
     - setup -0.104 ns at ``read_data[15]`` (slow corner, finish stage): a new
       ``sg13g2_nand4_1`` drove 1 mm of wire to the flop (2.664 ns)
   * - 2
     - the patch repaired on estimated wires, released cells and nets held
       (2 buffers)
     - setup met. Sign-off: electrical failed (5 pins over the slew limit,
       ``u_mbist_ctrl.fail[15]_reg/Q`` at 422.4 fF against 300, 6 drivers at a
       fanout of 9), and frozen placement failed on the 69 removed gates
   * - 3
     - a buffer beside released drivers for far new loads (23), the removed
       gates listed in the frozen table
     - frozen, slack, bench, equivalence, LVS and IR passed. Electrical
       failed on 3 reset and scan enable buffers with a ninth load from a new
       flop, and ``u_panel_timing.h[9]_reg/Q`` at 9 in shift mode
   * - 4
     - new flops follow a register whose three nets have fewer than 8 loads,
       and nets of 8 loads buffered too (27 buffers)
     - electrical failed on ``u_panel_timing.h[9]_reg/Q`` alone: it had 8
       released loads, and the buffer for the new loads was a ninth
   * - 5
     - such a buffer also takes the driver's farthest released loads
     - every check passed but ``record``, which needs the ``--record`` of
       ``make signoff`` (below)

The fifth trial is the stage as committed at ``98c6281``. Its sign-off run of
the gather workload gave 31 checks passed, ``record`` failed for want of a
row in ``runs/signoff.csv``, and ``rebuilt`` and ``faults`` not applicable.
The run of the shift workload was stopped during DRC, after every other
check had passed but ``record``, because its GDS was the same. DRC took 81
minutes beside the release run.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 55 s
   PASS  frozen       5 of 5 items passed, 164 s
           note: placement: frozen.except allows 69 changes
   PASS  electrical   28 of 28 items passed, 289 s
   PASS  slack        63 of 63 items passed, 290 s
   PASS  lvs          10 of 10 items passed, 896 s
   PASS  drc          3 of 3 items passed, 4857 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 429, with no bound

.. list-table:: Frozen figures of the fifth trial
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_added``
     - 112
     - at most 120
   * - ``cells_removed``
     - 69
     - at most 69
   * - ``cells_resized``
     - 0
     -
   * - ``nets_rerouted``
     - 429
     - at most 500 (set after this run)

The mutant check drew no mutant in the polarity logic at its default seed,
and its top survivors are those of release 1.1 (4, 13, 27, 29, 103, 105).
The bench segment ``test=polarity`` was seen to fail on the unpatched RTL
(``out_hsync 0, out_vsync 0 while the timing is idle, polarity bits 1 and 0``)
and caught four faults put by hand into the polarity logic (the polarity at
the ports, taken from the live copy, ignored while running, and
``VSYNC_START`` bit 15 not stored).

Release run
-----------

In ``signoff-6`` (release 1.2, ``make signoff`` in a clean clone of
``e08a558``) the stage gave the fifth trial's patch, figure for figure: 83
cells of the patch, 27 buffers for released drivers, 2 from the repair of
the patch, 69 gates removed, 247 nets routed again by the stage, 0 router
violations. Both sign-off runs of the ECO'd top passed, with the frozen
figures ``cells_moved`` 0, ``cells_added`` 112, ``cells_removed`` 69,
``cells_resized`` 0 and ``nets_rerouted`` 429.

.. code-block:: text

   SIGNOFF PASS mvi_top-eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS mvi_top-eco-shift: 31 passed; not applicable: rebuilt, faults, record

Slack before the ECO (``mvi_top`` in ``signoff-5``) and after it
(``mvi_top-eco`` in ``signoff-6``), the worst of each mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - slow
     - +0.074
     - +0.073
     - +0.348
     - +0.350
   * - func
     - typ
     - +1.818
     - +1.818
     - +0.219
     - +0.214
   * - func
     - fast
     - +2.694
     - +2.694
     - +0.070
     - +0.067
   * - shift
     - slow
     - +3.195
     - +3.195
     - +0.331
     - +0.331
   * - shift
     - typ
     - +4.069
     - +4.069
     - +0.197
     - +0.198
   * - shift
     - fast
     - +4.294
     - +4.294
     - +0.070
     - +0.067
   * - capture
     - slow
     - +3.195
     - +3.195
     - +0.330
     - +0.331
   * - capture
     - typ
     - +4.069
     - +4.069
     - +0.197
     - +0.198
   * - capture
     - fast
     - +4.294
     - +4.294
     - +0.062
     - +0.062

The worst setup path at the slow corner is the released one into
``u_src_router.even_col[8]_reg`` (1 ps less). The chains are 2,044 to 2,049 flops long:
the two live bits follow registers of chains of their own clock gate, and
both shadow bits follow ``u_reg_file.cfg_row_repeat[1]_reg``.
