set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set views $build/views

source $::env(FLOW_DIR)/corners.tcl
if {[info exists ::env(REGION_LIB)]} {
    read_liberty $::env(REGION_LIB)
}
read_db $build/final.odb
source $platform/setRC.tcl

# LEF
if {$::env(ABSTRACT) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# CONSTRAINTS
# The view is written from the sign-off SDC without its driving cell,
# because write_timing_model would count that cell's delay into every arc
# that starts at the clock port.
set handle [open $::env(SIGNOFF_SDC)]
set lines {}
foreach line [split [read $handle] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend lines $line
    }
}
close $handle
set sdc $build/abstract_$corners.sdc
set handle [open $sdc w]
puts $handle [join $lines "\n"]
close $handle

read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# TIMING VIEW
# write_timing_model counts the clock's source latency into the model, so
# it is set to zero. The tree's own insertion delay stays in the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corners -cell_name $design $views/${design}_$corners.lib
