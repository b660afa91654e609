Mutant survivors after release 1.0
==================================

Run ``signoff-4`` (commit ``dfa5123``) left 13 mutants of the sign-off's
default draw without a killing test: 8, 11, 16, 19 and 92 of the partition,
and 4, 13, 27, 29, 101, 103, 105 and 107 of the top. We took each one to its
cause and then answered it with a bench case, an equivalence proof, or a
note of why neither stands yet. The design did not change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff-4`` (``dfa5123``), all / control
     - ``signoff-5`` (``f698211``), all / control
     - Survivors left
   * - ``mvi_region``
     - 86.7% / 95.0%
     - 93.3% / 95.0%
     - 8, 11 (proved), 92 (undecided)
   * - ``mvi_top``
     - 86.7% / 80.0%
     - 86.7% / 90.0%
     - 13, 29, 103 (proved), 4 (proved at ``b665e1d``, after the run), 105 (undecided), 27 (open)

Both columns are at the default seed and count the design's own bench
alone, which is what binds at a release. The sign-off still lists proved
mutants as survivors, because its own proof did not decide them.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Cause
     - Answer
   * - partition 16, ``request_open[25]`` stuck at 0 in the grant
     - The oldest window entry is never granted its second word in bank 3,
       so that pixel comes out black with ``sts_miss``. A bank is that busy
       only above the supported pitch, where the bench used to accept any
       black pixel that carried ``sts_miss``.
     - Caught by ``test=limits``. Its last frame (32 views, pitch 1.625
       views a subpixel) is checked against the model's cycle-by-cycle
       window schedule, misses included
   * - partition 19, ``!match_issue`` stuck at 0 in ``slot_request``
     - The oldest entry's first word in bank 1 never asks for its read, with
       the same black, counted pixel as a result.
     - Caught by ``test=limits``, the same frame
   * - top 107, ``start`` stuck at 1 for ``hold_wdata``
     - The held write data follows ``reg_wdata`` in every register clock
       cycle. When a core reset ends while the synchronized request is still
       high, the core serves the write again with data that no request
       carried.
     - Caught by ``test=registers`` (22 ``SLANT`` writes, each followed by a
       core reset)
   * - top 101, ``phase_enable[3]`` inverted on its hold path
     - Phase 3 keeps its shift edges but pulses at count 1 of every idle
       round, so partition 3 sees a second edge after the capture edge.
     - Caught by ``test=capture`` (a ``CTRL.RUN`` write while shifting, then
       a capture of 160 cycles, with no output change allowed after the
       changeover)
   * - partition 8, bank 0's read register gate ``SCE`` stuck at 1
     - The register loads the macro output every cycle, which changes only
       on a read that the register loads anyway.
     - Proved equivalent (``tests/cases/proofs/region-8``)
   * - partition 11, ``buffer_delay`` never reset
     - Refilled at the first two edges after reset, before a pixel reaches
       the request stage.
     - Proved equivalent (``region-11``), with the assumption on the first
       two edges proved on the upstream logic
   * - top 29, ``bank_order_buf`` never reset
     - A bank queue reads only slots written since reset.
     - Proved equivalent (``top-29``)
   * - top 103, ``bist_en`` stuck at 0 for ``bank_order_buf``
     - The slot written in the first BIST cycle is written again before any
       read.
     - Proved equivalent (``top-103``)
   * - partition 92 and top 105, ``word_keep`` stuck at 1 for
       ``entry_addr`` and ``entry_mask``
     - The product stage writes its part back every cycle, which is either
       not queued or unchanged since its push.
     - Undecided. k-induction with queue invariants timed out at 600 s
       (``tests/cases/proofs-open``), and again in three hours, as did
       ``abc pdr`` in three hours
   * - top 4, ``word_acc[3]`` stuck at 0 on the hold path
     - The held word offset matters only when ``de`` rises within one cycle
       of the line restart, which needs a horizontal blanking of one cycle
       or less. The specification requires at least 32, so no legal setting
       shows it, and there are no expected values for an illegal one.
     - Proved equivalent under the line rule (``top-4``): every rising
       ``de`` but the first after reset comes at least two cycles after a
       line pulse, with ``de`` low in between. A second task proves the
       rule on the panel timing under ``H_TOTAL - H_ACTIVE >= 32``, with
       the timing and the partition reset together. The blend and output
       stages are left out of the scope, because their inputs are compared
       equal
   * - top 13, ``A_BIST_REN`` held at 1
     - A BIST write also returns the written word on the macro output,
       which is loaded or compared only after a read has replaced it.
     - Proved equivalent in function mode (``top-13``). A scan shift during
       a BIST is not covered, because the RTL has no scan chains
   * - top 27, ``write_valid[2]`` stuck at 1 in ``write_first``
     - Bank 2 of partition 1 loses its read slot whenever the write queue
       is full and banks 0 to 2 have no waiting write. That happens only
       above the supported pitch and adds misses there.
     - Open. A port shows it, but the specification leaves the miss count
       above the supported range to the schedule, and the model's schedule
       leaves writes out, so no expected values exist

The proofs and their runs are in the record of the equivalence proofs. The
bench segments are described in the specification (Verification) and were
each seen failing on a copy of the RTL with the mutation applied by hand
(own checks record).
