Partition flow at 7.0496 ns (runs region-grade-1 to region-grade-6)
===================================================================

The released partition RTL was taken through the grade's flow changes at
7.0496 ns, with ``make GRADE=142 THREADS=4``, to the clock tree stage and
global route. The RTL changes of the write queue and the phase unit are
not in, so ``u_write_queue`` still fails. Every figure is at the slow
corner with placement parasitics unless it says global route or fast.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Stages
   * - ``region-grade-1``
     - ``293d337`` (the released flow)
     - placed, clock tree; the same figures as ``grade-place-1``
   * - ``region-grade-2``
     - working tree before ``d4bf289``, without the rebuffer chain removal
     - placed, clock tree
   * - ``region-grade-3``
     - as ``region-grade-2``, with chains removed and port register leaves
       moved one level up (dropped)
     - clock tree
   * - ``region-grade-4``
     - ``d4bf289``
     - placed, clock tree, global route with the test-mode hold repair,
       detailed route (no ECO, no finish)
   * - ``region-grade-5``
     - ``d4bf289`` without the macro clock lead, on the placement of
       ``region-grade-4``
     - clock tree
   * - ``region-grade-6``
     - ``d4bf289`` with the flow SDC of ``293d337`` (no test control
       multicycle), on the placement of ``region-grade-4``
     - clock tree

Changes
-------

Test controls. The flow SDC gives ``test_mode`` and ``scan_en`` a setup
multicycle of as many core periods as fit in the 29.75 ns that a 40 ns
test phase leaves after the 10 ns input budget and the uncertainty (4 at
7.0496 ns, 3 at 8.4595 ns) and a hold multicycle of one less. The reason
is written above it. ``flow/test_controls.tcl`` checks the exception
against the mode SDCs: both controls held by case analysis in ``func.sdc``,
the multiplier times the core period within each test mode's room, and
hold at N - 1. ``make check-layout`` runs it on ``flow.sdc``. It fails on
``tests/cases/checks/test_controls_five.sdc`` (35.25 ns against 29.75 ns)
and on ``tests/cases/checks/test_controls_no_hold.sdc`` (no hold
multiplier).

Macro clock lead. Before the tree is built, the clock pins ``A_CLK`` and
``A_BIST_CLK`` of the four macros come off the clock net. After it, each
macro is hung on the clock input of its own bank's read register gate
(``u_crossbar.g_bank[b].u_gate``), so the branch leaves the register tree
at the last point that the read registers share with it. The lead is then
the gate and the gated subtree, about 0.83 ns. ``flow/unit_gap.tcl`` writes
it to ``reports/8_cts_clock.txt``, with the ``A_DOUT`` loads and the port
registers' offsets, taken midway between early and late arrival.

Read registers. ``flow/global_place.tcl`` puts the read registers in the
two rows nearest the pin edge in turn, each with its D pin under its
``A_DOUT`` pin. Filling the nearest row first had moved registers up to
27 um from their pins and their nets to 10.7 fF.

Rebuffer chains. In ``region-grade-2`` the setup repair at the tree stage
put 26 ``sg13g2_buf_1`` rebuffers in series (2.5 ns) on the arbiter path
into ``issue_addr[6]``, which then failed by 0.328 ns. The tree stage now
removes every rebuffer that drives another one alone and repairs again by
sizing only. 29 were removed in ``region-grade-4``.

Downsizing. ``repair_timing -recover_power 100`` runs after the repair at
global route, with incremental routing around it.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``region-grade-1``
     - ``region-grade-4``
     - ``region-grade-5`` (no lead)
     - ``region-grade-6`` (no multicycle)
   * - WNS, TNS, failing endpoints
     - -0.724, -132.6, 295
     - -0.340, -1.4, 7
     - -0.520, -120.5, 289
     - -0.958, -18.5, 74
   * - ``u_crossbar``
     - 256, -0.724
     - met, +0.465
     - 256, -0.520
     - met
   * - ``u_write_queue``
     - 29, -0.584
     - 7, -0.340
     - 3, -0.393
     - 38, -0.958
   * - ``u_phase``
     - 9, -0.321
     - met
     - met
     - 16, -0.383
   * - ``u_arbiter``
     - 1, -0.009
     - met, +0.035
     - met
     - 18, -0.229
   * - other units
     - met
     - met
     - ``u_input`` 30, -0.066
     - ``u_window`` 2, -0.205
   * - cell area after repair (um2)
     - 503,690
     - 492,069
     - 492,971
     - 499,330
   * - setup repair, hold repair (um2)
     - 3,206, 5,862
     - 746, 4,719
     - 1,185, 4,131
     - 8,007, 4,719
   * - lead of every macro over every read register
     - -0.296
     - +0.752 (0.823 to 0.850 by bank)
     - -0.132
     - +0.752
   * - ``A_DOUT`` load, most
     - 10.7 fF
     - 6.7 fF
     - 6.7 fF
     - 6.7 fF
   * - ``u_input``, ``u_output`` from the mean
     - -0.101 to +0.089, -0.022 to +0.232
     - -0.003 to +0.108, -0.026 to +0.232
     - -0.021 to +0.091, -0.043 to +0.215
     - as ``region-grade-4``

