Own checks seen failing
=======================

Each check that the project writes was run once on a bad input, to see it
fail. The small bad inputs are kept in ``tests/cases/checks``. The others
were scratch copies of databases and were not committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``model/check_cases.py``
     - one line appended to ``tests/cases/region/workload/commands.hex``
     - ``differs: .../workload/commands.hex`` and ``1 differences``, exit 1
   * - partition testbench, expected ``sts_miss`` of a scheduled frame
     - a copy of ``tests/cases/region/limits`` whose last expected miss was
       changed to an exact black pixel
     - ``BENCH FAIL pixel frame 9 line 3 x 1023: rgb 00000000 miss 1,
       expected 00000000 miss 0``
   * - ``scripts/check_floorplan.tcl``
     - placed partition with ``wr_valid`` moved to the east edge on Metal3
     - ``FAIL port wr_valid of the write interface is on the east edge``,
       exit 1
   * - ``scripts/check_floorplan.tcl``
     - placed partition with bank 0 set to MX
     - ``bank 0 is MX, expected R0`` and the channel and order failures that
       follow, exit 1
   * - ``scripts/check_floorplan.tcl``
     - placed partition of ``region-route-8`` (port buffers) with the input
       of the ``scan_out[3]`` port buffer moved to a new net
     - ``FAIL chain 3 ends in g_chain\[3\].u_lockup.u_cell, which does not
       drive scan_out[3]``
   * - ``scripts/check_floorplan.tcl``
     - placed partition of the ``signoff-2`` flow (commit ``3b7be29``,
       ``make place THREADS=2``, so not bit-exact with that run's eight
       threads), whose read registers were placed freely
     - ``FAIL u_crossbar.bank_word\[32\]_reg lies 335.3 um from
       u_bank0.u_macro/A_DOUT[32]``, four more such lines and ``FAIL 161 more
       read registers lie over 50.0 um from their pins``, exit 1
   * - ``scripts/scan_enable_timing.tcl``
     - an SDC copy with ``clk_test`` at 2 ns, on the final netlists of a
       placement experiment
     - three FAIL lines (port setup -3.625 ns), exit 1
   * - ``tests/test_clocking/capture_tb.sv``, alignment assertion
     - an RTL copy where ``scan_shift`` follows the synchronized port
     - ``alignment changed at test clock edge 44, phase edge at 44``
   * - ``flow/check_sdc.tcl``
     - an SDC that names a pin that does not exist
     - fails on the STA-0363 warning
   * - ``scripts/check_top_floorplan.tcl``
     - placed top with ``u_src_router.spare_entry[4]_reg`` moved to
       (1960, 1960) um
     - ``FAIL u_src_router.spare_entry\[4\]_reg lies in the keep-out``,
       exit 1
   * - ``scripts/check_final.tcl``
     - top clock tree database with ``src_ready`` routed on Metal3 and
       Metal4 through the keep-out (``tests/cases/checks/keepout_wire.tcl``)
     - ``FAIL 1 nets have wires below TopMetal1 in the keep-out:
       {src_ready (Metal3)}``, exit 1
   * - ``scripts/check_final.tcl``
     - the top taps of the old 4,920 um die
       (``tests/cases/checks/stale_sources.toml``)
     - ``FAIL sources of VDD ... differ from
       build/mvi_top/reports/power_sources.txt`` and ``FAIL VDD sources at
       x 820.08, 2460.24, 4100.40 um are not at a sixth, a half or five
       sixths of 5035.68 um``, the same for VSS, exit 1
   * - ``scripts/check_final.tcl``
     - partition clock tree database without ``CHECK_UNROUTED``
     - ``FAIL build/mvi_region/8_cts.odb has 28024 signal nets without
       wires``, exit 1
   * - ``scripts/flat_timing.tcl``
     - an SDC that names the port ``clk_cor``
       (``tests/cases/checks/flat_typo.sdc``)
     - ``FAIL reading tests/cases/checks/flat_typo.sdc: Warning 366:
       flat_typo.sdc line 3, port 'clk_cor' not found.``, exit 1
   * - ``scripts/flat_timing.tcl``
     - no SPEF given
     - ``FAIL FLAT_TOP_SPEF is not given`` and the same for the partition,
       exit 1
   * - ``scripts/check_ir.py``
     - reports of which the top's shift run has no VSS drop and 15.6 mV on
       VDD (``tests/cases/checks/ir/fail``)
     - ``FAIL .../mvi_top-shift/report.json: no drop for VSS``, ``FAIL
       shift VDD: 1.25 x (3.74 + 15.60) = 24.18 mV (at most 24)`` and ``FAIL
       3 of 4 workload and rail pairs were judged``, exit 1
   * - ``scripts/mutant_proofs.py``
     - the observable mutant 15 of the partition (``word_keep`` stuck at 0),
       ``tests/cases/proofs-bad/region-15``, run with ``--expect-fail``
     - ``PASS region-15: ... proof FAIL as expected in 199.0 s``, the
       miter's counterexample found by the base case at step 15. Without
       the flag the same case printed ``FAIL region-15: ... proof FAIL in
       177.7 s`` and exited 1
   * - ``tb/mvi_top_tb.sv``, ``SLANT`` after a core reset that follows
       ``reg_ack`` (``test=registers``)
     - an RTL copy whose ``hold_wdata`` loads ``reg_wdata`` in every
       ``clk_reg`` cycle
     - ``SLANT 002dcba9 after a core reset 15 ns after reg_ack, expected 0
       or 00123456`` and six more trials, ``BENCH FAIL``
   * - ``tb/mvi_top_tb.sv``, phase monitor after the capture edge
       (``test=capture``)
     - an RTL copy in which ``phase_enable[3]`` toggles whenever it is not
       loaded
     - ``partition 3 outputs changed at test clock count 1 after the capture
       edge``, ``BENCH FAIL``

