set build $::env(BUILD_DIR)
set reports $build/reports

source $::env(FLOW_DIR)/corners.tcl
read_liberty -corner slow $::env(REGION_LIB)
read_liberty -corner fast $::env(REGION_LIB_FAST)
read_db $build/7_detail_place.odb
source $platform/setRC.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc cell_area {block dbu} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}

# CLOCK TREE
# The Liberty fanout limit of 8 holds for clock nets too, so leaf clusters
# take at most 8 sinks and the trunks are buffered every 100 um. The tree
# builder counts each partition's own clock latency, from the clk pin of its
# slow view (max_clock_tree_path), into the balance.
# No non-default rule is applied, so that repair after the tree cannot stop
# on it with ODB-0445.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets -apply_ndr none
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival, which is only known
# once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK LATENCY
# The partitions' own latency from their views is included.
report_clock_latency -include_internal_latency > $reports/cts_latency.txt
report_clock_skew -include_internal_latency > $reports/cts_skew.txt

# PARTITION CLOCK BALANCE
# The tree builder reaches the partitions' clk pins well before the top's
# registers, because it balances the pins and not the registers behind
# them. Each partition's registers are clocked at its pin arrival plus the
# mean of the view's min and max clock tree paths. Clock buffers go in
# front of each clk pin until that meets the mean arrival of the top's own
# core_clk registers. Arrivals are read at the slow corner with the
# functional SDC, in which the test clock muxes pass clk_core.
set handle [open $::env(REGION_LIB)]
set view [read $handle]
close $handle
if {![regexp {min_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> tree_min] ||
    ![regexp {max_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> tree_max]} {
    error "no clock tree paths in $::env(REGION_LIB)"
}
set tree_mean [expr {($tree_min + $tree_max) / 2.0}]
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc top_register_mean {} {
    set total 0.0
    set count 0
    foreach cell [get_cells -filter "ref_name =~ sg13g2_*dfrbp*" *] {
        set pin [get_pins [get_full_name $cell]/CLK]
        if {[lsearch [get_property [get_property $pin clocks] full_name] core_clk] < 0} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}
set target [top_register_mean]
set buffer_count 0
foreach region [get_cells u_region*] {
    set pin [get_pins [get_full_name $region]/clk]
    for {set step 0} {$step < 20} {incr step} {
        set arrival [expr {[get_property $pin arrival_max_rise] + $tree_mean}]
        if {$arrival > $target - 0.05} {
            break
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [get_full_name $pin]] \
            -buffer_name balance_[get_name $region]_$step -net_name balance_[get_name $region]_$step
        incr buffer_count
        estimate_parasitics -placement
    }
    puts [format "partition %s clock %.3f ns against top registers at %.3f ns" [get_full_name $region] $arrival $target]
}
puts "partition clock balance buffers $buffer_count"
detailed_placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold are repaired at the slow and fast corners together. Hold
# gets 30 ps beyond the SDC uncertainty for the change to routed parasitics.
set area_before [cell_area $block $dbu]
repair_design
repair_timing -setup -repair_tns 100 -verbose
set area_setup [cell_area $block $dbu]
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10 -verbose
set area_after [cell_area $block $dbu]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
set hold_area [expr {$area_after - $area_setup}]
set handle [open $reports/cts_summary.txt w]
puts $handle [format "cell area before repair %.1f um2, after setup repair %.1f um2, after hold repair %.1f um2" \
    $area_before $area_setup $area_after]
puts $handle [format "hold repair area %.1f um2 (%.2f%% of cell area)" $hold_area [expr {100.0 * $hold_area / $area_after}]]
close $handle
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $reports/cts_summary.txt
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $reports/cts_summary.txt
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_hold.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $build/8_cts.odb
