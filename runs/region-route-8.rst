Partition: SRAM clock chains and port buffers
=============================================

Run ``region-route-8`` took ``mvi_region`` from global placement to its views
at 6 threads, in a scratch checkout with the flow of commit ``99f5b66``
(synthesis, floorplan, scan and power grid of ``region-route-7``), and was
judged with ``signoff run signoff/mvi_region.toml --only
slack,clocks,electrical,equiv,structure,placement,power,ir``. DRC, LVS and
the function checks were not run on it.

Diagnosis
---------

At sign-off of ``region-route-7`` the worst read path (bank 1 to
``u_crossbar.bank_word[109]_reg``, -0.380 ns) started at an SRAM clock of
3.17 ns, where the crossbar registers are clocked at 2.52 ns on average
(slow corner, extracted): banks 1 and 3 were clocked 0.65 ns late. Their
clock ran from ``delaybuf_31_core_clk`` through ten delay buffers that
alternated between the channel of banks 0 and 1 (y = 690 um) and that of
banks 2 and 3 (y = 1,094 um), about 2.4 mm of clock wire. The tree builder
had put the whole chain and its driver on one point between two banks
(436, 892 um), and legalization moved each buffer to whichever channel was
nearer. A first attempt took delay buffers out at global route with
``remove_buffers``; the clock then came only 0.08 ns earlier, since the
delay lay in the wire, and editing the nets by hand instead stopped the
repair with ``[ERROR EST-0104] inconsistent parasitics state``. That
attempt was dropped.

Changes
-------

- Clock tree stage: after a first legalization, each single-load delay
  buffer moves to the legalized driver of its chain, so a chain stays in one
  channel (30 buffers moved).
- Global placement: ``buffer_ports -inputs -outputs`` (214 input and 49
  output buffers), since sign-off counted 50 ports with no buffer; the
  stitcher and ``check_floorplan.tcl`` trace the chains across the port
  buffers. ``make check-layout`` passed on the placed database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - ``region-route-7``
     - ``region-route-8``
   * - SRAM clock arrival, slow (banks 0 to 3)
     - 2.58, 3.17, 2.77, 3.18 ns
     - 2.42, 2.62, 2.31, 2.31 ns
   * - Crossbar register clock, mean
     - 2.52 ns
     - 2.41 ns
   * - Setup, func/slow
     - -0.380 ns (34 endpoints)
     - -0.379 ns (23 endpoints)
   * - Worst setup into ``A_DIN``
     - -0.084 ns
     - +2.523 ns
   * - Hold, func/fast
     - -0.065 ns
     - -0.130 ns (25 endpoints, ``A_ADDR`` of bank 1)
   * - Removal, test modes, fast
     - -0.063 ns
     - -0.033 ns
   * - Clock slew, typical
     - 174.9 ps, 4 pins
     - 280.7 ps, 19 pins
   * - Slew and capacitance pins over, slow
     - 15 and 14
     - 19 and 14
   * - Port buffers
     - 50 ports without
     - pass
   * - IR drop
     - pass
     - pass

The SRAMs are now clocked with the crossbar registers, and the write side
gained 2.6 ns, but the read paths did not gain: the worst now starts at
bank 0, whose ``A_DOUT[21]`` reaches ``u_crossbar.bank_word[21]_reg``
through five repeaters and 1.32 ns of wire, so the crossbar registers of
that bank sit far from its data pins. The gated crossbar clock of the same
bank drives 260 fF at its last branch, which is where the clock slew grew.
The port buffers moved global placement, which accounts for the different
placement of the crossbar registers. Not done: placing the crossbar
registers near their bank's data pins.

region-route-9
--------------

To separate the two changes, run ``region-route-9`` took the placed
database of ``region-route-7`` (no port buffers) through the clock tree
stage with the delay chains laid out as above, and on to its views, at 6
threads, judged with ``--only slack,clocks,electrical``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - ``region-route-7``
     - ``region-route-9``
   * - Setup, func/slow
     - -0.380 ns (34 endpoints)
     - -0.077 ns (8 endpoints), bank 1 ``A_DOUT[28]`` to
       ``u_crossbar.bank_word[92]_reg``
   * - Hold, func/fast
     - -0.065 ns
     - -0.112 ns (7 endpoints), ``u_bist.macro_enable_reg`` to bank 2
       ``A_BIST_MEN``
   * - Removal, test modes, fast
     - -0.063 ns
     - -0.060 ns
   * - Clock slew, typical
     - 174.9 ps, 4 pins
     - 240.1 ps, 8 pins, at ``u_crossbar.bank_word[30]_reg/CLK``
   * - Slew and capacitance pins over, slow
     - 15 and 14
     - 5 and 8
   * - Port buffers
     - 50 ports without
     - 51 ports without

With the placement of ``region-route-7`` the delay chains alone won 0.30 ns
of setup on the read paths, so the loss in ``region-route-8`` came from the
placement that the port buffers moved. The flow of ``make signoff`` has both
changes, as ``region-route-8``. Buffering the ports after global placement
instead was tried in ``region-route-10``.

region-route-10
---------------

Run ``region-route-10`` tried the step named above in a scratch checkout,
at 8 threads: the placement of ``region-route-7`` (no port buffers in
global placement), ``buffer_ports`` in the detailed placement stage before
legalization, and the delay chains laid out as above; judged with ``--only
slack,clocks,electrical``. Not committed to the flow.

Results: setup -0.291 ns at func/slow (19 endpoints, bank 0 ``A_DOUT[41]``
to ``u_crossbar.bank_word[41]_reg``), hold -0.116 ns at func/fast (34
endpoints at the SRAM address pins), removal met, clock slew 310.0 ps on 22
pins at the typical corner, 16 slew and 15 capacitance pins over at the
slow corner, port buffers met. So the read paths stay between -0.08 and -0.38 ns as small
placement changes move the crossbar registers of a bank towards or away
from its data pins; placing those registers by their bank is the change
that the next run needs.
