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
