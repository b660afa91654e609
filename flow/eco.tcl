set build $::env(BUILD_DIR)
set reports $build/reports
set constraints $::env(CONSTRAINTS_DIR)

source $::env(FLOW_DIR)/corners.tcl
read_db $build/10_detail_route.odb
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTED PARASITICS
# The routed nets keep their extracted parasitics through the repair, and
# the nets that the repair changes are estimated from placement.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_input.spef
read_spef $build/eco_input.spef

# PLACEMENT BEFORE THE REPAIR
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers

# FUNCTIONAL MODE
# Slew and capacitance are repaired with 20% margin, because the extraction
# here is lighter than the sign-off one. Reading a second mode's SDC after
# the repair crashed OpenSTA on a stale reference pin of the port budgets,
# so the test modes are not repaired here.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.0
global_route -start_incremental
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
set_propagated_clock [all_clocks]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a cell that is new, moved or resized loses its wires.
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed cells new, moved or resized, [dict size $nets] nets to route again"

# MACRO COVER
# As in global routing, Metal4 is closed over the macros apart from the band
# beside their signal pins while the changed nets are routed.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set margin [expr {2 * $dbu}]
set covers {}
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
    lappend covers [odb::dbObstruction_create $block $metal4 [$box xMin] $low [$box xMax] $high]
}

# ROUTE
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set route_options [list -output_drc $reports/eco_drc.rpt -output_maze $build/eco_maze.log \
    -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route {*}$route_options
    incr rounds
}
set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
foreach cover $covers {
    odb::dbObstruction_destroy $cover
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# REPORT
set handle [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set handle [open $reports/eco_summary.txt w]
puts $handle "cells new, moved or resized $changed, nets routed again [dict size $nets]"
puts $handle "router violations $violations"
puts $handle "antenna repair rounds $rounds, nets with antenna violations $antenna_nets"
close $handle
if {$violations > 0} {
    write_db $build/10_eco_failed.odb
    error "ECO route ends with $violations violations"
}

write_db $build/10_eco.odb
