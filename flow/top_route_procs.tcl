# HOLD MENDING
# repair_timing -hold leaves a few endpoints on nets between the partitions
# and the top's registers at global route (RSZ-0066), whatever their setup
# slack. A delay cell goes in front of each load pin below the margin, in
# rounds with incremental global routing, while the pin keeps 1 ns of setup
# slack in the SDC loaded.
# With a third argument, only paths from those start points are mended.
proc mend_hold {prefix margin {from {}}} {
    set count 0
    set start [expr {[llength $from] ? [list -from $from] : {}}]
    for {set round 0} {$round < 3} {incr round} {
        # The path ends are read out before any other query or edit, either
        # of which frees them.
        set pins {}
        foreach end [find_timing_paths {*}$start -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
            lappend pins [get_full_name [get_property $end endpoint]]
        }
        set loads {}
        foreach pin [lsort -unique $pins] {
            if {[string first / $pin] >= 0 && [get_property [get_pins $pin] slack_max] >= 1.0} {
                lappend loads $pin
            }
        }
        set inserted 0
        global_route -start_incremental
        foreach load $loads {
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

# ANTENNAS
# The test clock paths are held from repair since the tree, but a diode on
# them changes no balance, so the hold is lifted for the diode repair.
proc repair_route_antennas {report} {
    set held_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            lappend held_nets $net
            $net setDoNotTouch 0
        }
    }
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
    check_placement -verbose
    return [check_antennas -report_file $report]
}

# REBUFFER CHAINS
# The setup repair can string dozens of sg13g2_buf_1 rebuffer cells on one
# path and then fail on it (53 on miss_count[1] after placement and 24 on
# drop_count[12] after the tree in top-grade-1 and -2). Every rebuffer cell
# that drives or is driven by another one is removed, so that the repair can
# start that path again. Returns the number removed.
proc remove_rebuffer_chains {} {
    set chain {}
    foreach inst [[ord::get_db_block] getInsts] {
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
    if {[dict size $chain]} {
        remove_buffers {*}[dict keys $chain]
    }
    return [dict size $chain]
}
