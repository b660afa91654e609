Equivalence proofs of surviving mutants
=======================================

Release 1.0 left mutants of the partition and the top that no bench run
kills. We took seven of them that were expected to change no output, and for
each we either proved it equivalent to the RTL by an unbounded proof or
report it as undecided. ``make mutant-proofs`` runs the proofs, and
``make own-checks`` runs that target.

Method
------

``scripts/mutant_proofs.py`` copies ``rtl/`` twice per case, applies the
case's one-line change to the second copy and runs sby on the case's script.
The script reads each copy with ``read_slang --ignore-assertions``, as the
sign-off does, wraps the modules of the proof's scope in a small Verilog
module that connects them as in ``mvi_region``, renames the two results
apart and builds a miter with ``miter -equiv -flatten -make_assert``.

Before the miter is built, ``expose -dff`` turns every register of each copy
(the clock gate latches aside) into an output, so the miter asserts that every register of the scope is
equal at every step. This makes the property inductive with little help.
The mutated register itself, and any register that takes a value only to
throw it away, is compared through a masked output instead, which holds the
register only while it can be read. All proofs run in prove mode with
``smtbmc yices`` (k-induction).

The scopes with clock gates run with ``multiclock on``, where the kit's
latch clock gate ``sg13g2_slgcp_1`` is modelled as in its Verilog model
(``GATE`` or ``SCE`` latched while the clock is low). Reset is held over the
first three clock edges there, so that every latch has a defined value when
reset is released. The other scopes start with reset asserted in the first
step. Registers without reset start from a free value.

A single-line change cannot always express a sign-off mutation directly, so
some cases use an equivalent line:

- "never reset" deletes the register's assignment in the reset branch. The
  front end then builds a register that holds its value in reset. Every
  other register of the scope is reset, so at the end of any reset the
  state differs only in the mutated register, whose start value is free.
  The proof therefore also covers a register that keeps clocking in reset.
- "stuck at 1 as the condition of ``if (word_keep)``, in the logic of X" puts
  X's assignment in front of the ``if``, so that X is written every cycle.
- "``bist_en`` stuck at 0 ... in the logic of X" repeats the ``else``
  branch's assignment of X inside the BIST branch.
- The clock gate mutation of bank 0 alone sets ``test_enable`` to
  ``test_enable || b == 0`` where ``read_crossbar`` instantiates its gates.

A mutation at a macro pin needs a model of the macro. Case ``top-13`` reads
``rtl/sram_512x64.sv`` of each copy with a formal model of the kit's macro
in the case folder. The model follows ``tb/sram_model.sv`` in its port
selection and in its write and read rules, but every read returns a free
word. The script turns that word into an input with ``expose -input``, so
both copies read the same word at every access.

Results
-------

