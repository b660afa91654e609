set build $::env(BUILD_DIR)

source $::env(FLOW_DIR)/platform.tcl
read_liberty $::env(REGION_LIB)
read_db $build/4_pdn.odb
source $platform/setRC.tcl
read_sdc $::env(FLOW_SDC)

# ROUTING MODEL
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# PLACEMENT
set options [list -density $::env(PLACE_DENSITY) -routability_driven -pad_left 1 -pad_right 1]
if {$::env(TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options
global_connect

write_db $build/5_global_place.odb
