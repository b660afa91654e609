set build $::env(BUILD_DIR)

source $::env(FLOW_DIR)/platform.tcl
read_db $build/4_pdn.odb
source $platform/setRC.tcl
read_sdc $::env(FLOW_SDC)

# ROUTING MODEL
# The congestion estimate uses the layers and derating planned for routing.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# CHANNEL DENSITY
# The placer filled the channels between the banks with window logic to
# about 47%, and the nets of that logic overflowed the east mouths of the
# channels in global routing (run region-route-4). A partial blockage holds
# each channel to 30%, which leaves room for the banks' own registers
# (about 14% of the channel) and their buffers. It steers global placement
# only and is removed before legalization.
set block [ord::get_db_block]
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_bank(\d)} [$inst getName] -> number]} {
        dict set banks $number [$inst getBBox]
    }
}
set channel_blockages {}
foreach {south_bank north_bank} {1 0 3 2} {
    set south [dict get $banks $south_bank]
    set north [dict get $banks $north_bank]
    set blockage [odb::dbBlockage_create $block [$south xMin] [$south yMax] [$south xMax] [$north yMin]]
    $blockage setMaxDensity 30
    lappend channel_blockages $blockage
}

# PORT BUFFERS
# Each signal port but the clock gets a buffer between it and the logic, as
# the top's integration expects and sign-off's electrical check asks: 50
# ports had none, the registered outputs, the lockup latches on scan_out,
# rst_n and test_mode (region-route-7). The placer then puts each buffer near
# its pin.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# PLACEMENT
# Timing-driven placement can crash on this kit once scan flops are in the
# netlist, so a make variable can switch it off.
set options [list -density $::env(PLACE_DENSITY) -routability_driven -pad_left 1 -pad_right 1]
if {$::env(TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}
global_connect

write_db $build/5_global_place.odb