All runs below were made with the scripts and cases of commit ``d868f40``,
except that of mutant 13, which was run at commit ``01e04ad``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Cause
     - Scope and assumptions
     - Result
   * - partition 8, bank 0 read register clock gate ``SCE`` stuck at 1
     - The read register loads the macro output every cycle. The macro's
       output changes only on a read, and every read is followed by a load
       at the next edge, so the register differs only between reset and the
       first load, when no capture and no BIST compare reads it.
     - ``bank_arbiter``, ``read_crossbar``, ``bist_collar``,
       ``gather_window`` and bank 0's output register, modelled after
       ``tb/sram_model.sv`` and the kit's model (changes only on a read of
       either port, contents free). No assumption.
     - PASS, 114.4 s
   * - partition 11, ``u_request.buffer_delay`` never reset
     - The delayed read buffer bit is refilled from ``rdbuf`` at the first two
       edges after reset. The stale bits reach ``req_buf`` only with
       ``req_valid`` low, and the window uses a request's buffer bit only in
       a pending slot.
     - ``request_gen``, ``gather_window`` and ``bank_arbiter``. Assumes
       ``pixel_valid`` low at the first two edges after reset, which a second
       task proves on ``region_input`` and ``phase_unit``.
     - PASS, 16.3 s
   * - top 29, ``u_region0.u_write_queue.bank_order_buf`` never reset
     - A bank queue reads the buffer bit of its head slot only while the
       queue is not empty, and every slot between its read and write pointers
       was written since reset.
     - ``write_queue`` and ``bank_arbiter``. No assumption.
     - PASS, 241.3 s
   * - top 103, ``bist_en`` stuck at 0 for ``bank_order_buf``
     - A part pushed in the first BIST cycle writes its buffer bit at the old
       write pointer. The BIST empties the queue in the same cycle, so that
       slot is written again before it is read.
     - ``write_queue`` and ``bank_arbiter``. No assumption.
     - PASS, 198.1 s
   * - top 13, ``u_region2.u_bank1`` macro pin ``A_BIST_REN`` stuck at 1
     - With its BIST port selected, the macro now also puts the word of a
       BIST write on ``A_DOUT``. The collar loads the read registers only
       in the cycle after a BIST read, whose word replaces the written one,
       and the last march element only reads, so the BIST compares and the
       fail bits do not change. A functional read issued while the BIST port
       is selected is dropped, and its read register loads the written
       word. The pixel that captures it leaves the window while ``bist_en``
       is high and is black.
     - ``mbist_ctrl``, ``region_input``, ``bank_arbiter``,
       ``gather_window``, ``read_crossbar``, ``bist_collar``,
       ``blend_unit``, ``region_output`` and bank 1's ``sram_512x64``
       with the macro model (contents free, shared by both copies). Banks
       0, 2 and 3 return free shared words, and the controller's ``start``
       is free. Assumes function mode (``test_mode`` low, so no scan shift
       and one clock).
     - PASS, 303.1 s
   * - partition 92, ``word_keep`` stuck at 1 for ``entry_addr``
     - Each cycle the address of the part in the product stage is written,
       also for a part that is dropped or after the stage has emptied. A
       queued part always holds its own address, because the stage holds the
       same part with the same product until the next part enters.
     - ``write_queue`` and ``bank_arbiter``. No assumption.
     - undecided
   * - top 105, ``word_keep`` stuck at 1 for ``entry_mask``
     - The same as mutant 92, for the part's half mask.
     - The same as mutant 92.
     - undecided

The case folders are ``tests/cases/proofs/region-8``, ``region-11``,
``top-13``, ``top-29`` and ``top-103``. The result lines of
``make mutant-proofs`` at ``d868f40``, before ``top-13`` was added:

.. code-block:: text

   PASS region-11: mvi_region 11 (rtl/request_gen.sv:29) proof PASS in 16.3 s
   PASS region-8: mvi_region 8 (rtl/read_crossbar.sv:33) proof PASS in 114.4 s
   PASS top-103: mvi_top 103 (rtl/write_queue.sv:353) proof PASS in 198.1 s
   PASS top-29: mvi_top 29 (rtl/write_queue.sv:350) proof PASS in 241.3 s
   4 of 4 cases as expected in 570.2 s

The run of ``top-13`` alone at ``01e04ad``, with
``scripts/mutant_proofs.py --timeout 600 tests/cases/proofs/top-13``:

.. code-block:: text

   PASS top-13: mvi_top 13 (rtl/sram_512x64.sv:32) proof PASS in 303.1 s
   1 of 1 cases as expected in 303.1 s

All five together, ``make mutant-proofs`` at ``5cad6b1``, beside a
``make signoff`` run at 8 threads:

.. code-block:: text

   PASS region-11: mvi_region 11 (rtl/request_gen.sv:29) proof PASS in 16.4 s
   PASS region-8: mvi_region 8 (rtl/read_crossbar.sv:33) proof PASS in 94.4 s
   PASS top-103: mvi_top 103 (rtl/write_queue.sv:353) proof PASS in 137.7 s
   PASS top-13: mvi_top 13 (rtl/sram_512x64.sv:32) proof PASS in 254.4 s
   PASS top-29: mvi_top 29 (rtl/write_queue.sv:350) proof PASS in 141.0 s
   5 of 5 cases as expected in 643.9 s

In the release 1.1 run ``signoff-5`` (commit ``f698211``, a clean clone),
``make own-checks`` ran ``make mutant-proofs`` after the sign-off runs:

.. code-block:: text

   PASS region-11: mvi_region 11 (rtl/request_gen.sv:29) proof PASS in 13.9 s
   PASS region-8: mvi_region 8 (rtl/read_crossbar.sv:33) proof PASS in 78.0 s
   PASS top-103: mvi_top 103 (rtl/write_queue.sv:353) proof PASS in 117.6 s
   PASS top-13: mvi_top 13 (rtl/sram_512x64.sv:32) proof PASS in 232.9 s
   PASS top-29: mvi_top 29 (rtl/write_queue.sv:350) proof PASS in 125.5 s
   5 of 5 cases as expected in 567.9 s

