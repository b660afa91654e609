Runs of make signoff
====================

``make signoff THREADS=8 SIGNOFF_JOBS=7`` in a clone of the repository with
an empty ``build/``: both levels from the RTL to GDS and their hand-off
views, the top against the partition's final views, the scan, BIST and
four-state simulations on the final netlists, ``signoff run --record`` on
both levels for both workloads, then ``make own-checks``.

signoff-1
---------

Commit ``37a5cbc``, in a clone under ``/var/cache``, where the sign-off
command found no locked limits to compare (``lock`` N/A in all four runs).
It took 122.6 minutes: the partition 22.8 minutes to its views (an earlier
``make route views`` in the same clone, byte for byte the partition of
``region-route-7`` but for the GDS time stamp), the top about 12 minutes,
and the top's sign-off runs 78 minutes each, most of it DRC.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Not passed
   * - ``mvi_region``
     - SIGNOFF OPEN
     - slack, clocks, electrical (pending rows)
   * - ``mvi_region-shift``
     - SIGNOFF OPEN
     - the same
   * - ``mvi_top``
     - SIGNOFF FAIL
     - electrical (6 slew pins without a row); ir, slack, sdc, levels open
   * - ``mvi_top-shift``
     - SIGNOFF FAIL
     - power and ir stopped: ``Error: can't set "clock": variable is
       array`` in sign-off's power step, which reads the top's shift SDC;
       that SDC kept its phase references in a Tcl array named ``clock``.
       Renamed to ``phase_reference`` in ``3b7be29``.

DRC and LVS passed at both levels in all four runs (the top's DRC 4,711 s).
The simulations passed: scan through every chain at both levels (the top's
8 chains of 2,044 to 2,048 flops, one aligned capture edge per partition),
BIST with and without the stuck bit, and no unknown control output after
reset. Own checks: utilization 53.41% against 53% (fail), the top's
partition clock balance 0.18 ns against 0.169 ns (fail), flat timing setup
-0.380 ns (the partition's read path) and hold -0.066 ns at
``u_src_router.spare_entry[77]_reg/SCD`` at func/fast, -0.027 ns in shift
and -0.043 ns in capture at the fast corner (fail); the scan path across
the partitions that missed by 0.72 ns in ``top-route-3`` met. ``check_ir.py``
failed, since the top's shift run had no IR figure.
