Own checks seen failing
=======================

Each check that the project writes was run once on a bad input, to see it
fail. The bad inputs were scratch copies, never committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``model/check_cases.py``
     - one line appended to ``tests/cases/region/workload/commands.hex``
     - ``differs: .../workload/commands.hex`` and ``1 differences``, exit 1
   * - ``scripts/check_floorplan.tcl``
     - placed partition with ``wr_valid`` moved to the east edge on Metal3
     - ``FAIL port wr_valid of the write interface is on the east edge``,
       exit 1
   * - ``scripts/check_floorplan.tcl``
     - placed partition with bank 0 set to MX
     - ``bank 0 is MX, expected R0`` and the channel and order failures that
       follow, exit 1
   * - ``flow/check_sdc.tcl``
     - an SDC that names a pin that does not exist
     - fails on the STA-0363 warning
   * - ``scripts/check_top_floorplan.tcl``
     - placed top with ``u_src_router.spare_entry[4]_reg`` moved to
       (1960, 1960) um
     - ``FAIL u_src_router.spare_entry\[4\]_reg lies in the keep-out``,
       exit 1
