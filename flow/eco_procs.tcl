# PARASITICS
# Each corner reads its own copy of the extraction (flow/extract.tcl).
proc read_corner_parasitics {spef} {
    global corners
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner [file rootname $spef]_$corner.spef
        }
    } else {
        read_spef [file rootname $spef]_$corners.spef
    }
}

# NET TERMINALS
# Each signal and clock net by its pins, with the master, place and
# orientation of every instance on it.
proc net_terminals {block} {
    set terminals [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list [$bterm getName]]
        }
        dict set terminals [$net getName] [lsort $pins]
    }
    return $terminals
}

# Nets that are new, or whose pins changed, moved or were swapped.
proc changed_nets {block before} {
    set changed {}
    dict for {name pins} [net_terminals $block] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed [$block findNet $name]
        }
    }
    return $changed
}

# PLACEMENT
# Only new and resized cells are placed again: every other cell is locked
# for the legalizer and gets its own status back afterwards.
proc place_changed_cells {block} {
    global placed_masters
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed_masters $name] || [dict get $placed_masters $name] ne [[$inst getMaster] getName]} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status in {PLACED LEGAL SUGGESTED}} {
            lappend held $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    check_placement -verbose
}

proc instance_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# TIMING SUMMARY
proc worst_slacks {} {
    format "setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# ELECTRICAL MENDING
# repair_design counts the routed nets over their slew and capacitance
# limits but buffers none whose load is mostly routed wire, since it sees no
# wire on the pieces it would split (23 such nets in a functional round of
# top-eco-1). A driver over its limit gets a sg13g2_buf_8 beside it, which
# takes over the whole net, and an input over its slew limit gets a
# sg13g2_buf_4 beside it, which drives that pin alone. Clock and held nets
# are left alone.
proc mend_electrical {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set pins {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name] && $name ni $pins} {
            lappend pins $name
        }
    }
    close $handle
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach name $pins {
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set label mend_electrical_$count
        if {[get_property $pin direction] eq "output"} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -location $location \
                -buffer_name $label -net_name $label
        } else {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location $location \
                -buffer_name $label -net_name $label
        }
        incr count
    }
    return $count
}