With the case of mutant 4, ``make mutant-proofs`` in a clean clone of
commit ``b665e1d``, beside a ``make check`` run:

.. code-block:: text

   PASS region-11: mvi_region 11 (rtl/request_gen.sv:29) proof PASS in 17.6 s
   PASS region-8: mvi_region 8 (rtl/read_crossbar.sv:33) proof PASS in 96.1 s
   PASS top-103: mvi_top 103 (rtl/write_queue.sv:353) proof PASS in 164.5 s
   PASS top-13: mvi_top 13 (rtl/sram_512x64.sv:32) proof PASS in 285.8 s
   PASS top-29: mvi_top 29 (rtl/write_queue.sv:350) proof PASS in 195.6 s
   PASS top-4: mvi_top 4 (rtl/phase_unit.sv:92) proof PASS in 137.6 s
   6 of 6 cases as expected in 897.3 s

The miter of mutant 13 cannot compare the macro output, the read register
of bank 1 and the operands captured from it directly. The case marks the
macro output from a BIST write until the next read, the read register when
it loads a marked output and every operand that captures a component of a
marked word, and compares those registers only while they are unmarked.
The blend sums are compared while the pixel is not black. Assertions on the
controller state show that a marked operand always retires while
``bist_en_q`` is high. They follow the last march element, which only
reads, through the command registers and the collar, so that every mark is
cleared before the drain starts. These invariants hold over one clock
cycle, so the depth of 4 of the other cases is enough.

We saw the method fail once on an observable mutant. Mutant 15 of the
partition (``word_keep`` stuck at 0, caught by the sign-off) in
``tests/cases/proofs-bad/region-15`` uses the wrapper of ``top-29`` and ends
in a miter FAIL at step 15 of the base case. Without the ``pixel_valid``
assumption the miter of mutant 11 fails at step 2, where a pixel at the
first edge after reset carries the stale buffer bit. With the read register
of mutant 8 compared unmasked, a bounded run of that case fails at step 7,
just after reset, where the mutated register has taken the macro's output
and the RTL's still holds 0. For mutant 13 we gave the macro output the
same start value in both copies and compared it unmasked, and a bounded run
failed at step 17, just after the first BIST write. With the read register
of bank 1 compared unmasked instead, it failed at step 20, where a
functional read dropped at the start of the BIST has loaded the written
word. To shorten them, both bounded runs held the write queue and timing
inputs low and made the clock toggle at every step. They are not part of
the case.

The proof of mutant 13 does not cover scan shift. In shift the read
registers are clocked every cycle while the macros are disabled, so in the
RTL a shift during a BIST can load the written word into a read register
that the collar then compares. The RTL has no scan chains, so that case
says nothing about the netlist, and we did not run it.

Mutant 4 of the top
~~~~~~~~~~~~~~~~~~~

Mutant 4 clears bit 3 of ``word_acc`` in ``u_region3.u_phase`` in every
cycle with ``de`` low and no restart, where the RTL holds it. Both copies
clear ``word_acc`` at the restart, one cycle after the line pulse. When
``de`` then stays low until the line's first pixel, both hold 0 there and
step alike while the line is active. They differ only from the end of an
active line to the next restart, and the word registers behind the
accumulator load that value only into pipeline entries without a valid
pixel. Such an entry has no pending slot, so it makes no request, gets no
grant, captures nothing and retires with every operand at 0.

Case ``top-4`` takes ``phase_unit``, ``request_gen``, ``gather_window`` and
``bank_arbiter``, connected as in ``mvi_region`` by its wrapper. Both copies
load their read registers on the same accesses, so the four read register
words are a free input shared by both. Each copy picks its capture data
from them with the component select of ``read_crossbar``, by its own half
and bank, so an entry whose select differs also gets different data. The
wrapper assumes the line rule on the partition's ``de`` and ``line``:

- Every rising ``de`` but the first after reset follows a line pulse that
  came at least two cycles earlier, with ``de`` low in the cycles between.

The registers that take the differing word are compared through masked
outputs:

.. list-table::
   :header-rows: 1

   * - Register
     - Compared while
   * - ``u_phase.word_acc``
     - ``de`` is high, or a line pulse has passed since the last active
       cycle (so ``de`` may rise)
   * - ``u_phase.word_1``
     - ``valid_1``
   * - ``u_phase.word_base``
     - ``pixel_valid``
   * - ``u_request.req_word``
     - ``req_valid``
   * - ``u_window.slot_index``, ``operand_slot`` and ``operand_mapped`` of
       an age
     - ``entry_valid`` of that age
   * - ``u_window.operand_data`` of an age
     - ``entry_valid`` of that age

