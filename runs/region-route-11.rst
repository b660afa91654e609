Partition: read registers at the pin edge, channel buffers and test-mode hold
=============================================================================

Run ``region-route-11`` built ``mvi_region`` from synthesis to its views at
8 threads (``make place``, ``make global_route``, ``make route views``) with
the flow of commit ``a07c832``, and was judged by a whole ``signoff run
signoff/mvi_region.toml`` (DRC, LVS and the function checks included) in
``build/so_r11``. It has no routed-database ECO: that stage came in later.

Diagnosis
---------

In ``signoff-2`` the read path missed setup by 0.379 ns at
``u_bank0.u_macro/A_DOUT[21]`` to ``u_crossbar.bank_word[21]_reg/D``, through
five repeaters and 1.32 ns of wire. The floorplan puts each bank's read
registers in its channel, but nothing held them there: global placement drew
bank 0's and bank 1's registers south of bank 1, next to the crossbar logic
that reads them, up to 340 um from their pins. The same spread gave the gated
crossbar clocks of those banks branches across two channels (clock slew
280.7 ps against 150 ps) and left the ``A_DOUT`` nets at up to 95.8 fF against
the SRAM's 64 fF.

The write data and mask nets are shared by all four banks. Each ran from its
register in the north band across banks 2, 3 and 0, and ``A_DIN[44]`` of
banks 2 and 3 reached 0.718 ns of slew against the SRAM's 0.595 ns.

Removal in the test modes (-0.033 ns at ``u_reset``) and hold at a scan data
pin in shift (-0.015 ns) had no repair at all: the flow's SDC sets no hold
check from ``rst_n`` and repairs at the functional period only.

Changes
-------

- Global placement: before placement, the register on each ``A_DOUT`` net
  is fixed in the two rows beside its bank's pin edge, under its pin, and
  the bank's clock gate in the third row (256 registers, 4 gates). They are
  released for legalization after global placement.
- Global placement: each macro input net gets one ``sg13g2_buf_2`` in the
  middle rows of each channel that it reaches, under its pins (210 buffers).
- Floorplan: the core is sized for 25% growth over the scan netlist (23.65%
  measured in ``signoff-2``, plus the channel buffers), which gives a core of
  1,180.32 x 1,772.82 um and a die of 1,200.48 x 1,795.50 um
  (2,155,462 um2, within the die area goal).
- After global route, hold and removal are repaired in shift and in capture
  at the fast corner, one session each, with 0.1 ns of margin (150 and 62
  cells).
- ``scripts/check_floorplan.tcl`` fails when a read register lies more than
  50 um from its ``A_DOUT`` pin. It fails on the placement of the
  ``signoff-2`` flow (166 registers, up to 339.7 um) and passes here
  (46.6 um at most).

The pictures ``region-route-11-channel-a-before.png`` (the ``signoff-2``
flow, placed again at 2 threads) and ``region-route-11-channel-a-after.png``
show channel A between bank 1 (south) and bank 0 (north), from
``flow/picture.py`` with a window (``make build/mvi_region/channel_a.png``).
Before, the channel holds scattered cells and no register row. After, each
bank's registers stand in two rows along its pin edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - ``signoff-2``
     - ``region-route-11``
   * - Setup, func/slow
     - -0.379 ns (23 endpoints)
     - +0.445 ns
   * - Hold, worst mode and corner
     - -0.130 ns (func and capture, fast)
     - +0.029 ns (func and capture, fast)
   * - Removal, test modes, fast
     - -0.033 ns
     - met
   * - Clock slew, typical
     - 280.7 ps, 19 pins
     - 138.1 ps
   * - Slew pins over, slow
     - 19, worst ``A_DIN[44]`` 0.718 ns (limit 0.595)
     - 16, worst ``place8770/A`` 2.887 ns (limit 2.507)
   * - Capacitance pins over, slow
     - 14, worst 399.3 fF
     - 8, worst ``u_crossbar.bank_word[32]_reg/Q`` 424.9 fF
   * - Utilization (sign-off figure)
     - 53.27% (own check)
     - 52.48%
   * - Cell area
     - 501,373 um2
     - 497,781 um2
   * - IR drop, gather
     - 0.08%
     - 0.113%
   * - Power, gather
     - 62.6 mW
     - 61.5 mW

DRC, LVS, equivalence, coverage (98.5% lines, 97.8% branches), mutants
(86.7%, 90% in control) and the bench passed. The verdict was FAIL only
because the pending rows of setup, hold, removal and clock slew had nothing
left under them.

What is left
------------

The slew and capacitance misses are long nets that detailed routing made
longer than global routing had estimated. ``write_word[49]`` runs from an
``sg13g2_a21oi_1`` north of bank 2 to the buffers in channel B and was not
buffered. The read registers of each channel also drive the crossbar logic
south of bank 1 and, by the scan stitch, a scan data pin in the other
channel: ``u_crossbar.bank_word[32]_reg/Q`` reaches from y = 355 um to
y = 1,100 um. Both are left to the ECO on the routed database.

ECO on this database (region-route-12)
--------------------------------------

The routed database of ``region-route-11`` then went through the ECO stage
of ``60d1c5a`` (four rounds on the nominal extraction, with overloaded
drivers sized up or buffered) to its views, and ``signoff run --only
slack,electrical,clocks,parasitics,corners`` found setup +0.168 ns, hold
+0.031 ns, clock slew 139.1 ps, and no slew or capacitance pin over. Its
``repair_design`` had found the ten capacitance violations of the first
functional round but changed no cell for them, which is why the ECO sizes
such drivers up itself. The verdict was FAIL only on the six partition rows
under which nothing failed, which were then removed.
