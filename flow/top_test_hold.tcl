set build $::env(BUILD_DIR)
set reports $build/reports
set stage $::env(STAGE)
set corner $::env(CORNERS)
set mode $::env(MODE)

source $::env(FLOW_DIR)/corners.tcl
read_liberty [expr {$corner eq "fast" ? $::env(REGION_LIB_FAST) : $::env(REGION_LIB)}]
read_db $build/$stage.odb
source $platform/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
set ::clock_tree_built 1
read_sdc constraints/mvi_top/$mode.sdc
set_propagated_clock [all_clocks]
set routed [expr {$stage eq "9_global_route"}]
if {$routed} {
    # The database keeps the route guides, but a new session that estimates
    # from them alone read the register port's test clock 0.4 ns late, so
    # the repair here saw +0.21 ns of hold where sign-off found -0.16 ns at
    # 26 endpoints (top-route-5). The nets are routed again in the session
    # first.
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    set_global_routing_layer_adjustment Metal2-Metal5 0.3
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# HOLD IN TEST MODE, THEN IN FUNCTION
# Hold is repaired in shift and capture, one corner to a session, because
# with two corners loaded the phases' generated clocks take the slow latency
# up to their registers at the fast corner too. The paths that are left
# after the test clock balance are crossings or constant in function, such
# as between reg_clk and core_clk, from the reset and register ports and
# into the partitions' configuration pins, so the buffers cost the
# functional setup nothing. After the tree, hold gets 0.1 ns of margin for
# the change to routed parasitics, and at global route 0.15 ns for detailed
# routing and extraction (20 ps left a 47 ps miss at sign-off in
# top-route-3, and 80 ps a 70 ps miss in the functional mode of
# top-route-4). At 0.2 ns one endpoint of the register port could not be
# mended and the repair ran out of buffers. The functional mode comes last,
# at each corner alone, on the nets as these sessions routed them. Its paths
# from the input ports get 0.3 ns of margin after global route: on a path
# from scan_in[5] to a scan data pin of the register file, behind a gated
# clock, such a session read +0.148 ns where sign-off found -0.041 ns at the
# fast corner (top-route-7). At 0.25 ns for every path the repair ran out
# of buffers at 1,680 endpoints.
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set insts_before [llength [[ord::get_db_block] getInsts]]
if {$routed} {
    global_route -start_incremental
    repair_timing -hold -hold_margin 0.15 -max_buffer_percent 10 -verbose
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/top_congestion_test_hold_${mode}_$corner.rpt
    estimate_parasitics -global_routing
    source $::env(FLOW_DIR)/top_route_procs.tcl
    mend_hold hold_mend_${mode}_$corner 0.15
    if {$mode eq "func"} {
        mend_hold hold_mend_inputs_$corner 0.3 [all_inputs]
    }
    set antenna_nets [repair_route_antennas $reports/top_global_route_antennas_${mode}_$corner.txt]
} else {
    repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10 -verbose
    detailed_placement
    estimate_parasitics -placement
}
check_placement -verbose
global_connect

set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set handle [open $reports/${stage}_test_hold.txt a]
puts -nonewline $handle [format "%-8s %-5s hold worst slack %.3f ns before, %.3f ns after, %d cells added" \
    $mode $corner $hold_before $hold_after [expr {[llength [[ord::get_db_block] getInsts]] - $insts_before}]]
puts $handle [expr {$routed ? ", $antenna_nets nets with antenna violations" : ""}]
close $handle

write_db $build/$stage.odb