The first stage of ``operand_data`` loads the selected component in every
cycle, also for an entry without a pixel, whose bank select may differ.
Every other register of the scope is compared unmasked, the retire
registers, the arbiter's address registers and ``entry_valid`` among them.
The wrapper also asserts, in both copies, that an entry without a valid
pixel has no pending slot, no due bit and no captured operand, and that
``word_acc`` is 0 while a line pulse has passed with ``de`` low. With
these the proof closes at depth 4, as the other cases do.

``blend_unit`` and ``region_output`` are left out. They read only the
window's retire registers, ``bist_en_q`` and the syncs, which are equal in
both copies, so they stay equal. The window's ``capture_bank`` goes only to
the crossbar's select, which the wrapper models, and no other block reads
the outputs of the four modules in the scope.

The run of ``top-4`` alone at ``2d2b36e``, both tasks, with
``scripts/mutant_proofs.py --timeout 600 tests/cases/proofs/top-4``:

.. code-block:: text

   PASS top-4: mvi_top 4 (rtl/phase_unit.sv:92) proof PASS in 142.9 s
   1 of 1 cases as expected in 142.9 s

The line rule task takes under a second of this. The miter alone, at
``a0691db`` and beside two other solver runs, passed in 152.9 s. Two
bounded runs of 16 steps on copies of that miter, outside the case, show
that the rule and the masks are needed:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Line rule not assumed
     - FAIL at step 4. ``de`` falls with the line pulse, so bit 3 is lost
       in that cycle, and rises again in the next, the restart cycle, with
       ``word_acc`` at 121 in the RTL and 113 in the mutant
   * - ``word_1`` compared unmasked
     - FAIL at step 5, where ``word_1`` takes the differing word (13
       against 5) with ``valid_1`` low

Bounded runs of 20 steps on copies of the case at ``2d2b36e``, with the
masks of ``slot_index``, ``word_base`` and ``req_word`` removed, fail in the
same way at steps 8, 6 and 7. The masks
of ``operand_slot``, ``operand_mapped`` and ``operand_data`` are needed by
the induction only. The mutant clears bit 3 of the accumulator and never
adds to it with ``de`` low, so every operand of an entry without a pixel is
moved by the same offset with unchanged bank bits, and gets the same slot
and select in both copies. A bounded run with the mask of
``operand_slot`` removed passed steps 0 to 8, and one without that of
``operand_data`` steps 0 to 10, before their limit of 500 s. With all
three removed, the induction step fails at once (UNKNOWN in 7.4 s), because
the masked word registers before them are left free there. A trial copy
that also compared every bit but bit 3 of ``word_acc``, ``word_1`` and
``word_base`` unmasked passed without those three masks, but in 596.1 s
beside two other solver runs, too close to the limit of 600 s, so the case
keeps them.

The second task of the case, ``line_rule``, proves the rule on
``panel_timing`` and the partition's ``region_input``. The timing sends
``tim_line`` at ``h`` = 0 of every active line and ``tim_de`` from ``h`` =
``H_TOTAL - H_ACTIVE``, and the input register delays both by one cycle.
The task loads the shadows of ``H_TOTAL`` and ``H_ACTIVE`` as the register
file does, at a configuration load with ``COMMIT`` free and in every cycle
while stopped, and assumes the specification's ``H_TOTAL - H_ACTIVE >= 32``
for every value loaded. ``run`` and the vertical settings are free.
Assertions on the counters make the rule inductive at depth 4:

- In an active line the pulse of ``h`` = 0 reaches ``line_armed`` at ``h``
  = 4, and ``de`` stays low until ``h`` = ``h_start`` + 2.
- ``h_start`` is stable from ``h`` = 2 of an active line, because a
  configuration load falls in vertical blanking or at ``h`` = 0 of the
  next line.

A cover run of this task reaches a rising ``de`` at step 44. With the
assumption relaxed to one cycle of blanking and those assertions removed, a
bounded run of the task fails at step 9. The task resets the timing and the
partition together, and separate resets were not checked. In the miter,
reset can come at any step and the rule leaves the first rise after it
free, so a reset of the partition alone is covered there.

Undecided
---------

