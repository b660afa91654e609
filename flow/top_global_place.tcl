set build $::env(BUILD_DIR)

source $::env(FLOW_DIR)/platform.tcl
read_liberty $::env(REGION_LIB)
read_db $build/4_pdn.odb
source $platform/setRC.tcl
read_sdc $::env(FLOW_SDC)

# ROUTING MODEL
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# PORT BUFFERS
# Each signal port gets a buffer between it and the logic, as the chip's
# integration expects and sign-off's electrical check asks: 132 ports had
# none, 126 of them partition outputs wired straight to the south pins
# (top-route-3). The placer then puts each buffer near its pin.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# PLACEMENT
set options [list -density $::env(PLACE_DENSITY) -routability_driven -pad_left 1 -pad_right 1]
if {$::env(TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options
global_connect

write_db $build/5_global_place.odb
