set build $::env(BUILD_DIR)
set reports $build/reports
set mode $::env(MODE)
set round $::env(ECO_ROUND)

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
read_db $::env(ECO_ODB)
source $platform/setRC.tcl
read_corner_parasitics $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [worst_slacks]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/eco_${round}_timing_before.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/eco_${round}_hold_before.txt

# ROUTING LAYERS
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.0

# REPAIR
# The routed nets keep their extracted parasitics, and the nets that the
# repair makes or changes have no wire until they are routed (EST-0027).
# The setup margin covers that.
set terminals [net_terminals $block]
set placed_masters [instance_masters $block]
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
upsize_overloaded 0.9 $reports/eco_${round}_overloaded.txt
set mended [mend_electrical $reports/eco_${round}_limits.txt]
# The repair can stop on a net whose incremental route tree it cannot
# rebuild (RSZ-0074, on a buffer that an earlier round put in, in
# grade-pass-3). The round then keeps what it has changed, goes on with
# hold, and the stop is written to the summary; sign-off reads the result.
set repair_stop ""
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.1}]
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100} message]} {
    set repair_stop "setup repair stopped: $message"
    puts $repair_stop
    if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering} message]} {
        set repair_stop "$repair_stop; sizing stopped: $message"
    } else {
        set repair_stop "$repair_stop, then sized only"
    }
}
if {[catch {repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5} message]} {
    set repair_stop [string trimleft "$repair_stop; hold repair stopped: $message" {; }]
    puts "hold repair stopped: $message"
}
place_changed_cells $block
set added [expr {[llength [$block getInsts]] - $cells_before}]

# STALE WIRES
# Every net whose pins changed loses its detailed wires, and global routing
# gives it new guides.
set nets [changed_nets $block $terminals]
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set after [worst_slacks]
puts "eco $round: [llength $nets] nets to route again"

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
global_route -end_incremental -congestion_report_file $reports/eco_${round}_congestion.rpt
set drc_report $reports/eco_${round}_drc.rpt
set route_options [list -output_drc $drc_report -output_maze $build/eco_maze.log \
    -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1]
set rounds 0
if {[llength $nets]} {
    detailed_route {*}$route_options
    while {[check_antennas] && $rounds < 3} {
        repair_antennas sg13g2_antennanp
        detailed_route {*}$route_options
        incr rounds
    }
} else {
    close [open $drc_report w]
}
set antenna_nets [check_antennas -report_file $reports/eco_${round}_antennas.txt]
foreach cover $covers {
    odb::dbObstruction_destroy $cover
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# REPORT
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set handle [open $reports/eco_summary.txt a]
puts $handle "round $round, $mode, [join $corners { and }]"
puts $handle "  before: $before"
puts $handle "  after repair, changed nets without wires: $after"
if {$repair_stop ne ""} {
    puts $handle "  $repair_stop"
}
puts $handle "  cells added $added, $mended of them at pins over their limits, nets routed again [llength $nets]"
puts $handle "  router violations $violations"
puts $handle "  antenna repair rounds $rounds, nets with antenna violations $antenna_nets"
close $handle
if {$violations > 0} {
    write_db $build/10_eco_failed.odb
    error "ECO route ends with $violations violations"
}

write_db $::env(ECO_OUTPUT)
