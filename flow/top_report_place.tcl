set build $::env(BUILD_DIR)
set reports $build/reports

source $::env(FLOW_DIR)/platform.tcl
read_liberty $::env(REGION_LIB)
read_db $build/7_detail_place.odb
source $platform/setRC.tcl
read_sdc $::env(SIGNOFF_SDC)

# Ideal clocks and placement parasitics at the slow corner. Paths into and
# out of the partitions are timed against the interim model of the placed
# partition, so their slack is an estimate.
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/place_timing.txt
report_checks -path_delay max -group_path_count 50 -format end > $reports/place_endpoints.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/place_hold.txt
report_checks -path_delay max -through [get_pins u_region*/*] -group_path_count 10 -digits 3 > $reports/place_partition_timing.txt

set handle [open $reports/place_summary.txt w]
puts $handle "partition model $::env(REGION_LIB)"
puts $handle [format "setup worst slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup total negative slack %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "hold worst slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "setup violating endpoints %d" [sta::endpoint_violation_count max]]
set instances 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr instances
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
puts $handle [format "cells %d, cell area %.1f um2" $instances $area]
close $handle
