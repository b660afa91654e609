Directed cases of the top (rtl-cases)
=====================================

``make rtl-cases`` builds ``tests/cases/rtl/top_cases_tb.sv`` with Verilator
on the top's RTL and runs six cases, each against a rule of the
specification or interface that the locked bench does not reach. It was run
on the RTL of ``1d9e2a7`` (the grade's RTL as frozen, with the cases
added) and on the mended RTL of ``67ae81b``, both on 3 cores, 33 s each.

.. list-table::
   :header-rows: 1

   * - Case
     - Frozen RTL (``1d9e2a7``)
     - Mended RTL
   * - ``core_reset_read``
     - FAIL: 513 of 1,320 reads of ID failed (core reset from cycle 14 to
       28 after ``reg_req``, 1 to 40 cycles long). ``reg_ack`` rose in
       core reset in 466 and in the ``clk_reg`` cycle after it in 47; the
       data was wrong in 507.
     - PASS
   * - ``core_reset_write``
     - FAIL: 541 of 1,320 writes of ``VIEWS`` failed, 410 of them lost.
     - PASS
   * - ``reg_reset_write``
     - FAIL: in 160 trials the held request 1/09/00010000 became
       0/00/00000000 before the core domain was done with it, and 17
       captures differed from the request.
     - PASS
   * - ``one_row_frames``
     - FAIL: the last pair of the row two ahead, taken 0 to 4 cycles before
       line 0, raised ``DROP_COUNT`` and its row showed the old word.
     - PASS
   * - ``swap_stream_late``
     - FAIL: ``src_ready`` fell for one cycle at 8 of 8 swaps.
     - PASS
   * - ``swap_stream_no_region``
     - FAIL: the same, with pairs in no region.
     - PASS

The mends are in ``3c94245`` (core reset and the acknowledge synchronizer,
read data without reset), ``277b5b2`` (held request bits without reset),
``6bb1fed`` (the router's decision in the swap cycle) and ``67ae81b`` (the
router's hold before a frame of one source row). On copies of the frozen
RTL with one change each (the acknowledge synchronizer cleared by the core
reset, the held bits without reset, a lead-1 head late in the swap cycle,
and the partitions given only the hold of the buffer being read, which is
not the mend taken), each change made its own cases pass and left the
others failing.

The top's mutant check at ``67ae81b`` left survivor 11 (``rtl/reset_sync.sv``
line 23, ``u_core_reg_reset_sync.second_stage`` stuck at 1), which the
locked bench does not reach. With that mutation in a copy of the RTL,
``core_reset_read`` and ``core_reset_write`` fail as on the frozen RTL, but
for the read data, which stays right.

What was not run: the cases run on the RTL only, not on the final
netlists, and ``reg_reset_write`` shows the mix of held bits only by its
assertion, since a simulation without delays clears every bit at once.

Read data load enable
---------------------

A monitor in the same bench watches ``u_reg_port.rdata_load``, the enable on
which ``reg_rdata`` loads and ``reg_ack`` rises, in all six cases: it may
change only at a ``clk_reg`` edge, with ``reg_req`` or with ``rst_reg_n``.
``95a5113`` names that enable in the RTL without changing its function, and
``ad103e4`` adds the monitor. ``make rtl-cases`` ran on 8 cores, 31 s
each time.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of ``ad103e4``
     - RTL of ``10a815a``
   * - ``core_reset_read``
     - FAIL: in 283 of 1,320 trials the enable fell between ``clk_reg``
       edges (the first 0.725 ns after one) while ``rst_core_n`` was low,
       because the core reset cleared ``u_reg_port.u_ack_sync``; no read
       returned a wrong value, since a simulation without delays cannot show
       ``reg_ack`` and ``reg_rdata`` taking different cycles' values.
     - PASS
   * - ``core_reset_write``
     - FAIL: the same in 282 of 1,320 trials.
     - PASS
   * - ``reg_reset_write``, ``one_row_frames``, ``swap_stream_late``,
       ``swap_stream_no_region``
     - PASS
     - PASS

The mend (``10a815a``) loads ``reg_rdata`` in every ``clk_reg`` cycle of an
access until ``reg_ack`` rises, so only ``reg_ack`` decides on the
synchronized acknowledge. The start of a request also reads
``u_ack_sync``; the monitor does not watch it, and the crossing entry of
``ack_level`` gives the reason why the clear cannot change it.
