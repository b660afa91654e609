ECO on the routed databases
===========================

The ECO stage (``make eco`` for the partition, ``make top_eco`` for the top)
repairs slew, capacitance, setup and hold, removal included, on the routed
database with extracted parasitics, in every sign-off mode at the slow and
fast corners. It routes the nets that it changed to zero router markers,
repairs antennas, fills and writes ``10_eco.odb``, which the finish stage of
each level now reads. We developed it on two routed databases:

- the partition of ``region-route-10``, a placement experiment whose misses
  are close to those of ``signoff-2``,
- the top of ``top-route-7``, with the partition views that it was built on.

Runs ``region-eco-1`` to ``region-eco-3`` and ``top-eco-1`` and
``top-eco-2`` were made at 4 threads on copies of those databases and judged with
``signoff run --only slack,electrical,clocks``.

Cause of DRT-1010
-----------------

The ECO's detailed route stopped in its first iteration, as in
``region-route-5``. On ``region-route-10``:

.. code-block:: text

   eco: 378 cells new, moved or resized, 719 nets to route again
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(114.72, 588.11) end=(115.68, 625.8), layer Metal2 on net net9052
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(101.28, 1783.74) end=(101.76, 1763.58), layer Metal2 on net bist_fail[2]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(816.48, 0.42) end=(816.96, 0.84), layer Metal2 on net out_vsync

