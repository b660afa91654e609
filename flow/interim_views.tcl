set build $::env(BUILD_DIR)
set view $::env(VIEW)
set partition $::env(PARTITION_ODB)

source $::env(FLOW_DIR)/platform.tcl
read_db $partition
source $platform/setRC.tcl

# ABSTRACT
# The placed partition stands in for the routed one until its own views
# exist. Pins, supply straps and obstructions are final at placement.
if {$view eq "lef"} {
    write_abstract_lef $build/interim/mvi_region.lef
    exit
}

# TIMING MODEL
# Written from the functional SDC without its driving cell, which the model
# would otherwise count into every arc. Clocks are ideal and nets carry
# placement parasitics, so the arcs are estimates.
set handle [open $::env(PARTITION_SDC)]
set lines {}
foreach line [split [read $handle] "\n"] {
    if {![string match set_driving_cell* $line]} {
        lappend lines $line
    }
}
close $handle
set sdc $build/interim/mvi_region_func.sdc
set handle [open $sdc w]
puts $handle [join $lines "\n"]
close $handle
read_sdc $sdc
estimate_parasitics -placement
write_timing_model -library_name mvi_region_slow -cell_name mvi_region $build/interim/mvi_region_slow.lib
