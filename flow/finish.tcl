set build $::env(BUILD_DIR)
set reports $build/reports

source $::env(FLOW_DIR)/corners.tcl
read_db $build/10_eco.odb

# NET NAMES
# A net that bears the name of an instance reads as that instance in the
# SPEF's name map: sign-off found no parasitics on seven clock branches to
# which the tree stage had given a buffer and a net of one name
# (grade-pass-4). Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed apart from an instance $renamed"

source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# DATABASE, DEF AND NETLIST
# They are written ahead of extraction, which drops the router's patches.
global_connect
write_db $build/final.odb
write_def $build/final.def
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill_cells $build/final.v

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

set handle [open $reports/final_summary.txt w]
close $handle
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $reports/final_summary.txt
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $reports/final_summary.txt
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/final_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/final_hold.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
