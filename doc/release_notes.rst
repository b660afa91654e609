Nyons-MVI release notes
=======================

Release 2.0, in progress
------------------------

Release 2.0 is the 141.85 MHz grade (core period 7.0496 ns) with the
function of 1.2, the same outlines, pins and macros.

Release 1.2 is folded into the sources. The RTL, model and bench patches of
its ECO are applied to ``rtl/``, ``model/`` and ``tb/``, and ``eco/``, the
ECO stage (``make eco-source``, ``eco-route``, ``eco-handoff``) and the
ECO'd top's configuration are gone. ``tb/`` equals the locked bench, and
every open item, the project's own checks included, stands in
``tb/pending``. ``make`` builds both levels once, at 7.0496 ns, in
``build/mvi_region_142`` and ``build/mvi_top_142``, and every SDC uses
7.0496 ns unless ``CORE_PERIOD_NS`` says otherwise. The sign-off runs
judge the same databases at 141.85 MHz (``mvi_region_142``,
``mvi_top_142``) and at 118.21 MHz (``mvi_region``, ``mvi_top``, whose
function mode sets ``CORE_PERIOD_NS`` to 8.4595 ns). The polarity sweep
(``make check`` step ``polarity``) builds the bench on ``rtl/``, and keeps
the sync logic of release 1.1 as one of its faults
(``tests/cases/polarity/faults/no_polarity.patch``).

Release 1.2 is built from its own commit: check out ``e08a558`` (tag
``v1.2``) in a clean clone and run ``make signoff``, which builds the
released top, applies the patches of ``eco/`` and makes the ECO'd top.

The grade's RTL changes are in (plan, *Decisions* and *As built*):

* ``write_queue``: registered swap bit and mask of each bank head (12
  registers), loaded when the head moves and bypassed by a push into the
  next head's slot, including a push behind a single part that is taken or
  dropped in the same cycle (review row G2).
* ``phase_unit``: the wrap of ``position_g`` and ``position_b`` by carry
  select from registered steps ``pitch - N`` and ``2 * pitch - N``.
* ``src_router``: the head and spare entries are the source port
  registers, loaded through one select driven by registers, and the row
  count takes the head's tag in the cycle after its load.
* ``reg_file``: ``DROP_COUNT`` and ``MISS_COUNT`` increment their upper 24
  bits by carry select on the low byte's carry.

At synthesis they add 2,078 um2 to the partition and 5,327 um2 to the top.
``make equivalence`` (a step of ``make check``) compares each changed unit
with its release 1.2 copy in ``tests/cases/equivalence`` cycle by cycle from
reset, for 6 to 70 cycles, and sees seven faulty copies fail, the write
queue without the G2 bypass among them. These changes leave the units'
ports and outputs as in 1.2 in every cycle in which the configuration is
steady.

The flow at 7.0496 ns adds a setup repair at detailed placement, the
multicycle of the test controls in the flow SDCs (setup 4, hold 3, checked
by ``flow/test_controls.tcl``), the macro clock lead (macro clock pins hung
ahead of their read registers after the tree), the removal of rebuffer
chains after setup repair, downsizing after the repair at global route,
the top tree balanced to the partitions' arrival with the ``shadow_clk``
gate split per register group, and the partition outline of release 1.2 in
place of one sized from the synthesized area.

RTL freeze
~~~~~~~~~~

The grade's RTL is frozen at ``9cceeab``. A later RTL change needs a
reason from a report, a review row or a failing test, named in its
commit.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Four faults of the top are mended, each after a directed case of
``make rtl-cases`` (a step of ``make check``) that fails on the frozen RTL:

* ``core_reset_read``, ``core_reset_write``: a core reset during a
  register access let a stale acknowledge through, with cleared read data,
  and lost the write. The register port's acknowledge synchronizer is now
  also cleared by the core reset (``u_core_reg_reset_sync`` on ``reg_clk``),
  and the core's read data has no reset (``3c94245``). That clear comes at
  any time, so ``reg_rdata`` loads in every ``clk_reg`` cycle of an access
  until ``reg_ack`` rises, and only ``reg_ack`` decides on the synchronized
  acknowledge (``10a815a``; the same cases watch the enable of
  ``reg_rdata``, which must change only at a ``clk_reg`` edge).
