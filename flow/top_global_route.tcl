set build $::env(BUILD_DIR)
set reports $build/reports

source $::env(FLOW_DIR)/corners.tcl
read_liberty -corner slow $::env(REGION_LIB)
read_liberty -corner fast $::env(REGION_LIB_FAST)
read_db $build/8_cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION DIODES
# The abstract of the partition carries no antenna values, so the top
# cannot see the gates that its metal reaches inside a partition, nor the
# metal inside a partition that reaches a top gate. Each partition input
# gets a diode in the first row above its pin (two rows up, since the
# floorplan leaves the row next to the partitions out), and each top gate
# driven by a partition output gets one beside it.
set diode [$db findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc add_diode {block diode net x y} {
    global diode_count
    set inst [odb::dbInst_create $block $diode top_diode_$diode_count]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diode_count
}
set diode_count 0
set input_diodes 0
set gate_diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$iterm isInputSignal]} {
            add_diode $block $diode $net $x [expr {[$box yMax] + 2 * $row_height}]
            incr input_diodes
            continue
        }
        foreach sink [$net getITerms] {
            set gate [$sink getInst]
            if {[$sink isInputSignal] && ![[$gate getMaster] isBlock]} {
                lassign [$gate getLocation] gate_x gate_y
                add_diode $block $diode $net $gate_x $gate_y
                incr gate_diodes
            }
        }
    }
}
puts "partition input diodes $input_diodes, diodes at gates driven by partitions $gate_diodes"
detailed_placement
global_connect

# ROUTING LAYERS
# Signals stay below TopMetal1, whose vias need more than its track pitch
# and gave the partition's detailed router shorts. The keep-out is passed
# round on Metal2 to Metal5, which its obstructions close. Clocks take
# Metal4 and Metal5, as the tree was built for.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# GLOBAL ROUTE
# The router stops with an error while any edge overflows.
pin_access
global_route -congestion_report_file $reports/top_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set setup_routed [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_routed [sta::time_sta_ui [sta::worst_slack_cmd min]]

# REPAIR ON ROUTED PARASITICS
# Repair uses the functional SDC, as after the tree. With no margins here,
# sign-off read the routed top 0.46 ns short of setup on the source router
# (the flow's own report +0.04 ns), 47 ps short of hold on a scan data pin
# whose clock branch detailed routing lengthened, and 11 pins over the slew
# and capacitance limits (top-route-3). Slew and capacitance get 50% of
# margin, since the antenna diodes that detailed routing adds load the long
# nets (30% left 6 pins over the slew limit and 12 over the capacitance
# limit in top-route-6); setup gets 0.5 ns, and hold 0.15 ns,
# since detailed routing moved a gated clock branch of the register file
# by 0.15 ns at the fast corner after a repair at 80 ps (top-route-4).
repair_design -slew_margin 50 -cap_margin 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/top_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.5 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/top_congestion_repair_timing.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.15 -max_buffer_percent 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/top_congestion_repair_hold.rpt
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/top_route_procs.tcl
set mended [mend_hold hold_mend_func 0.15]
puts "hold mending cells $mended"

# ANTENNAS
repair_route_antennas $reports/top_global_route_antennas.txt

# KEEP-OUT
# Every obstruction of the keep-out must still be there.
set obstructions 0
foreach obstruction [$block getObstructions] {
    incr obstructions
}
puts "obstructions $obstructions"

# REPORT
estimate_parasitics -global_routing
set handle [open $reports/global_route_summary.txt w]
puts $handle "partition input diodes $input_diodes, diodes at gates driven by partitions $gate_diodes"
puts $handle "obstructions $obstructions"
puts $handle "hold mending cells $mended"
puts $handle [format "before repair: setup worst slack %.3f ns, hold worst slack %.3f ns" $setup_routed $hold_routed]
close $handle
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $reports/global_route_summary.txt
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $reports/global_route_summary.txt
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/global_route_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/global_route_hold.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $build/9_global_route.odb
