set build $::env(BUILD_DIR)
set reports $build/reports

source $::env(FLOW_DIR)/corners.tcl
read_db $build/7_detail_place.odb
source $platform/setRC.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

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
# take at most 8 sinks and the root is buffered every 100 um.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets

# DELAY BUFFER CHAINS
# The tree builder balances the SRAMs' clock subtree against the register
# tree with chains of delay buffers, each meant to add one buffer's delay.
# It lays a chain along the line between its ends, and where that line
# crosses the bank stack, legalization puts each buffer in whichever bank
# channel is nearer. The chain to banks 1 and 3 zigzagged ten times between
# two channels 400 um apart, about 2.4 mm of clock wire: at sign-off the two
# banks were clocked at 3.17 ns at the slow corner, 0.65 ns after the
# crossbar registers that take their read data, which then missed setup by
# 0.38 ns, and their enables missed hold by 65 ps (region-route-7). The
# tree builder had put the whole chain, and the buffer that drives it, on
# one point between two banks. Once that driver is legalized, each
# single-load delay buffer is moved to it, so a chain adds its buffers'
# delay and crosses the stack once.
detailed_placement
set moved 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    # A delay buffer that drives more than one load stays where it is.
    if {[llength [[[$inst findITerm X] getNet] getITerms]] > 2} {
        continue
    }
    set first $inst
    while {1} {
        set driver [[[$first findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {![string match delaybuf_* [$cell getName]] || [llength [[[$cell findITerm X] getNet] getITerms]] > 2} {
            break
        }
        set first $cell
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "delay buffers moved to the end of their chains $moved"
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival, which is only known
# once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt

# TIMING REPAIR
# Setup and hold are repaired at the slow and fast corners together. Hold
# gets 20 ps beyond the SDC uncertainty for the change to routed parasitics.
set area_before [cell_area $block $dbu]
repair_design
repair_timing -setup -repair_tns 100 -verbose
set area_setup [cell_area $block $dbu]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose
set area_after [cell_area $block $dbu]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORT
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