* ``reg_reset_write``: a register port reset during an access cleared the
  held address, data and write bit while the core could still capture
  them. They now have no reset, so the write lands whole or not at all
  (``277b5b2``).
* ``swap_stream_late``, ``swap_stream_no_region``: the router stopped the
  source port for one cycle at a swap that made its head late. It now
  judges its head by the lead after the swap in the swap cycle
  (``6bb1fed``).
* ``one_row_frames``: in frames of one source row, pairs of the row after
  next, forwarded in vertical blanking, were dropped in the partitions at
  the next frame's only swap. The router now keeps that row waiting until
  its frame's load (``src_hold`` of ``panel_timing``), and the partitions'
  holds are unchanged (``67ae81b``).

The specification and interface say the same (*Buffer swap and write
holds*, *Resets*, *Resets at the ports*). The equivalence references of
``src_router`` and ``reg_file`` take the same router decision and read data
register, so ``make equivalence`` still compares the rest with release 1.2.

The flow gained, in the same period (run records ``grade-pass-3`` and
``grade-pass-4``):

* Partition tree stage: a register left on a net between tree levels moves
  to a near leaf or gets a clock buffer of its own; clock wires over 600 um
  are buffered; the lockup latches at ``scan_out`` take their own buffer
  from a tree net that leaves them at most 0.3 ns ahead of the registers'
  mean arrival, which gives the scan links between partitions the setup
  that they missed in ``grade-pass-2``; the reset tree's cells on nets over
  200 um are sized up.
* Partition flow SDC: ``scan_en`` bounded at 8.5 ns, which sizes the scan
  enable tree for the own scan enable check.
* Global route stage: the delay cells and the reset tree are kept out of
  the area recovery.
* ECO rounds: a repair that stops on RSZ-0074 is caught and written to the
  round's summary.
* Top tree stage: the partitions are padded up to the top's own registers
  when those are the later.
* Finish stages: a net named like an instance is renamed, since the SPEF
  name map could not tell them apart.
* Top ECO rounds (run records ``grade-pass-5`` to ``grade-pass-9``): the
  buffers below ``sg13g2_buf_8`` and the delay cells are barred from the
  limit and setup repairs, whose new cells are sized without wires; a setup
  repair that stops on RSZ-0074 goes on by sizing alone, and then sizes the
  ``sg13g2_buf_1`` and ``buf_2`` cells on the paths within 0.1 ns to
  ``sg13g2_buf_4``.

After release 1.2
-----------------

The SDCs take the core period from ``CORE_PERIOD_NS`` and use 8.4595 ns
where it is empty, and ``make GRADE=142`` builds the 141.85 MHz grade in
folders of its own. A clean clone of ``ef22c85`` without the setting gave
the synthesized netlists of the partition, the released top and the ECO'd
top, and the placed DEF and netlist of both levels, byte for byte as in
``signoff-6`` (*Released RTL placed at 7.0496 ns*).

The polarity segment of the top bench failed at the 141.85 MHz grade's core
period of 7.0496 ns. Its monitor announced a load when the ``reg_ack`` of the
commit returned, which at that period came after the ports had shown the
load, and its search of the load boundary could not converge at core
periods such as 7.5, 8.0 and 10.0 ns. The RTL of 1.2 was not at fault
(*Sync polarity bench segment at other clock ratios*). The segment now
raises a commit only with room for a whole register access before the load
at the ports, sizes its short frame from the measured access, and places
each swept write by stretching one ``clk_reg`` low phase, counting core
edges to the load. ``+reg_phase_ns`` sets the phase of ``clk_reg``.

``make check`` has a new step, ``eco_polarity``, which builds the bench on
the patched RTL, on the released RTL and on the four faults of
``tests/cases/polarity/faults``. The segment must pass at core periods of
6.5 to 10.0 ns and three ``clk_reg`` phases with one load boundary (21 core
cycles in run ``polarity-sweep-1``), and must fail on the released RTL and
on every fault. The same step runs all twelve top runs at core periods of
6.5, 7.0496, 8.4595 and 10.0 ns and three ``clk_reg`` phases, each of which
must pass (run ``polarity-sweep-2``). The bench runs of ``signoff/mvi_top_eco.toml`` and
``signoff/mvi_top_142.toml`` passed with the new segment.

