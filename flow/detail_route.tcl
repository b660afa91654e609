set build $::env(BUILD_DIR)
set reports $build/reports

source $::env(FLOW_DIR)/corners.tcl
read_db $build/9_global_route.odb
source $platform/setRC.tcl

# DETAILED ROUTE
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set route_options [list -output_drc $reports/detail_route_drc.rpt -output_maze $build/maze.log \
    -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1]
detailed_route {*}$route_options

# MARKER REPAIR
# The last few markers sit in stubborn tiles at the macro pin edges, where
# each further iteration took six minutes without a change. The signal nets
# named in the markers lose their wires and are routed again from the
# global route, up to three rounds.
proc marker_nets {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $names} {
            lappend names $name
        }
    }
    return $names
}
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
    set names [marker_nets $reports/detail_route_drc.rpt]
    if {![llength $names]} {
        break
    }
    puts "marker repair round $round: [llength $names] nets"
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "marker net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_options
}

# ANTENNAS
# Each round of diode repair routes the changed nets again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route {*}$route_options
    incr rounds
}
set antenna_nets [check_antennas -report_file $reports/detail_route_antennas.txt]

# MACRO COVER
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal4"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# FILL
# Plain fill cells only, because the decap cells break M1.b beside the
# routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# REPORT
set handle [open $reports/detail_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set handle [open $reports/detail_route_summary.txt w]
puts $handle "router violations $violations"
puts $handle "antenna repair rounds $rounds, nets with antenna violations $antenna_nets"
close $handle
if {$violations > 0} {
    write_db $build/10_detail_route_failed.odb
    error "detailed route ends with $violations violations"
}

write_db $build/10_detail_route.odb