The run named six nets, three of them above. None was among the 719 nets that the repair had
changed. Their pins, cells and places were those of the detailed route, and
every one runs to a bank pin or a port. The wire of ``bist_fail[2]`` in the
detailed route is three paths: a Metal2 stub from (101.28, 1763.58) up to
the port at y = 1783.74, a Metal2 jog to x = 101.76 and the Via1 down to the
cell pin. After ``extract_parasitics`` in the same session it is one ordered
path from the cell pin through the via and the jog to the port, with the
pins written into it, and the router reads a segment from the port end back
to the cell pin, which is the pair of points in the error. Extraction orders
the wires of every net in the database it runs on (the finish stage already
writes its database ahead of extraction for that reason, since the ordering
drops the router's patches). Incremental global routing and the wires of the
changed nets played no part, since the stage already had both. With the
extraction in a session of its own, the detailed routes of ``region-eco-1``
read no such wire and ended with zero markers.

Fix
---

- Extraction runs in a session of its own (``flow/extract.tcl``), which
  writes the parasitics and not the database. The repair session reads the
  SPEF and the untouched database.
- Each corner reads its own copy of the extraction, with the wire
  capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as
  sign-off's max and min RC. On the nominal file the ECO read the worst
  path of ``region-eco-2`` (``u_arbiter.issue_addr[3]_reg`` to
  ``u_write_queue.write_mask[0]_reg``) at +0.146 ns, where sign-off found
  -0.116 ns. With the scaled copy it reads -0.116 ns.
- The nets to route again are found by their pins: a net is stale when a
  pin was added or removed, or an instance on it changed master, place or
  orientation. This also catches pin swaps and removed buffers, which the
  old comparison of cells missed.
- Cells that the repair neither added nor resized are locked while
  ``detailed_placement`` legalizes, so only new and resized cells move (198
  in the first round of ``region-eco-3``).
- ``repair_design`` counts routed nets over their limits but buffers none
  whose load is mostly routed wire, since the pieces it would split have no
  wire in its view (23 capacitance violations found and none mended in the
  last round of ``top-eco-1``). A driver still over its limit then gets a
  ``sg13g2_buf_8`` beside it, and an input over its slew limit a
  ``sg13g2_buf_4`` beside it.
- Each round repairs one mode, in a session of its own, and routes what it
  changed. The rounds are ``func``, ``shift``, ``capture`` and ``func``
  again at the partition, and ``func`` (slow and fast), ``shift`` and
  ``capture`` at each corner alone, and ``func`` again at the top, whose
  test modes' generated clocks need one corner to a session.

A new net has no wire in the round that makes it (EST-0027), so the round
sees it lighter than it will be. In ``region-eco-1`` a ``sg13g2_buf_1`` that
the functional round put in at ``u_bank1.u_macro/A_DOUT[34]`` drove 90 fF
once routed, and that path fell to -0.370 ns at sign-off. The functional
mode therefore runs again last. In ``region-eco-2`` the test modes came
first, and the capture round's hold repair, which does not see the
functional setup, put a ``sg13g2_dlygate4sd3_1`` of 0.8 ns on the path to
``u_write_queue.write_mask[0]_reg``. The functional mode therefore also
runs first, so that most hold buffers go in where the functional setup is
seen.

``repair_timing -hold`` repairs removal too. In a scratch session in
``shift`` at the fast corner with a 0.3 ns margin it took
``u_reset.second_stage_reg/RESET_B`` from +0.07 to +0.31 ns. The
databases used here had no removal miss, so the rounds did not exercise it.

Results
-------

Sign-off figures of the partition (``--only slack,electrical,clocks``). The
first column is the sign-off run of ``region-route-10`` itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``region-route-10``
     - ``region-eco-1``
     - ``region-eco-2``
     - ``region-eco-3``
   * - Commit
     - working tree after ``3fd5211``
     - working tree before ``d035aca`` (rounds func, shift, capture)
     - ``d035aca`` (shift, capture, func, func)
     - ``0b35cb2`` (func, shift, capture, func)
   * - Setup, func/slow
     - -0.291 ns, 19 endpoints, TNS -2.24 ns
     - -0.370 ns, 19 endpoints, TNS -2.93 ns
     - -0.116 ns, 3 endpoints, TNS -0.27 ns
     - +0.049 ns
   * - Hold, worst mode and corner
     - -0.116 ns (func and capture, fast, 34 endpoints), -0.005 ns (shift)
     - +0.048 ns
     - +0.047 ns
     - +0.057 ns
   * - Pins over the slew limit, slow
     - 16 (``A_DIN[62]`` 0.915 ns against 0.595 ns)
     - 5 (``A_DIN[41]`` 0.671 ns)
     - 5 (``A_DIN[41]`` 0.674 ns)
     - 0
   * - Pins over the capacitance limit, slow
     - 15 (``bank_word[175]_reg/Q`` 383 fF, ``A_DOUT[42]`` 111 fF)
     - 3 (``A_DOUT[14]`` 83.6 fF against 64 fF)
     - 3 (``A_DOUT[14]`` 83.6 fF)
     - 0
   * - Clock slew, typ
     - 310.0 ps, 22 pins
     - 311.3 ps
     - 314.8 ps
     - 324.9 ps, 18 pins
   * - Cell area, hold buffers
     - 507,018 um2, 2.46%
     - not read
     - not read
     - 510,511 um2, 2.66%

The rounds of ``region-eco-3`` (``reports/eco_summary.txt``) took 32
minutes, most of it in the four detailed routes and their antenna rounds:

.. code-block:: text

   round 1_func, func, slow and fast
     before: setup -0.291 ns, hold -0.116 ns
     after repair, changed nets without wires: setup -0.032 ns, hold 0.055 ns
     cells added 128, 16 of them at pins over their limits, nets routed again 338
     router violations 0
     antenna repair rounds 3, nets with antenna violations 0
   round 3_capture, capture, slow and fast
     before: setup 9.312 ns, hold -0.020 ns
     after repair, changed nets without wires: setup 9.312 ns, hold 0.051 ns
     cells added 6, 0 of them at pins over their limits, nets routed again 12
   round 4_func, func, slow and fast
     before: setup -0.211 ns, hold 0.057 ns
     after repair, changed nets without wires: setup 0.058 ns, hold 0.057 ns
     cells added 0, 0 of them at pins over their limits, nets routed again 30

The ECO's own figures before the first round equal sign-off's of
``region-route-10`` (-0.291 and -0.116 ns). The routes of the first three
rounds took setup from the repair's -0.032 ns to -0.211 ns, and the last
round, on their wires, ended at +0.049 ns at sign-off. The pending rows for
setup, hold, removal, slew and capacitance have nothing left under them on
this database, so sign-off reports them as rows to remove.

Sign-off figures of the top, timed with the partition views of
``top-route-7`` (``-D region_views``). The first column is the sign-off run
of ``top-route-7``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-7``
     - ``top-eco-1``
     - ``top-eco-2``
   * - Commit
     - working tree before ``99f5b66``
     - working tree after ``09b06e2`` (no buffers at pins over their limits)
     - ``894f200``
   * - Setup, func/slow
     - +0.010 ns
     - +0.118 ns
     - +0.119 ns
   * - Hold, worst mode and corner
     - -0.041 ns (func, fast, ``scan_in[5]`` to ``u_reg_file.read_data[3]_reg/SCD``, 4 endpoints)
     - +0.061 ns
     - +0.061 ns
   * - Pins over the capacitance limit, slow
     - 4 (``u_reg_file.cfg_phase[12]_reg/Q`` 346 fF against 300 fF, ``cfg_pitch[10]_reg/Q`` 630.6 fF against 600 fF)
     - 1 (``cfg_pitch[10]_reg/Q``, 635.5 fF)
     - 0
   * - Slew
     - met
     - met
     - met
   * - Clocks check
     - not run
     - pass
     - pass
   * - Cell area, hold buffers
     - 231,351 um2, 3.97%
     - not read
     - 232,080 um2, 4.01%

In ``top-eco-1`` the last functional round found 23 nets over the
capacitance limit with margin, ``cfg_pitch[10]`` among them, and buffered
none. In ``top-eco-2``
the first round put a ``sg13g2_buf_8`` beside that driver. Its six rounds
took 12 minutes, and the last two changed nothing:

.. code-block:: text

   round 1_func_slow_fast, func, slow and fast
     before: setup 0.010 ns, hold -0.036 ns
     after repair, changed nets without wires: setup 0.124 ns, hold 0.061 ns
     cells added 41, 1 of them at pins over their limits, nets routed again 84
     router violations 0
     antenna repair rounds 1, nets with antenna violations 0
   round 6_func_slow_fast, func, slow and fast
     before: setup 0.127 ns, hold 0.061 ns

Checks
------

``flow/extract.tcl`` stops when the extraction's capacitance unit is not
1 pF, because the corner copies scale that unit. Sourced with stand-ins for
the database and extraction commands that wrote a SPEF in fF, it stopped
with ``no capacitance unit of 1 PF in`` and the file's name.

Not checked
-----------

The runs were judged on timing, electrical limits and clocks only. DRC,
LVS, antennas in the GDS, power, IR drop, gate-level simulation and
equivalence were not run on the ECO's databases, and neither was
``make signoff``. The top's ECO read the partition views of ``top-route-7``,
not views written from the partition's ECO. The partition's clock slew at the typical
corner (324.9 ps against 150 ps) is on clock nets, which the ECO leaves
alone. Neither database carried a removal miss, and the capture round of
``region-eco-3`` mended only 0.020 ns of hold, so the test-mode rounds were
exercised lightly. The pending rows were not changed: they stand for the
figures of ``signoff-2`` until ``make signoff`` runs with the ECO.