The testbench of 1.2 is locked for the 141.85 MHz grade. ``tests/bench.lock``
holds the digest of every bench file (benches, vectors, model, the model
and bench patches of 1.2, the polarity faults and the simulation drivers),
and the ``bench_lock`` step of ``make check`` fails on any change. The
grade's RTL changes are judged by this bench. Its known gaps stay listed
and may be added to, but the bench does not change:

* The polarity segment sweeps only ``HSYNC_START`` writes across a load. It
  places no polarity write in flight at a register reset, and no
  ``out_hsync`` pulse spans the load point.
* Every top run is run at core periods of 6.5, 7.0496, 8.4595 and 10.0 ns
  and three ``clk_reg`` phases (``eco_polarity`` step, run
  ``polarity-sweep-2``), but only at the ``clk_reg`` period of 50 ns
  (50.3 ns in ``test=registers``).
* The load boundary of 21 core cycles is compared across the sweep's runs,
  not derived from the RTL, so a change that moved it in every run alike
  would pass.
* ``signoff --only bench`` does not run the partition's extra shift run,
  which was run from the bench binary at 8.4595 and 7.0496 ns.
* BIST and the unknown-value check run on netlists only, since Icarus can't
  elaborate the top's RTL.
* The partition's mutant survivor 92 and the top's 105 are undecided, and
  the top's 27 is open, as in 1.2.

Release 1.2
-----------

Release 1.2 is commit ``e08a558``, tagged ``v1.2``. It gives each sync a
programmable polarity, because panel-link transmitters differ in the sync
polarity they expect and the common display timings use both.
``HSYNC_POL`` and ``VSYNC_POL`` are bit 15 of ``HSYNC_START`` and
``VSYNC_START``, reset to 0 (active-high, as in 1.1), shadowed like the rest
of the panel timing and applied in the panel timing ahead of the
partitions (*Sync polarity* in the specification). Software written for 1.1
sees no change if it writes bit 15 of those registers as 0.

The block was changed the way a frozen block is changed. ``rtl/``,
``constraints/``, ``flow/`` and the sign-off configurations of 1.1 are
unchanged, and ``make`` still builds the released routed top, which is the
ECO's start. The RTL, model and bench changes are patches in ``eco/``. The
ECO stage copies the patched netlist's cones of the three changed and four
new registers into the routed top, with no released cell moved
(*Sync polarity ECO on the routed top*). The partition did not change, and
the ECO'd top uses its views, GDS and sign-off reports.

What changed since 1.1:

- The top's configuration ``signoff/mvi_top_eco.toml``, which includes the
  top's locked limits unchanged, with a frozen table (pins, pin order,
  outline and placement kept; the 69 gates of the replaced cones listed) and
  goals on ``cells_moved``, ``cells_added``, ``cells_removed`` and
  ``nets_rerouted``.
- ``make signoff`` signs off and hands off the partition and the ECO'd top
  (runs ``mvi_top-eco`` and ``mvi_top-eco-shift``). ``make check`` runs the ECO
  configuration's function checks beside those of the released ones.
- The bench segment ``test=polarity``, run after ``test=seams`` in the same run
  because sign-off takes at most twelve runs, and the patched bench's
  register and idle checks (*Design review*, release 1.2 section, E1 to E7).
- The README is short, and the notes of earlier releases moved here.

From a clean clone of that commit, ``make check`` with an empty home folder
passed (10 passed, 0 failed, in 24 minutes), and run ``signoff-6`` made
``make signoff``, which ends with ``make handoff``, in 184.7 minutes.
``signoff run --release`` was then run on the partition and on the ECO'd top
against the same databases:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run --release signoff/mvi_region.toml``
     - SIGNOFF PASS (30 passed)
   * - ``signoff run --release signoff/mvi_top_eco.toml``
     - SIGNOFF PASS (32 passed)
   * - ``make signoff``, the four sign-off runs
     - SIGNOFF PASS at ``mvi_region`` and ``mvi_top-eco``, gather and shift
       workloads, every step passed

``.ci/run`` passed on a clean clone of ``afc971b``, the commit that records
the release (10 passed, 0 failed, in 11.4 minutes).

