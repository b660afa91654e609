set build $::env(BUILD_DIR)
set reports $build/reports

source $::env(FLOW_DIR)/corners.tcl
read_liberty -corner slow $::env(REGION_LIB)
read_liberty -corner fast $::env(REGION_LIB_FAST)
read_db $build/9_global_route.odb
source $platform/setRC.tcl

# FILL
# Plain fill cells only, placed ahead of routing, because the decap cells
# break M1.b beside the routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set route_options [list -output_drc $reports/top_detail_route_drc.rpt -output_maze $build/maze.log \
    -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# Each round of diode repair routes the changed nets again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_options
    incr rounds
}
set antenna_nets [check_antennas -report_file $reports/top_detail_route_antennas.txt]

# REPORT
set handle [open $reports/top_detail_route_drc.rpt]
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
