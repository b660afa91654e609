Partition routing with wider channels
=====================================

Run ``region-route-3``, at commit ``8297401`` with the RTL of ``ad4312d``
(before the write holds and the pair packing). The run was stopped by the
end of the session during antenna repair, so its logs and databases were
lost. The figures below were read off the logs while it ran, and no report
excerpt was kept.

Cause and fix
-------------

In ``region-route-2`` global routing overflowed by 758 at the east mouths of
both channels between the banks. The floorplan had sized each channel for
its nets at 70% of the Metal3 and Metal5 tracks. Every net of a channel
leaves it through the east mouth, where pin access and the read data bend
upward, so 70% left too little room there. The floorplan now counts channel
nets at 50% of the two layers, and the channels grew from 79.38 um to
105.84 um with their halos.

A trial with the Metal3 and Metal5 adjustment at 0.15 instead of 0 on the
same floorplan still overflowed by 449, so the adjustment stayed at 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``region-route-2``
     - ``region-route-3``
   * - Channel height with halos
     - 79.38 um
     - 105.84 um
   * - Global route overflow
     - 758
     - 0
   * - Hold buffer area after the clock tree
     - not reached
     - 1.97% of cell area
   * - Setup, flow SDC, global route
     - not reached
     - about 0 ns

Detailed routing converged slowly. The router's violation counts fell from
16,779 in iteration 0 through 8,151, 7,532, 746, 450, 380, 246, 155, 89 and
22 to 4, and then stayed at 4 for several iterations of about six minutes
each. The last four markers sat at the macros' pin edges, one of them a
Metal4 short to the macro cover beside a pin of bank 3 near (503.9, 1053.2).
Iteration 34 ended with no violation. Antenna repair then started (352
violations before the first round, 48 after it), and the run was cut off in
that step.

Changes that followed
---------------------

- The Metal4 cover over each macro now leaves a 2 um band beside the
  macro's signal pins (commit ``26daa95``), because the router reaches some
  of the Metal2 pins from above.
- Detailed routing stops after 30 iterations and then reroutes the nets
  named in the remaining markers, up to three rounds (commit ``816f531``).

Not run
-------

Antenna repair to the end, fill, extraction, the stream and the abstracts.
