Runs
====

One row per run that decided something. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% OCV derates and 0.25 ns setup uncertainty unless the
cell names another corner. They are on estimated parasitics before the clock
tree for the placement runs, on the router's estimate where the cell says
global route, and on extracted parasitics where it says sign-off. Hold in
the placement runs is before hold repair and the clock tree. Area is placed
cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``region-place-1``
     - working tree before ``fabd5b8`` (window depth 8)
     - detailed placement
     - +0.078
     - 0
     - -0.214
     - not routed
     - not run
     - 487,018
   * - ``region-place-2``
     - ``fe05d76`` (window depth 4)
     - detailed placement
     - +0.818
     - 0
     - -0.172
     - not routed
     - not run
     - 387,509

   * - ``region-route-1``
     - working tree between ``fabd5b8`` and ``d8a0091`` (placed database of 14:39)
     - detailed route, stopped in iteration 5
     - -0.07 (flow SDC, global route)
     - n/a
     - +0.02 (global route)
     - 0
     - 2,118 router markers
     - 435,026 after hold repair
   * - ``region-route-2``
     - ``d8a0091``
     - global route, failed with overflow
     - not read
     - not read
     - not read
     - 758
     - not run
     - not read
   * - ``region-route-3``
     - ``8297401`` (RTL of ``ad4312d``)
     - antenna repair after detailed route, cut off
     - about 0 (flow SDC, global route)
     - not kept
     - not kept
     - 0
     - 0 router markers at iteration 34
     - not kept
   * - ``region-route-4``
     - ``9f1550e``
     - global route, failed with overflow
     - -0.09 (flow SDC, clock tree)
     - not read
     - not read
     - 513
     - not run
     - 486,297 after hold repair
   * - ``region-route-5``
     - ``a2818ea``
     - GDS and views, sign-off run
     - -0.577 (func, slow, sign-off)
     - -9.11
     - -0.129 (func, typ, sign-off)
     - 0
     - 0
     - 498,584
   * - ``region-route-6``
     - ``af7de11``
     - detailed route, stopped
     - -0.53 (flow SDC, global route)
     - not read
     - not read
     - 0
     - not run
     - not read
   * - ``region-route-7``
     - ``306b738``
     - GDS and views, sign-off run
     - -0.380 (func, slow, sign-off)
     - -6.35
     - -0.065 (func, fast, sign-off)
     - 0
     - 0
     - 504,260
   * - ``top-place-1``
     - ``8e54c7d`` scripts before the north band (interim partition views)
     - detailed placement
     - -8.167
     - -4,770.8
     - +0.228
     - not routed
     - not run
     - 181,990
   * - ``top-place-2``
     - ``0554419`` (interim partition views)
     - detailed placement
     - -0.207
     - -0.429
     - +0.228
     - not routed
     - not run
     - 187,163
   * - ``top-route-1``
     - ``b15e9b9`` (interim model from the partition's clock tree)
     - global route, detailed route not started
     - -1.201 (func, slow)
     - -132.966
     - -0.716 (func, slow)
     - 0
     - not run
     - about 221,000 after repair
   * - ``top-route-2`` before the fixes
     - ``7bba3b9`` (interim views of the packed partition)
     - global route
     - -1.453 (func, slow)
     - -431.472
     - -3.299 (shift and capture, slow)
     - 0
     - not run
     - 224,195 after the tree
   * - ``top-route-2``
     - ``b5af531`` (same views)
     - global route, every mode met at both corners
     - +0.018 (func, slow)
     - 0
     - +0.020 (capture, fast)
     - 0
     - not run
     - 227,234

   * - ``top-route-3``
     - ``6315bf2`` (views of ``region-route-5``, GDS with ``region-route-7``)
     - GDS, sign-off run
     - -0.463 (func, slow, sign-off)
     - -11.0
     - -0.047 (fast, sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 224,077
   * - ``top-route-4``
     - working tree before ``37a5cbc`` (views of ``region-route-7``)
     - GDS, sign-off timing, electrical, power and IR
     - -0.413 (func, slow, sign-off)
     - not read
     - -0.117 (shift, slow, sign-off)
     - 0
     - 0 router markers, DRC not run
     - 215,631 after hold repair
   * - ``top-route-5``
     - working tree before ``37a5cbc`` (same views)
     - GDS, sign-off timing, electrical and equivalence
     - +0.414 (func, slow, sign-off)
     - 0
     - -0.160 (shift and capture, slow, sign-off)
     - 0
     - 0 router markers, DRC not run
     - 228,689
   * - ``top-route-6``
     - ``37a5cbc`` (same views)
     - GDS, sign-off timing, electrical, power and IR
     - +0.178 (func, slow, sign-off)
     - 0
     - -0.024 (func, fast, sign-off)
     - 0
     - 0 router markers, DRC not run
     - 215,279 after hold repair
   * - ``top-route-7``
     - working tree before ``99f5b66`` (same views)
     - GDS, sign-off timing and electrical
     - +0.010 (func, slow, sign-off)
     - 0
     - -0.041 (func, fast, sign-off); shift and capture met
     - 0
     - 0 router markers, DRC not run
     - not read
   * - ``region-route-8``
     - ``99f5b66`` (6 threads)
     - views, sign-off timing, electrical, power and IR
     - -0.379 (func, slow, sign-off)
     - -3.37
     - -0.130 (func, fast, sign-off)
     - 0
     - 0 router markers, DRC not run
     - 501,370
   * - ``region-route-9``
     - working tree before ``99f5b66`` (placement of ``region-route-7``)
     - views, sign-off timing and electrical
     - -0.077 (func, slow, sign-off)
     - -0.25
     - -0.112 (func, fast, sign-off)
     - 0
     - 0 router markers, DRC not run
     - not read
   * - ``region-route-10``
     - working tree after ``3fd5211`` (placement of ``region-route-7``, port buffers at detailed placement, not committed)
     - views, sign-off timing and electrical
     - -0.291 (func, slow, sign-off)
     - -2.24
     - -0.116 (func, fast, sign-off)
     - 0
     - 0 router markers, DRC not run
     - not read
   * - ``signoff-1``
     - ``37a5cbc``, ``make signoff`` in a clean clone (partition as ``region-route-7``, top as ``top-route-6``)
     - both levels to GDS, four sign-off runs, own checks
     - partition -0.380, top +0.178 (func, slow, sign-off)
     - partition -6.35
     - partition -0.065, top -0.024 (fast, sign-off)
     - 0
     - DRC clean at both levels
     - partition 504,260, top 215,279 after hold repair
   * - ``signoff-2``
     - ``99f5b66`` to ``3b7be29``, ``make signoff`` in a clean clone (partition as ``region-route-8``)
     - both levels to GDS, four sign-off runs, own checks
     - partition -0.379, top -0.102 (func, slow, sign-off)
     - partition -3.37, top -0.10
     - partition -0.130 (fast, sign-off), top met
     - 0
     - DRC clean at both levels
     - partition 501,373, top 241,043
   * - ``region-route-11``
     - ``a07c832``, read registers fixed at the pin edges, channel buffers, test-mode hold, 25% growth
     - partition to views, whole sign-off run
     - +0.445 (func, slow, sign-off)
     - 0
     - +0.029 (fast, sign-off)
     - 0
     - DRC clean
     - 497,781
   * - ``top-ir-1``
     - ``3631916`` (4 threads, partition views of a routed partition with the committed power grid)
     - GDS, sign-off power and IR of both workloads (gather: VSS 1.426%, VDD 1.354%)
     - not run
     - not run
     - not run
     - 0
     - 0 router markers, DRC not run
     - not read
   * - ``top-ir-2``
     - ``ede3f4e`` (same partition)
     - GDS, sign-off power and IR of both workloads (gather: VSS 0.842%, VDD 0.784%), grid, macros, routing, LVS (error only on the partition's inside, which no DRC run of the partition covered)
     - not run
     - not run
     - not run
     - 0
     - 0 router markers; the kit's TopMetal rules clean; sign-off DRC stopped unfinished, no marker in the parts that finished
     - not read

   * - ``region-eco-1``
     - working tree before ``d035aca``, on ``region-route-10``
     - ECO (func, shift, capture), sign-off timing and electrical
     - -0.370 (func, slow, sign-off)
     - -2.93
     - +0.048 (sign-off)
     - 0
     - 0 router markers, DRC not run
     - not read
   * - ``region-eco-2``
     - ``d035aca``, on ``region-route-10``
     - ECO (shift, capture, func, func), sign-off timing and electrical
     - -0.116 (func, slow, sign-off)
     - -0.27
     - +0.047 (sign-off)
     - 0
     - 0 router markers, DRC not run
     - not read
   * - ``region-eco-3``
     - ``0b35cb2``, on ``region-route-10``
     - ECO (func, shift, capture, func), sign-off timing and electrical
     - +0.049 (func, slow, sign-off)
     - 0
     - +0.057 (fast, sign-off)
     - 0
     - 0 router markers, DRC not run
     - 510,511
   * - ``top-eco-1``
     - working tree after ``09b06e2``, on ``top-route-7``
     - ECO, sign-off timing and electrical
     - +0.118 (func, slow, sign-off)
     - 0
     - +0.061 (sign-off)
     - 0
     - 0 router markers, DRC not run
     - not read
   * - ``top-eco-2``
     - ``894f200``, on ``top-route-7``
     - ECO, sign-off timing and electrical
     - +0.119 (func, slow, sign-off)
     - 0
     - +0.061 (sign-off)
     - 0
     - 0 router markers, DRC not run
     - 232,080
   * - ``region-route-12``
     - ``region-route-11`` with the ECO of ``60d1c5a`` (nominal extraction, overloaded drivers sized up)
     - partition ECO to views, sign-off timing and electrical checks
     - +0.168 (sign-off)
     - 0
     - +0.031 (fast, sign-off)
     - 0
     - not run
     - not read
   * - ``top-route-8``
     - ``f781af2`` with the new top grid, on the partition of ``region-route-12``, no ECO
     - top to GDS, sign-off without DRC, bench, power and IR
     - -0.553 (func, slow, sign-off; 450 endpoints behind configuration registers driving up to 342 fF)
     - -79.8
     - met
     - 0
     - not run
     - not read
   * - ``signoff-3``
     - ``348fb10``, ``make signoff``
     - stopped in the top's first ECO round (segmentation fault)
     - not run
     - not run
     - not run
     - 0
     - not run
     - not read
   * - ``signoff-4``
     - ``dfa5123``, ``make signoff`` in a clean clone
     - both levels to GDS with the ECO, four sign-off runs, own checks, IR maps, hand-off
     - partition +0.149, top +0.074 (sign-off, worst mode and corner)
     - 0
     - partition +0.049, top +0.062 (sign-off)
     - 0
     - DRC clean at both levels
     - partition 498,403, top 239,067
   * - ``signoff-5``
     - ``f698211``, ``make signoff`` in a clean clone (release 1.1)
     - both levels to GDS with the ECO, four sign-off runs, own checks, IR maps, hand-off, then ``signoff run --release`` on each level
     - partition +0.149, top +0.074 (sign-off, worst mode and corner)
     - 0
     - partition +0.049, top +0.062 (sign-off)
     - 0
     - DRC clean at both levels
     - partition 498,403, top 239,067
   * - ``polarity-eco-1``
     - working tree before ``98c6281``, on the databases of ``signoff-5``
     - sync polarity ECO stage and finish, no repair of the patch
     - top -0.104 (finish stage, ``read_data[15]``)
     - not read
     - not read
     - 0
     - not run
     - not read
   * - ``polarity-eco-2`` to ``polarity-eco-4``
     - working tree before ``98c6281``
     - ECO stage, finish, sign-off runs of the ECO'd top (stopped in DRC)
     - top +0.073 (sign-off)
     - 0
     - top +0.062 (sign-off)
     - 0
     - not run to the end; electrical and frozen failed as recorded
     - not read
   * - ``polarity-eco-5``
     - ``98c6281``
     - ECO stage, finish, sign-off run of the ECO'd top
     - top +0.073 (sign-off)
     - 0
     - top +0.062 (sign-off)
     - 0
     - DRC clean
     - not read
   * - ``signoff-6``
     - ``e08a558``, ``make signoff`` in a clean clone (release 1.2)
     - partition and released top to GDS, the ECO'd top, four sign-off runs (partition and ECO'd top), own checks, IR maps, hand-off, then ``signoff run --release`` on the partition and the ECO'd top
     - partition +0.149, top +0.073 (sign-off, worst mode and corner)
     - 0
     - partition +0.049, top +0.062 (sign-off)
     - 0
     - DRC clean at both levels
     - partition 498,403, top 239,837
   * - ``grade-place-1``
     - ``ef22c85``, ``make GRADE=142`` in a clean clone (release 1.2 RTL at 7.0496 ns)
     - both levels placed and through the clock tree, no routing
     - placed: partition -0.530, top +0.018; clock tree: partition -0.724, top -0.334
     - placed: partition -80.7, top 0; clock tree: partition -132.6, top -14.6
     - placed: partition +0.215, top +0.234
     - not routed
     - not run
     - placed: partition 451,105, top 194,562
   * - ``region-grade-4``
     - ``d4bf289``, ``make GRADE=142`` (release 1.2 RTL at 7.0496 ns with the grade's partition flow)
     - partition through detailed route, no ECO or finish
     - placed -1.175; clock tree -0.340; global route -0.51
     - placed -84.2; clock tree -1.4
     - clock tree +0.05, global route +0.01 (flow SDC, fast)
     - 0
     - no router violation, no antenna violation; DRC not run
     - placed 443,819; clock tree 492,069; global route 515,500
   * - ``top-grade-4``
     - ``13d4353`` (release 1.2 RTL at 7.0496 ns with the grade's top flow, interim partition views)
     - top through the clock tree
     - placed +0.023; clock tree -0.698
     - placed 0; clock tree -5.35 (73 endpoints)
     - clock tree: partition inputs +0.398 (func, fast), ``src_ready`` +0.279 (fast)
     - not routed
     - not run
     - clock tree hold cells 6,336
   * - ``grade-int-1``
     - ``91c6a9b`` (the grade's RTL and flow)
     - both levels placed and through the clock tree, the top on interim views of the partition's tree database
     - placed: partition -0.291, top +0.058; clock tree: partition +0.064, top +0.029
     - placed: partition -72.0 (256 ``bank_word`` endpoints), top 0; clock tree: 0 at both
     - placed: partition +0.203, top +0.234
     - not routed
     - not run
     - placed: partition 442,734, top 197,525; clock tree: partition 489,812, top 228,587
   * - ``grade-pass-1``
     - ``4f2f310``, ``make signoff THREADS=8`` in a clean clone, the steps after the partition's views by hand (partition 1.44 um wider than 1.2's)
     - both levels to GDS, sign-off of ``mvi_region_142``, ``mvi_region`` and ``mvi_top_142`` for both workloads, simulations and own checks on the final netlists
     - partition +0.082, top -0.334 (function-mode scan links; sign-off)
     - top -1.446 (11 endpoints)
     - partition +0.069, top +0.052 (sign-off)
     - 0
     - DRC clean at both levels
     - partition 497,091, top 260,965
   * - ``grade-pass-2``
     - ``9cceeab``, the same in a clean clone with 1.2's outlines
     - both levels to GDS, sign-off of all four configurations for both workloads, simulations on the final netlists
     - partition +0.102 (sign-off); top: see ``grade-pass.rst``
     - partition 0
     - partition +0.045 (sign-off)
     - 0
     - partition DRC clean
     - partition 502,132 (52.69%)
   * - ``grade-pass-3``
     - ``82fa443`` to ``bdee726`` (partition), ``f38e9fc`` (top), the working build folder at 8 threads
     - partition to GDS three times, the top to GDS and hand-off; sign-off by hand, not recorded
     - partition -0.236 (sign-off, phase unit accumulator); top +0.004 (sign-off)
     - partition -0.914
     - partition +0.049, top +0.050 (sign-off)
     - 0
     - partition DRC clean; top DRC not run
     - not read
   * - ``grade-pass-4``
     - ``5084777``, clean clone, ``make route views`` then ``make signoff THREADS=8``
     - both levels to GDS, eight sign-off runs with ``--record``, simulations, own checks
     - partition +0.066, top +0.114 (sign-off, 141.85 MHz)
     - 0
     - partition +0.060, top +0.053 (sign-off)
     - 0
     - DRC clean at both levels
     - partition 507,219 (52.93%), top 259,806
   * - ``grade-pass-5``
     - ``10a815a``, clean clone with the partition of ``grade-pass-4``
     - top to GDS, four top sign-off runs, stopped after slack failed
     - top -0.993 (sign-off, 141.85 MHz)
     - top -244.4 (574 endpoints)
     - not read
     - 0
     - top DRC not ended
     - not read
   * - ``grade-pass-6``
     - ``75fee8a``, the same clone
     - top from global route through the ECO rounds, stopped before finish
     - top -2.601 (last ECO round, before its repair)
     - not read
     - top +0.092 (last ECO round)
     - 0
     - not read
     - not read
   * - ``grade-pass-7``
     - ``d5c460d``, the same clone
     - top ECO rounds, stopped before finish
     - top -0.025 (last ECO round, after its repair, without the changed wires)
     - not read
     - top +0.092 (last ECO round)
     - 0
     - not read
     - not read
   * - ``grade-pass-8``
     - ``c693fcb``, the same clone
     - top ECO rounds to GDS, four top sign-off runs, stopped before DRC ended
     - top -0.068 (sign-off, 141.85 MHz)
     - top -0.236 (7 endpoints)
     - top +0.052 (sign-off)
     - 0
     - top DRC not ended
     - not read
   * - ``grade-pass-9``
     - ``dd63133``, a copy of that clone, stages to detailed routing marked current
     - top ECO rounds to GDS and hand-off views, four top sign-off runs with ``--record``, simulations, own checks
     - top +0.073 (sign-off, 141.85 MHz)
     - 0
     - top +0.052 (sign-off)
     - 0
     - top DRC clean
     - top 257,523

Records: ``region-place.rst``, ``region-route.rst``, ``region-route-3.rst`` to ``region-route-6.rst``,
``region-route-8.rst`` (with ``region-route-9`` and ``region-route-10``), ``region-route-11.rst`` (with ``region-route-12``), ``top-place.rst``, ``top-route.rst``, ``top-route-2.rst``,
``top-route-3.rst``, ``top-route-4.rst`` (``top-route-4`` to ``top-route-7``), ``signoff.rst`` (the runs of
``make signoff``), ``top-scan-capture.rst``,
``own-checks.rst``, ``top-ir.rst`` (``top-ir-1`` and ``top-ir-2``), ``eco.rst`` (``region-eco-1`` to ``region-eco-3``, ``top-eco-1`` and
``top-eco-2``), ``mutants.rst`` and ``mutant-proofs.rst`` (the mutant survivors and their proofs),
``polarity-eco.rst`` (``polarity-eco-1`` to ``polarity-eco-5`` and the ECO of ``signoff-6``),
``polarity-bench.rst`` (the polarity segment at other clock ratios, ``polarity-sweep-1``, and every top run at other phases, ``polarity-sweep-2``),
``bench-grade-audit.rst`` (the other benches and simulations at 7.0496 ns),
``grade-place.rst`` (``grade-place-1``), ``grade-flow-region.rst`` (``region-grade-1`` to ``region-grade-6``), ``grade-flow-top.rst`` (``top-grade-0`` to ``top-grade-4``), ``grade-pass.rst`` (``grade-int-1``, ``grade-pass-1`` to ``grade-pass-9``, with the excerpt ``excerpts/grade-pass-9-mvi_top_142.txt``), ``rtl-cases.rst`` (the directed cases of the top),
and sign-off excerpts in ``excerpts/``.
Top figures up to ``top-route-2`` use an interim abstract and timing model
of the placed partition, so they are estimates.