Signed off: the partition and the ECO'd top, in every mode and corner, for
both workloads, with the frozen check and the ECO's goals met (no released
cell moved, 112 cells added, 69 removed, 429 nets rerouted). Compared with
``signoff-5``, the partition's figures are unchanged. The top's setup slack
is +0.073 ns (+0.074 ns), its hold slack, power, IR drop, coverage and
mutant figures are those of 1.1, it has 7,213 cells after synthesis (7,149)
and its chains are 2,044 to 2,049 flops long (2,044). The own checks, the
simulations on the final netlists and the hand-off passed on the ECO'd top
(*Runs of make signoff*, ``signoff-6``). The whole run took 198 minutes (from
06:26 to 09:44 UTC), the release runs included. No pending row stands.

What release 1.2 leaves open, besides the mutant survivors below: the
polarity segment sweeps only ``HSYNC_START`` writes across a load and places
no polarity write in flight at a register reset, and the mutant check drew
no mutant in the polarity logic at its seed. ``v1.1`` and ``v1.0`` stay as
tagged. At ``e08a558``, ``rtl/``, ``tb/``, ``model/``, ``constraints/``, the
released configurations and design files are those of ``v1.1``, and ``flow/``
differs only by two added files, and the released top that ``signoff-6``
rebuilt as the ECO's start has the netlist and DEF of ``signoff-5``, byte for
byte. The tags themselves were not
rebuilt for this release.

Release 1.1
-----------

Release 1.1 is commit ``f698211``, tagged ``v1.1``. It has the design of
release 1.0 and better verification: the bench segments and proofs that
answer the mutant survivors (*Mutant survivors* below), the worst paths in
the sign-off excerpts, run records that name no folder of the build machine,
and the picture at the top of the README. ``rtl/``, ``constraints/``,
``flow/``, ``designs/`` and the sign-off configurations are those of
``v1.0``, which stays as tagged (``make signoff`` at that tag made
``signoff-4``). These changes answer what release 1.0 left open in its
verification and records. The layout did not change.

From a clean clone of that commit, ``.ci/run``, which runs ``make check``
with an empty home folder, passed (8 passed, 0 failed, in 544 s), and run
``signoff-5`` made ``make signoff``, which ends with ``make handoff``.
``signoff run --release`` was then run on each level against the same
databases:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run --release signoff/mvi_region.toml``
     - SIGNOFF PASS (30 passed)
   * - ``signoff run --release signoff/mvi_top.toml``
     - SIGNOFF PASS (31 passed)
   * - ``make signoff``, the four sign-off runs
     - SIGNOFF PASS at ``mvi_region`` and ``mvi_top``, gather and shift
       workloads, every step passed

Signed off: both levels, in every mode and corner, for both workloads. The
figures compared with ``signoff-4``: ``runs/signoff.csv`` came out unchanged,
the sign-off excerpts differ only in the seconds each check took, and the
own checks that ``signoff-4`` ran gave the same figures (*Runs of make signoff*,
``signoff-5``). The scan enable timing, which ``signoff-4`` did not run, gave
the ``scan_en`` port hold of the hand run on the netlists of ``signoff-4``,
+0.004 ns fast (+0.078 ns slow against +0.077 ns). The mutant and top
coverage figures changed as given in the README's targets and in *Mutant
survivors* below. The whole run took 191 minutes (from 23:20 to 02:31 UTC),
the release runs included. No pending row stands.

Release 1.0
-----------

Release 1.0 is commit ``dfa5123``, tagged ``v1.0``. From a clean clone of
that commit, run ``signoff-4`` made ``make signoff``, which ends with ``make
handoff`` (the views of both levels and their manifest under
``build/handoff/``), and ``signoff run --release`` was then run on each level
against the same databases:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run --release signoff/mvi_region.toml``
     - SIGNOFF PASS (30 passed)
   * - ``signoff run --release signoff/mvi_top.toml``
     - SIGNOFF PASS (31 passed)
   * - ``make signoff``, the four sign-off runs
     - SIGNOFF PASS at ``mvi_region`` and ``mvi_top``, gather and shift
       workloads

Signed off: both levels, in every mode and corner, for both workloads. No
pending row stands. The commits after ``v1.0`` change documents, records and
the scan enable timing session only.

Verification additions
----------------------

