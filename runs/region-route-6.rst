Partition repair margins at global route
========================================

Runs ``region-route-6`` and ``region-route-7`` repeat the partition from
global routing to its views with repair margins for the step from the
router's estimate to the extracted parasitics, which cost ``region-route-5``
0.5 ns of setup on its worst path (see ``region-route-5.rst``).

Cause
-----

In ``region-route-5`` the global route stage repaired slew and capacitance
without margin, setup to 0 and hold with 0.02 ns. After detailed routing a
``sg13g2_o21ai_1`` drove 237 fF with a 3.5 ns slew on the worst setup path,
75 pins were over the slew limit and 34 over the capacitance limit at the
slow corner, and the hold at the banks' address pins was -0.13 ns.

Trials
------

``region-route-6`` (commit ``af7de11``) repaired slew and capacitance with
30% margin, setup with 0.3 ns and hold with 0.15 ns. Its global route showed
-0.53 ns of setup at ``u_bank0.u_macro/A_DIN[4]``, where hold repair had put
six ``sg13g2_dlygate4sd3_1`` cells (0.65 to 0.91 ns each) on the write data
path:

.. code-block:: text

   0.694    6.344 v hold13831/X (sg13g2_dlygate4sd3_1)
   0.759    8.094 v hold13833/X (sg13g2_dlygate4sd3_1)
   0.907   11.116 v hold13835/X (sg13g2_dlygate4sd3_1)
   0.096   11.488 v u_bank0.u_macro/A_DIN[4] (RM_IHPSG13_1P_512x64_c2_bm_bist)

We stopped it in detailed routing. ``region-route-7`` (commit ``306b738``)
keeps the slew, capacitance and setup margins and repairs hold with 0.05 ns.
Global routing then inserted 224 buffers, sized 364 cells up and added 343
hold buffers, and ended with -0.31 ns of setup under the flow SDC, again at
a write data input of a bank. Detailed routing converged with no marker left
and two antenna rounds. The run took 23 minutes at 8 threads.

Sign-off
--------

``signoff run signoff/mvi_region.toml --record`` on ``region-route-7``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``region-route-5``
     - ``region-route-7``
   * - Setup, func, slow
     - -0.577 ns, 43 endpoints, TNS -9.11 ns
     - -0.380 ns, 34 endpoints, TNS -6.35 ns
   * - Hold, func, worst corner
     - -0.129 ns (typ), 8 endpoints at fast
     - -0.065 ns (fast), 4 endpoints
   * - Removal, shift and capture
     - -0.067 ns
     - -0.063 ns
   * - Pins over the slew limit, slow
     - 75 (worst 3.51 ns)
     - 15 (worst 2.62 ns)
   * - Pins over the capacitance limit, slow
     - 34 (worst 417 fF)
     - 14 (worst 400 fF)
   * - Clock slew, typ
     - 163 ps
     - 175 ps
   * - Cell area
     - 498,584 um2
     - 504,260 um2
   * - DRC, LVS, IR, gate-level simulation, equivalence
     - pass
     - pass

The worst setup path now runs from ``u_bank1.u_macro/A_DOUT[45]`` to
``u_crossbar.bank_word[109]_reg``, a read path from the macro, and the
hold misses are at a bank's ``A_MEN``. The removal misses are the test-mode
paths from ``rst_n`` into ``u_reset``. ``region-route-7`` is the partition
of the first full pass, and its misses stand in ``signoff/pending``.

Not done
--------

The ECO stage (``make eco``) would repair these on the routed database,
but its detailed route stops on DRT-1010 (``region-route-5.rst``). The
clock slew of the four pins over 150 ps was not looked at further.

With the pending rows committed (``de071d3``), a second sign-off run of the
same database ended ``SIGNOFF OPEN mvi_region (not signed off): 27 passed;
open: slack, clocks, electrical``, and its figures agreed with
``runs/signoff.csv``.
