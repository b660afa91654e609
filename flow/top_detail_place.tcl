set build $::env(BUILD_DIR)

source $::env(FLOW_DIR)/platform.tcl
read_liberty $::env(REGION_LIB)
read_db $build/6_scan_stitch.odb
source $platform/setRC.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
# Buffers on the long nets between the top logic and partitions 2 and 3 are
# put down over the partitions, which have no rows, so they may travel up to
# the partition's half width to reach the north band or a channel.
detailed_placement -max_displacement {2500 500}
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/7_detail_place.odb
write_verilog $build/7_detail_place.v
write_def $build/7_detail_place.def
