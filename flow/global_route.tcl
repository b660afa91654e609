set build $::env(BUILD_DIR)
set reports $build/reports

source $::env(FLOW_DIR)/corners.tcl
read_db $build/8_cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc cell_area {block dbu {pattern *}} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [string match $pattern [$inst getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}
set area_tree [cell_area $block $dbu]
set hold_tree [cell_area $block $dbu hold*]

# PORT DIODES
# The abstract LEF of the partition carries no antenna values, so the top
# cannot see the metal it adds to a net that enters here. Every input but
# the clock gets a diode in the row below its pin.
set diode [$db findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "clk"} {
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] > [$core yMax]} {
        set y [expr {[$core yMax] - $row_height}]
    } else {
        set y [$core yMin]
    }
    set inst [odb::dbInst_create $block $diode port_diode_$count]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
}
puts "port diodes $count"
detailed_placement
global_connect

# ROUTING LAYERS
# The horizontal layers keep all their tracks. Over the macros only Metal5
# runs east to west, between straps 6.3 um apart, and the mouths of the
# channels between banks overflowed with any derating there.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.0

# MACRO COVER
# Metal4 is closed over the macros, so that nets cross them on TopMetal1.
# Their supply pins there are 2.81 um wide at a 5.62 um pitch, and the
# detailed router left over a thousand shorts to them in the gaps. A band
# of 2 um beside the signal pins stays open, because the router reaches
# some of those Metal2 pins from above and shorted to a full cover. The
# obstructions are removed again after detailed routing.
set metal4 [[$db getTech] findLayer Metal4]
set margin [expr {2 * $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pins_low [$box yMax]
    set pins_high [$box yMin]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            set pins_low [expr {min($pins_low, [$pin yMin])}]
            set pins_high [expr {max($pins_high, [$pin yMax])}]
        }
    }
    if {$pins_high - [$box yMin] < [$box yMax] - $pins_low} {
        set low [expr {$pins_high + $margin}]
        set high [$box yMax]
    } else {
        set low [$box yMin]
        set high [expr {$pins_low - $margin}]
    }
    odb::dbObstruction_create $block $metal4 [$box xMin] $low [$box xMax] $high
}

# CLOCK NET RULES
# The tree's non-default rules widen the spacing of its upper nets. The
# router dropped them one at a time at the channel mouths without clearing
# the overflow, so they are taken off before routing.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# GLOBAL ROUTE
# The router stops with an error while any edge overflows.
pin_access
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED PARASITICS
# The margins cover the step from the router's estimate to the extracted
# parasitics. In run region-route-5 a cell met its capacitance limit here
# and drove 237 fF after detailed routing, setup fell from -0.04 to -0.58 ns
# and the hold at the macro address pins from +0.02 to -0.13 ns. A hold
# margin of 0.15 ns put six delay cells on a write data path to a macro and
# left it 0.53 ns short of setup, so hold keeps 0.05 ns.
repair_design -slew_margin 30 -cap_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.05 -max_buffer_percent 10 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
set area_repair [cell_area $block $dbu]

# AREA RECOVERY
# Cells on paths with positive slack are downsized short of a setup miss.
# The delay cells count as buffers, and the recovery once swapped a buffer
# of the reset tree for an sg13g2_dlygate4sd3_1 on a long wire, which took
# 2.1 ns once routed and missed recovery by 2.9 ns (grade-pass-3), so they
# are kept out of it.
estimate_parasitics -global_routing
global_route -start_incremental
# The reset tree, sized at the clock tree stage, is kept as it is.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
set_dont_use $delay_cells
source $::env(FLOW_DIR)/reset_tree.tcl
lassign [reset_tree $block] reset_buffers reset_roots
set kept [lmap inst [concat $reset_buffers $reset_roots] {get_cells [$inst getName]}]
set_dont_touch $kept
repair_timing -recover_power 100 -verbose
unset_dont_touch $kept
unset_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_recover_power.rpt
set area_recovered [cell_area $block $dbu]

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.txt

# REPORT
estimate_parasitics -global_routing
set handle [open $reports/global_route_summary.txt w]
puts $handle "port diodes $count"
set area_final [cell_area $block $dbu]
set hold_final [cell_area $block $dbu hold*]
puts $handle [format "cell area from the tree %.1f um2, after repair %.1f um2, after recovery %.1f um2, final %.1f um2" \
    $area_tree $area_repair $area_recovered $area_final]
puts $handle [format "area recovered by downsizing %.1f um2" [expr {$area_repair - $area_recovered}]]
puts $handle [format "hold cells %.1f um2 from the tree, %.1f um2 now (%.2f%% of cell area)" \
    $hold_tree $hold_final [expr {100.0 * $hold_final / $area_final}]]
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