With the flow SDC of each run, ``region-grade-1`` failed ``RESET_B`` by
0.80 ns (``test_mode`` through the reset bypass) and the read register
gates' ``SCE`` by 0.84 ns. In ``region-grade-4`` the worst of them are
+18.81 ns (``test_mode``) and +14.07 ns (``scan_en``) for setup and
+0.175 ns and +0.243 ns for hold. The lead moves the fast-corner hold at
``A_DIN`` from +0.086 to +0.547 ns and takes the setup into the macros from
+1.492 to +0.299 ns (``u_bank0.u_macro/A_DIN[61]``), both read in a session
of their own on the tree databases. From ``reports/8_cts_clock.txt`` of
``region-grade-4``::

   bank 2: macro clock 1.103 ns, read registers 1.926 to 1.940 ns, lead 0.823 ns, A_DOUT at most 6.4 fF
   lead of every macro clock pin over every read register 0.752 ns
   u_output: 73 registers from -0.026 to +0.232 ns of the mean arrival 2.072 ns

Measured by difference at the tree stage, the test control multicycle
returns 7,261 um2 (all of it setup repair, which without it also ends 0.6 ns
worse), and the lead 902 um2, although it adds 588 um2 of hold cells.

Global route
------------

``region-grade-4`` routed globally without overflow (Metal2 at 39.3%, the
highest). The worst slack read -2.07 ns before repair, -0.394 ns after the
setup repair and -0.503 ns after the hold repair, all at
``u_write_queue.write_mask``. Downsizing resized 725 cells and returned
700 um2 without changing the worst slack.

.. list-table::
   :header-rows: 1

   * - Step
     - Cell area (um2)
     - Hold cells (um2)
   * - tree stage
     - 492,069
     - 4,719 (0.96%)
   * - after the repair at global route
     - 507,981
     -
   * - after downsizing
     - 507,281
     -
   * - function-mode stage end
     - 508,347
     - 10,620 (2.09%)
   * - after the shift and capture hold repair
     - 515,500 (53.33%)
     - 16,602 (3.22%, 1,005 cells)

The test modes' hold repair added 355 cells in shift and 227 in capture.
Of the 1,005 hold cells at the end, 197 drive an input port's buffer, where
both test modes give a minimum budget of 0 ns, 250 drive another hold cell,
37 an output port's buffer and 92 a placement buffer.

Results against the goals
-------------------------

* Tree stage: ``u_crossbar`` at +0.465 ns and a lead of 0.752 ns meet the
  read path goals. No ``RESET_B`` or ``SCE`` path fails. ``u_write_queue``
  (7 endpoints, -0.340 ns) waits for the RTL change.
* Placed: -1.175 ns in ``u_write_queue`` (``late_drop``, a ``sg13g2_nor4_1``
  driving 40 fF), against -0.530 ns in ``region-grade-1``. Placement
  repairs only slew and capacitance, so the goal of -0.35 ns is not met on
  this RTL. The tree stage's repair closes the path to -0.340 ns.
* ``u_input`` is within 0.15 ns of the mean. ``u_output`` is not: the
  registers in the south-east corner sit 0.232 ns after it, on leaves that
  the tree reaches late. Moving their leaf buffers one level up
  (``region-grade-3``) gave +0.239 ns and moved the port budgets' reference
  register, so it was dropped.
* G1 is not fixed by the repair. The arbiter path into ``issue_addr`` meets
  timing at the tree stage (+0.035 ns) and its buf_1 chain is gone, but a
  ``sg13g2_nand3_1`` still drives 76 fF at 0.92 ns there, at the tree
  stage and after the repair at global route.
* Area: the global route stage ends at 515,500 um2, above the 506,000 um2
  limit, before any routing repair. The hold cells grow from 0.96% at the
  tree to 3.22%, and the test-mode hold repair is the larger part of it.
  Downsizing returns 700 um2. The fallback of the plan (reset taken off
  the data path registers) was not counted.

Not run
-------

Detailed routing of ``region-grade-4`` (``make GRADE=142 THREADS=4
detail_route``, 18:56 to 19:51 UTC) ended with no router violation and no
net with an antenna violation after two antenna rounds. The router's
violations fell from 15,120 in iteration 0 through 10,380, 9,715, 472, 97,
80, 80, 6 and 6 to none. The ECO rounds, the finish stage and the views
were not run, so there is no extracted slack and no routed lead. No extraction, sign-off
timing or bench ran: no RTL changed. The flow changes other than the lead
also reach the released configuration ``mvi_region`` (a multicycle of 3
periods there), which was not built again. After these runs only a comment
of ``flow/global_route.tcl`` changed (``64b4169``). ``sta-scan-enable`` was not run, since
it reads the final databases. The port budgets' reference register picked
by the mean arrival moved between sessions on one database: a fresh session
reading the flow SDC on the tree database of ``region-grade-4`` saw -0.096
ns of hold at ``u_input.skid_col[6]_reg``, where the tree stage's own
session had +0.05 ns. The repair at global route fixed it.
