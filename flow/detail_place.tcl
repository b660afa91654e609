set build $::env(BUILD_DIR)

source $::env(FLOW_DIR)/platform.tcl
read_db $build/6_scan_stitch.odb
source $platform/setRC.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Drivers are sized here, with ideal clocks, so that the placed database is
# judged as the tree stage will start from. The SRAM read into the crossbar
# stays about 0.3 ns short until the tree gives the macros their lead.
repair_timing -setup -repair_tns 100

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/7_detail_place.odb
write_verilog $build/7_detail_place.v
write_def $build/7_detail_place.def