These runs close three of the verification gaps of release 1.0. They were
made at commit ``553536c``, the function runs included, with sign-off at 4
threads.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Run
     - Command
     - Result
   * - Writes queued at a swap
     - ``signoff run signoff/mvi_region.toml --only
       lock,design,bench,coverage,mutants -j 4 --out build/so_region``, run
       ``test=edges``
     - 16 writes taken 1 to 3 cycles before their buffer's hold, after
       blanking, within the frame and at the last swap, from even and odd
       first columns. All were dropped, with 16 ``sts_drop`` pulses and 32
       late drops in all. The bank-queue drops and the second-part drop at
       the queue head are now covered.
   * - Partition function
     - same run
     - SIGNOFF PARTIAL, 5 passed. Coverage 100.0% of lines and branches
       (98.5% and 97.8% before). Mutants 86.7% of all and 95.0% of control
       (90.0% before, survivor 98, a drop pulse for every part, is now
       caught).
   * - Top function
     - ``signoff run signoff/mvi_top.toml --only
       lock,design,bench,coverage,mutants -j 4 --out build/so_top``
     - SIGNOFF PARTIAL, 5 passed. Mutants 26 of 30, and 16 of 20 in control
       logic, caught as before.
   * - Shortest ``scan_en`` high period
     - ``python3 scripts/clocking_sim.py --work build/check/clocking``
     - 32 low periods, one aligned capture edge each at all five clocks. 16
       of them last 8 to 11 cycles between high periods of exactly 16, with
       two or three whole steps each.
   * - Scan enable timing
     - ``make sta-scan-enable`` after ``dfa5123``, on the final netlists and
       parasitics of ``signoff-4``
     - Setup +4.380 ns from the port and +6.815 ns from the alignment
       register. Hold +0.077 ns (slow) and +0.004 ns (fast) from the port,
       +7.161 ns to the phase clocks and +0.206 ns to ``test_clk``. 16,360
       scan flops reached.

The scan enable session is not in ``make check``, because CI builds no top
netlist. It judges hold from the alignment register to the phase clocks a
test clock cycle before the launch, which the capture bench asserts, and
takes that as the single-cycle slack plus the period, because OpenSTA did
not finish the same relation as a multicycle exception in 15 minutes.

Mutant survivors
----------------

Release 1.1 answers the 13 survivors that ``signoff-4`` left at the default
seed with bench segments that catch four of them, five equivalence proofs
and no design change (*Mutant survivors after release 1.0*). A sixth proof, of top 4, came
after the release run, at ``b665e1d``. Three stand: two undecided and one
open.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Survivors
     - Answer
     - Run
   * - partition 16 and 19 (window grant and request of the oldest entry)
     - caught by ``test=limits``, whose last frame is checked against the
       model's cycle-by-cycle window schedule, misses included
     - ``signoff-5``, mutants
   * - top 107 (the register port's held write data)
     - caught by ``test=registers``, 22 ``SLANT`` writes each followed by a
       core reset
     - ``signoff-5``, mutants
   * - top 101 (phase 3 enable of the test clocking)
     - caught by ``test=capture``, a ``CTRL.RUN`` write while shifting and no
       output change after the capture edge
     - ``signoff-5``, mutants
   * - partition 8 and 11, top 29 and 103
     - proved equivalent by k-induction
     - ``make mutant-proofs`` in ``signoff-5``
   * - top 13 (the SRAM's BIST read enable held high)
     - proved equivalent in function mode by k-induction
     - ``make mutant-proofs`` in ``signoff-5``
   * - partition 92 and top 105 (``word_keep`` held high)
     - undecided. k-induction with queue invariants timed out at 600 s and
       in three hours, as did ``abc pdr``.
     - ``tests/cases/proofs-open``, at ``54730a9``. The three-hour runs at
       ``f698211`` (*Equivalence proofs of surviving mutants*).
   * - top 4 (a held word offset bit in the phase unit)
     - proved equivalent by k-induction under the line rule (a rising ``de``
       comes at least two cycles after a line pulse), which a second task
       proves on the panel timing under the specification's horizontal
       blanking of at least 32 cycles
     - ``make mutant-proofs`` at ``b665e1d``, 6 of 6 in 897.3 s
   * - top 27 (urgent write arbitration of bank 2)
     - open. It adds misses only above the supported pitch, where the
       specification gives no expected count.
     - none

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants in ``signoff-4``, all and control
     - Mutants in ``signoff-5``, all and control
   * - ``mvi_region``
     - 86.7% and 95.0%
     - 93.3% and 95.0%
   * - ``mvi_top``
     - 86.7% and 80.0%
     - 86.7% and 90.0%

Both columns count the design's own bench alone, at the default seed. The
sign-off still counts proved mutants as survivors, because its own proof
did not decide them.
