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

# REBUFFER CHAINS
# The setup repair can string dozens of sg13g2_buf_1 rebuffer cells on one
# path and then fail on it: u_reg_file.miss_count[1] sat behind 53 of them,
# -1.222 ns, in top-grade-1. Every rebuffer cell that drives or is driven by
# another one is removed, and the repair runs once more.
set block [ord::get_db_block]
set chain {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [string match rebuffer* [$neighbour getName]]} {
                dict set chain [$inst getName] 1
            }
        }
    }
}
puts "rebuffer chain cells removed [dict size $chain]"
if {[dict size $chain]} {
    remove_buffers {*}[dict keys $chain]
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100
    detailed_placement
}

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
