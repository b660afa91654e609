set build $::env(BUILD_DIR)
set reports $build/reports
set mode $::env(MODE)
set corner $::env(CORNERS)

# One mode and one corner to a session, as sign-off times them, because the
# test phases are generated clocks. Parasitics are those of global route.
source $::env(FLOW_DIR)/corners.tcl
read_liberty [expr {$corner eq "fast" ? $::env(REGION_LIB_FAST) : $::env(REGION_LIB)}]
read_db $build/9_global_route.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/mvi_top/$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set prefix $reports/route_${mode}_$corner
set handle [open $prefix.txt w]
puts $handle [format "%s %s setup worst %.3f ns, total %.3f ns, %d endpoints; hold worst %.3f ns, total %.3f ns, %d endpoints" \
    $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
close $handle
report_checks -path_delay max -group_path_count 20 -format end >> $prefix.txt
report_checks -path_delay min -group_path_count 20 -format end >> $prefix.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > ${prefix}_hold.txt
