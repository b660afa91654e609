set build $::env(BUILD_DIR)
set reports $build/reports
set corner $::env(CORNERS)
set mode $::env(MODE)

source $::env(FLOW_DIR)/corners.tcl
read_db $build/9_global_route.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN)/$mode.sdc
set_propagated_clock [all_clocks]

# ROUTE AGAIN
# As at the top, the nets are routed again in the session rather than
# estimated from the stored guides. The macro covers of the global route
# stage are still in the database.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.0
global_route -congestion_iterations 100
estimate_parasitics -global_routing

# HOLD AND REMOVAL IN TEST MODE
# The flow's own SDC leaves scan_en and test_mode free, but it sets no hold
# check from rst_n, whose test-mode bypass reaches the reset synchronizer
# ahead of the clock tree: sign-off found -0.033 ns of removal there in
# shift and capture, and -0.015 ns of hold at a scan data pin in shift, at
# the fast corner (signoff-2). Each test mode gets a session of its own at
# the fast corner, with 0.1 ns of margin for detailed routing.
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set insts_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_test_hold_${mode}_$corner.rpt
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/top_route_procs.tcl
mend_hold hold_mend_${mode}_$corner 0.1
set antenna_nets [repair_route_antennas $reports/global_route_antennas_${mode}_$corner.txt]
check_placement -verbose
global_connect

set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set handle [open $reports/9_global_route_test_hold.txt a]
puts $handle [format "%-8s %-5s hold worst slack %.3f ns before, %.3f ns after, %d cells added, %d nets with antenna violations" \
    $mode $corner $hold_before $hold_after [expr {[llength [[ord::get_db_block] getInsts]] - $insts_before}] $antenna_nets]
close $handle

write_db $build/9_global_route.odb
