set build $::env(BUILD_DIR)
set reports $build/reports
set mode $::env(MODE)
set round $::env(ECO_ROUND)

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
if {[llength $corners] > 1} {
    read_liberty -corner slow $::env(REGION_LIB)
    read_liberty -corner fast $::env(REGION_LIB_FAST)
} else {
    read_liberty [expr {$corners eq "fast" ? $::env(REGION_LIB_FAST) : $::env(REGION_LIB)}]
}
read_db $::env(ECO_ODB)
source $platform/setRC.tcl
read_corner_parasitics $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/mvi_top/$mode.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before [worst_slacks]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/eco_${round}_timing_before.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/eco_${round}_hold_before.txt

# ROUTING LAYERS
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# REPAIR
# As in the partition's ECO, the changed nets have no wire until they are
# routed. The test modes come one corner to a session, because with two
# corners loaded their phases' generated clocks take the slow latency up to
# their registers at the fast corner too.
#
# The new cells are sized without wires (EST-0027), so the buffers below
# sg13g2_buf_8 and the delay cells are barred from the limit and setup
# repairs. In grade-pass-5 repair_design split six drivers that the antenna
# diodes of the global route stage had put over the fanout limit of 8 with
# sg13g2_buf_1 and buf_2 cells, which drove up to 330 fF once routed; the
# func round after the test modes read -1.636 ns, and sign-off -0.993 ns of
# setup in the source router. With buf_1 and buf_2 barred it took
# sg13g2_dlygate4sd3_1 cells, 1.5 ns each, and the func round read
# -2.601 ns (grade-pass-6). The fanout violators are written before the
# repair.
set small_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_buf_4 */sg13g2_dlygate*}]
set terminals [net_terminals $block]
set placed_masters [instance_masters $block]
remove_fillers
set cells_before [llength [$block getInsts]]
report_check_types -max_fanout -violators > $reports/eco_${round}_fanout.txt
global_route -start_incremental
set_dont_use $small_buffers
repair_design -slew_margin 20 -cap_margin 20
upsize_overloaded 0.9 $reports/eco_${round}_overloaded.txt
set mended [mend_electrical $reports/eco_${round}_limits.txt]
# A repair that stops on RSZ-0074 is caught as in the partition's ECO, and
# sizing alone goes on from there (in grade-pass-7 the last func round
# stopped at -0.025 ns on a placement buffer's net); the small buffers on
# the paths that are still within the margin are then sized up.
set repair_stop ""
if {[catch {repair_timing -setup -setup_margin 0.1 -repair_tns 100} message]} {
    set repair_stop "setup repair stopped: $message"
    puts $repair_stop
    if {[catch {repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering} message]} {
        set repair_stop "$repair_stop; sizing stopped: $message"
    } else {
        set repair_stop "$repair_stop, then sized only"
    }
    # In grade-pass-8 both stopped on the net of place5380, and sign-off
    # read -0.068 ns through rebuffer8057, place5381 and place5380, all
    # sg13g2_buf_1.
    set repair_stop "$repair_stop; [size_path_buffers 0.1] path buffers sized up"
}
unset_dont_use $small_buffers
if {[catch {repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5} message]} {
    set repair_stop [string trimleft "$repair_stop; hold repair stopped: $message" {; }]
    puts "hold repair stopped: $message"
}
place_changed_cells $block
set added [expr {[llength [$block getInsts]] - $cells_before}]

# STALE WIRES
set nets [changed_nets $block $terminals]
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set after [worst_slacks]
puts "eco $round: [llength $nets] nets to route again"

# FILL
# Plain fill cells go in ahead of routing, as in the detailed route stage.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ROUTE
global_route -end_incremental -congestion_report_file $reports/eco_${round}_congestion.rpt
set drc_report $reports/eco_${round}_drc.rpt
set route_options [list -output_drc $drc_report -output_maze $build/eco_maze.log -drc_report_iter_step 5 -verbose 1]
set rounds 0
if {[llength $nets]} {
    detailed_route {*}$route_options
    while {[check_antennas] && $rounds < 3} {
        remove_fillers
        repair_antennas sg13g2_antennanp
        filler_placement $fill_cells
        global_connect
        detailed_route {*}$route_options
        incr rounds
    }
} else {
    close [open $drc_report w]
}
set antenna_nets [check_antennas -report_file $reports/eco_${round}_antennas.txt]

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
