set build $::env(BUILD_DIR)
set view $::env(VIEW)
set partition $::env(PARTITION_ODB)

source $::env(FLOW_DIR)/corners.tcl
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
# would otherwise count into every arc. Nets carry placement parasitics, so
# the arcs are estimates. The model is written from the partition's clock
# tree database, because without a tree the clk pin drives every register
# directly and its view shows 6.9 pF and no latency, which no top tree can
# drive or balance.
set handle [open $::env(PARTITION_SDC)]
set lines {}
foreach line [split [read $handle] "\n"] {
    if {![string match set_driving_cell* $line]} {
        lappend lines $line
    }
}
close $handle
set sdc $build/interim/mvi_region_func_$corners.sdc
set handle [open $sdc w]
puts $handle [join $lines "\n"]
close $handle
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name mvi_region_$corners -cell_name mvi_region $build/interim/mvi_region_$corners.lib
