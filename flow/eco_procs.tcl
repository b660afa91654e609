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
        set label [file tail [file rootname $report]]_$count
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

# OVERLOADED DRIVERS
# On extracted nets repair_design finds the capacitance violations but
# buffers by its own estimate of the wires, in which the same nets pass, so
# it can leave them unchanged (region-route-11: 10 nets "repaired", no cell
# changed). Each driver of a signal net over its slew limit, or loaded over
# the given share of its capacitance limit, is sized up within its family,
# or gets a buffer beside it where no larger cell exists. The share leaves
# room for the nets that the round routes again.
proc upsize_overloaded {share report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set_max_capacitance [expr {0.3 * $share}] [current_design]
    report_check_types -max_capacitance -max_slew -violators -no_line_splits > $report
    set_max_capacitance 1000 [current_design]
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set changed {}
    set section ""
    foreach line $lines {
        if {[regexp {^max (capacitance|slew)} $line -> section]} {
            continue
        }
        if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            continue
        }
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {$name eq "" || [dict exists $changed $name]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$output getNet]

        # A load below the share of the driver's own limit stands.
        if {$section eq "capacitance"} {
            set own_report [file rootname $report]_net.txt
            report_check_types -max_capacitance -net [get_nets -of_objects [get_pins [$inst getName]/[[$output getMTerm] getName]]] \
                -no_line_splits > $own_report
            set handle [open $own_report]
            set own [read $handle]
            close $handle
            if {![regexp -line {^\S+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $own -> own_limit own_value own_slack]} {
                error "no capacitance check for the driver of [$net getName] in $own_report"
            }
            if {$own_value < $share * $own_limit} {
                continue
            }
        }

        set master [[$inst getMaster] getName]
        set bigger {}
        if {[regexp {^(.*)_(\d+)$} $master -> family drive]} {
            foreach library [$db getLibs] {
                foreach other [$library getMasters] {
                    if {[regexp "^[string map {. \\.} $family]_(\\d+)\$" [$other getName] -> size] && $size > $drive} {
                        if {$bigger eq "" || $size < [lindex $bigger 0]} {
                            set bigger [list $size [$other getName]]
                        }
                    }
                }
            }
        }
        if {$bigger ne ""} {
            replace_cell [$inst getName] [lindex $bigger 1]
            dict set changed $name [lindex $bigger 1]
        } else {
            lassign [$inst getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            set label [file tail [file rootname $report]]_[dict size $changed]
            insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $label -net_name $label
            dict set changed $name sg13g2_buf_8
        }
    }
    puts "eco: [dict size $changed] overloaded drivers sized up or buffered"
    return [dict size $changed]
}

# BUFFERS ON FAILING PATHS
# Where setup repair stops on RSZ-0074 it leaves its last paths as they are.
# Each sg13g2_buf_1 or buf_2 on a path within the margin is sized to
# sg13g2_buf_4, which needs no new route tree, only its own nets routed
# again. Returns the number of cells sized.
proc size_path_buffers {margin} {
    set sized {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
        foreach point [get_property $path points] {
            set pin_name [get_full_name [get_property $point pin]]
            set slash [string last / $pin_name]
            if {$slash < 0} {
                continue
            }
            set name [string range $pin_name 0 [expr {$slash - 1}]]
            # Repair buffers have plain names; a register's name has brackets.
            if {[string first "\[" $name] >= 0} {
                continue
            }
            set master [get_property [get_cells $name] ref_name]
            if {$master in {sg13g2_buf_1 sg13g2_buf_2} && $name ni $sized} {
                replace_cell $name sg13g2_buf_4
                lappend sized $name
            }
        }
    }
    puts "eco: [llength $sized] buffers on paths within $margin ns sized to sg13g2_buf_4: $sized"
    return [llength $sized]
}