Final checks before routing
---------------------------

No routed database exists yet at either level, so we ran the three new
checks on what there is, with the scripts of commit ``6cc855c``. The
partition is the clock tree database of the partition run in progress
(25,676 cells after synthesis), copied into our build. The top was built on
it through its clock tree (interim views, a die of 5,035.68 x 2,517.48 um).
Parasitics come from ``estimate_parasitics -placement``, written as SPEF, so
every figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``check_final.tcl``, partition
     - ``8_cts.odb``, ``CHECK_UNROUTED=1``
     - hold buffers 1.01%, 272 ports on their edges, utilization 53.94%
       (FAIL, above 53%)
   * - ``check_final.tcl``, top
     - ``8_cts.odb``, ``CHECK_UNROUTED=1``, placement parasitics
     - hold buffers 5.67%, 309 ports, channels 39.84 um, keep-out clear,
       taps as reported, partition registers 6.862 to 6.933 ns against
       6.854 ns (window 0.169 ns), all PASS
   * - ``flat_timing.tcl``, func
     - clock tree netlists and SPEF of both levels
     - slow: setup -1.084 ns at ``scan_out[0]``, hold +0.004 ns. Fast:
       setup -0.071 ns at ``scan_out[7]``, hold -0.183 ns at
       ``src_ready``
   * - ``flat_timing.tcl``, shift
     - the same
     - slow: setup -5.638 ns at a ``RESET_B`` pin in ``u_region1``, hold
       -3.220 ns at ``u_reg_file.u_request_sync.first_stage_reg/SCD``
   * - ``flat_timing.tcl``, capture
     - the same
     - setup +4.415 ns, hold -3.220 ns (slow) and -1.816 ns (fast) at the
       same scan input
   * - ``check_ir.py``
     - ``tests/cases/checks/ir/pass``
     - four pairs PASS, 8.00 to 15.88 mV

The partition grows past its floorplan allowance: the clock tree and repair
added 20% to the cell area where the specification allows 15%, which puts
utilization at 53.9% before routing. The test modes of the top were not
repaired after its tree, so the shift and capture misses are expected at
this stage. The scan-path hold miss into the register port synchronizer
and the reset paths into the partitions in shift mode still need a look
once the top repairs those modes.

We also ran the sign-off power and IR checks on a copy of the partition's
clock tree database in which 20 two-pin nets had been given straight
Metal1 wires, so that extraction had nets to read. The ``test=workload``
run gave 49.37 mW, and the drop was 13.6 mV on VDD and 17.0 mV on VSS
(1.13% and 1.42% against the level's 0.8%). The power leaves out almost all
wire capacitance, so the routed figure will be higher. ``check_ir.py`` read
that report as it is and found 13.59 and 17.03 mV, equal to the run's own
figure. The partition grid is therefore the likely IR miss.

Not run: ``check_final.tcl`` on routed databases, flat timing with
extracted SPEF from the sign-off runs, and ``check_ir.py`` on real reports
of all four runs. The shift workload (bench run ``test=shift``) does not
exist in the partition bench yet.

Final databases
---------------

``make own-checks`` on the routed partition of ``region-route-7`` and the
routed top of ``top-route-3``, with the sign-off runs' netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_final.tcl``, partition
     - hold buffers 2.79% PASS, pin edges PASS, utilization 53.41% FAIL
   * - ``check_final.tcl``, top
     - hold buffers 2.19%, channels 39.84 um, keep-out, pin edges and taps
       PASS; partition clock balance FAIL (``u_region0`` and ``u_region1``
       registers 0.25 ns ahead of the top's, against 0.169 ns)
   * - ``flat_timing.tcl``, func
     - setup -0.720 ns at a scan input of ``u_region3`` fed by the lockup
       latch of ``u_region2`` (slow), hold -0.059 ns at a bank's ``A_MEN``
       (fast)
   * - ``flat_timing.tcl``, shift and capture
     - setup met, hold -0.047 ns at ``u_mbist_ctrl.second_reg/SCD`` (fast)
   * - ``check_ir.py``
     - see the README; its first run failed to read the partition's shift
       run, which sign-off names by its plusargs, and the script now reads
       that name

The IR drop that the clock tree database suggested did not come back: the
partition's routed drop is 0.15% in the gather workload, after the rails
beside the banks got their via stacks (``region-route-4``).
