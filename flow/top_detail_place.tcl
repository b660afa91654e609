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
detailed_placement

# TIMING REPAIR
# The second pass repairs what legalization of the first pass's buffers and
# resized cells undid.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# LEGALIZATION
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/7_detail_place.odb
write_verilog $build/7_detail_place.v
write_def $build/7_detail_place.def