Mutants 92 and 105 were run with ``abc pdr`` on the miter of the write queue
and the bank arbiter that compares every register but the mutated one, with
reset in the first step. Both timed out at 300 s, in frame 7 for mutant 92
and frame 5 for mutant 105. The same engine did not finish the bank queue
proofs in 300 s either, even with the masked compare of the queued parts,
so those use k-induction.

We then tried k-induction with invariants. The cases are
``tests/cases/proofs-open/region-92`` and ``top-105``, outside the default
set of the runner while they are undecided, so ``make mutant-proofs`` does
not run them. Their wrapper ``tests/cases/proofs/common/queue_parts.v``
compares the entry's address and mask of every queued part and, in the RTL
copy only, asserts these invariants:

- Every part that has passed the queue head is in exactly one place (the
  pair stage, the product stage, one bank queue slot or the issued write),
  and is outstanding there. The second part of the head entry is
  outstanding and in none of them.
- Entries listed in the arrival order are distinct and never free, a free
  entry has no outstanding part, and only the head can have one.
- The counts of listed, free and busy entries add up to eight (nine while
  the head has passed its first part), and ``parts_placed`` equals the
  number of valid stages, issued writes and queued parts.
- A queued part still held in the product stage has the address and mask
  in its entry that the stage gives now.

With these, the rewrite is harmless: the stage is only written back to its
own part, which is either not queued or unchanged since it was pushed.
Both cases end in a time-out of the induction step after a passing base
case.

.. list-table::
   :header-rows: 1

   * - Run
     - Wrapper
     - Result
   * - ``region-92``, ``top-105``, depth 4
     - invariants as per-part place counts (not kept)
     - TIMEOUT, 600.1 s each
   * - ``region-92``, depth 4
     - pairwise invariants, commit ``54730a9``
     - TIMEOUT, 600.1 s
   * - ``top-105``, depth 4
     - pairwise invariants, commit ``54730a9``
     - TIMEOUT, 600.1 s

The invariants alone were also checked on the RTL copy without the miter,
with one clock and the entry clock gates replaced by an open gate, which
loads the entries every cycle but leaves the queue bookkeeping as it is.
1-induction of the pairwise set gave no result in 15 minutes, and the
count-based sets were stopped after 3 to 9 minutes without a result. A
bounded run of the pairwise set on this model passed its first 12 steps
(9 cycles after reset) in 9 minutes and was stopped in step 12. The entry
order invariant is not vacuous: with the distinct-entries assertion
removed, induction fails at once on the one that keeps listed entries from
being free. Nothing here shows the mutants observable, and they stay open.
The invariants alone are already too hard for a single induction step, so
a faster proof would likely need them proved in layers, each one assumed
by the next.

Longer runs
~~~~~~~~~~~

Beside the release run ``signoff-5``, each open case was given three hours
(10,800 s) on one core, with the scripts and cases of commit ``f698211``:

.. list-table::
   :header-rows: 1

   * - Case
     - Engine
     - Result
   * - ``region-92`` as committed
     - ``smtbmc yices``, depth 4, with the queue invariants
     - TIMEOUT in 10800.1 s; the base case passed in 2 s, the induction
       step gave no answer
   * - ``region-92`` and ``top-105``, trial copies
     - ``abc pdr``, with ``techmap``, ``opt -fast`` and ``setundef -zero``
       added after the miter (``abc pdr`` stops on undefined constants,
       such as an out-of-range index, which both copies then read as 0)
     - TIMEOUT in 10800.1 s each, in frames 40 and 39
   * - ``top-4`` as committed
     - ``abc pdr``
     - TIMEOUT in 10800.1 s, in frame 15

The trial copies with ``abc pdr`` were not kept as cases. None of these
runs decided its mutant. Mutant 4 was later proved with a masked miter of
every register (Mutant 4 of the top), and its old case was replaced, so
``make mutant-proofs-open OPEN_PROOF_TIMEOUT=10800`` now repeats only the
first run. Mutants 92 and 105 stay undecided.

The proofs take about 650 to 870 s together, and ``top-4`` adds about
150 s, too long for a step of ``make check``, so they run in ``make
own-checks``. The slow ones are ``top-13``
and the two bank queue proofs, at 303 s, 198 s and 241 s on a machine shared
with other runs, and ``PROOF_TIMEOUT`` is 600 s for each case so that a
loaded machine does not fail them. A trial of ``top-29`` with an induction
depth of 3 instead of 4 took 207 s, no faster. A trial of ``top-13`` with a
depth of 2 also passed, in 297 s beside two other solver runs, no faster
either.
