# HOLD MENDING
# repair_timing -hold leaves a few endpoints on nets between the partitions
# and the top's registers at global route (RSZ-0066), whatever their setup
# slack. A delay cell goes in front of each load pin below the margin, in
# rounds with incremental global routing, while the pin keeps 1 ns of setup
# slack in the SDC loaded.
proc mend_hold {prefix margin} {
    set count 0
    for {set round 0} {$round < 3} {incr round} {
        # The path ends are read out first, because an edit of the netlist
        # frees them.
        set loads {}
        foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin slack_max] >= 1.0} {
                lappend loads [get_full_name $pin]
            }
        }
        set inserted 0
        global_route -start_incremental
        foreach load [lsort -unique $loads] {
            set name ${prefix}_$count
            insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $load] -buffer_name $name -net_name $name
            incr count
            incr inserted
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        if {!$inserted} {
            break
        }
    }
    return $count
}
