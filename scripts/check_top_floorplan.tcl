set build $::env(BUILD_DIR)
set failures {}
set passes {}

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc fail {message} {
    lappend ::failures $message
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# DIE
# About 2:1, the height within one row of half the width.
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($height - $width / 2) > 3.78} {
    fail [format "die of %.2f x %.2f um is not 2:1" $width $height]
} else {
    lappend passes [format "die %.2f x %.2f um" $width $height]
}
set before [llength $failures]

# PARTITION ROW
# u_region0 to u_region3 from west to east on one line along the south
# edge, all R0 and fixed, with plain channels of at most 40 um.
set regions {}
for {set index 0} {$index < 4} {incr index} {
    set inst [$block findInst u_region$index]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        fail "partition u_region$index is missing"
        continue
    }
    lappend regions $inst
}
set channels {}
if {[llength $regions] == 4} {
    set previous ""
    foreach inst $regions {
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} {
            fail "[$inst getName] is [$inst getOrient], expected R0"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
        }
        if {$previous ne ""} {
            set last [$previous getBBox]
            if {[$box yMin] != [$last yMin]} {
                fail "[$inst getName] is not in line with [$previous getName]"
            }
            set channel [um [expr {[$box xMin] - [$last xMax]}]]
            if {$channel <= 0 || $channel > 40.0} {
                fail [format "channel of %.2f um between %s and %s is not within 0 to 40 um" $channel [$previous getName] [$inst getName]]
            }
            lappend channels [format %.2f $channel]
        }
        set previous $inst
    }
    set south [um [expr {[[[lindex $regions 0] getBBox] yMin] - [$die yMin]}]]
    if {$south > 25.0} {
        fail [format "partitions stand %.2f um above the south edge, not along it" $south]
    }
}
if {[llength $failures] == $before} {
    lappend passes "partitions R0 in a row, channels $channels um"
}
set before [llength $failures]

# KEEP-OUT
# A square of one eighth of the die height, centred at 40% of the width and
# 80% of the height. It holds no cell and no wire below TopMetal1, is
# covered by a placement blockage and by obstructions on Metal1 to Metal5
# and their vias, and lies at least 50 um above the partitions.
set side [expr {$height / 8}]
set center_x [expr {0.4 * $width}]
set center_y [expr {0.8 * $height}]
set x1 [expr {round(($center_x - $side / 2) * $dbu)}]
set y1 [expr {round(($center_y - $side / 2) * $dbu)}]
set x2 [expr {round(($center_x + $side / 2) * $dbu)}]
set y2 [expr {round(($center_y + $side / 2) * $dbu)}]

proc covers {box} {
    return [expr {[$box xMin] <= $::x1 && [$box yMin] <= $::y1 && [$box xMax] >= $::x2 && [$box yMax] >= $::y2}]
}

set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox]]} {
        set blocked 1
    }
}
if {!$blocked} {
    fail "no placement blockage covers the keep-out"
}
set low_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
foreach layer $low_layers {
    if {$layer ni $obstructed} {
        fail "no obstruction covers the keep-out on $layer"
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
        fail "[$inst getName] lies in the keep-out"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer in $low_layers && [overlaps $box $x1 $y1 $x2 $y2]} {
                fail "[$net getName] has a shape on $layer in the keep-out"
                break
            }
        }
    }
}
set region_top 0
foreach inst $regions {
    set region_top [expr {max($region_top, [[$inst getBBox] yMax])}]
}
set gap [um [expr {$y1 - $region_top}]]
if {$gap < 50.0} {
    fail [format "keep-out lies %.2f um above the partitions, less than 50 um" $gap]
}
if {[llength $failures] == $before} {
    lappend passes [format "keep-out (%.2f, %.2f) to (%.2f, %.2f) clear and obstructed below TopMetal1, %.2f um above the partitions" \
        [um $x1] [um $y1] [um $x2] [um $y2] $gap]
}
set before [llength $failures]

# PINS
# West edge: clocks, resets, test, register port and source input, each
# interface in a stretch of its own. South edge: the outputs of partition p
# under partition p, the shared syncs under partition 0.
set interfaces {
    west clocks {clk_* rst_*}
    west test {test_mode scan_en scan_in* scan_out* scan_phase0}
    west register {reg_*}
    west source {src_*}
}
for {set index 0} {$index < 4} {incr index} {
    set patterns [list out_rgb$index* out_de$index]
    if {$index == 0} {
        lappend patterns out_hsync out_vsync
    }
    lappend interfaces south output$index $patterns
}
set stretches {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set interface ""
    foreach {side label patterns} $interfaces {
        foreach pattern $patterns {
            if {$interface eq "" && [string match $pattern $name]} {
                set interface $label
                set expected $side
            }
        }
    }
    if {$interface eq ""} {
        fail "port $name belongs to no interface"
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        fail "port $name has [llength $boxes] pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        set side east
    }
    if {$side ne $expected} {
        fail "port $name of the $interface interface is on the $side edge"
        continue
    }
    if {$side eq "west"} {
        set position [$box yMin]
    } else {
        set position [$box xMin]
        set index [string index $interface end]
        set region [[lindex $regions $index] getBBox]
        if {$position < [$region xMin] || [$box xMax] > [$region xMax]} {
            fail "port $name does not lie under u_region$index"
        }
    }
    if {[dict exists $stretches $interface]} {
        lassign [dict get $stretches $interface] low high
        dict set stretches $interface [list [expr {min($low, $position)}] [expr {max($high, $position)}] $side]
    } else {
        dict set stretches $interface [list $position $position $side]
    }
}
dict for {interface stretch} $stretches {
    dict for {other span} $stretches {
        if {$other ne $interface && [lindex $span 2] eq [lindex $stretch 2]
            && [lindex $stretch 0] <= [lindex $span 0] && [lindex $span 0] <= [lindex $stretch 1]} {
            fail "pins of the $other interface lie among those of the $interface interface"
        }
    }
}
if {[llength $failures] == $before} {
    lappend passes "[llength [$block getBTerms]] ports on their sides, [dict size $stretches] interfaces apart"
}
set before [llength $failures]

# ROUTING LAYERS AND SUPPLY
# The top routes on Metal1 to TopMetal2. Its own TopMetal1 straps stay off
# the partitions, whose TopMetal1 straps are their supply pins.
set top_layer [$tech findLayer TopMetal2]
if {[$block getMaxRoutingLayer] != [$top_layer getRoutingLevel]} {
    fail "the top layer for routing is not TopMetal2"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            foreach inst $regions {
                set region [$inst getBBox]
                if {[overlaps $box [$region xMin] [$region yMin] [$region xMax] [$region yMax]]} {
                    fail "[$net getName] has a TopMetal1 strap over [$inst getName]"
                    break
                }
            }
        }
    }
}
if {[llength $failures] == $before} {
    lappend passes "routing up to TopMetal2, no top TopMetal1 strap over a partition"
}
set before [llength $failures]

# SCAN CHAINS
# Chain k runs from scan_in[k] through the top's scan flops to the lockup
# latch gen_scan_lockup[k], clocked by core_clk, then through partitions 0
# to 3 and a test mode gate to scan_out[k]. Every top scan flop is in
# exactly one chain, and the test clock divider has no scan flop.
proc through_buffers {net} {
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {([string match sg13g2_buf_* [[$inst getMaster] getName]] && $pin eq "A") ||
                ([string match {gen_scan_gate*.u_scan_gate.u_cell} [$inst getName]] && $pin eq "B")} {
                set next [[$inst findITerm X] getNet]
            }
        }
        if {$next eq ""} {
            return $net
        }
        set net $next
    }
}

proc next_element {net} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_dllrq_1")} {
            return [$iterm getInst]
        }
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && $pin eq "A"} {
            set found [next_element [[[$iterm getInst] findITerm X] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set chained [dict create]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set ended 0
    while {1} {
        set inst [next_element $net]
        if {$inst eq ""} {
            fail "chain $chain breaks after $length top flops"
            break
        }
        if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
            if {[$inst getName] ne "gen_scan_lockup\\\[$chain\\\].u_lockup_latch.u_cell"} {
                fail "chain $chain ends in [$inst getName]"
            }
            set ended 1
            set net [[$inst findITerm Q] getNet]
            break
        }
        if {[dict exists $chained [$inst getName]]} {
            fail "[$inst getName] is in more than one chain or in a loop"
            break
        }
        dict set chained [$inst getName] $chain
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
    if {!$ended} {
        continue
    }
    foreach inst $regions {
        if {[through_buffers $net] ne [[$inst findITerm "scan_in\[$chain\]"] getNet]} {
            fail "chain $chain does not enter [$inst getName] at scan_in\[$chain\]"
            break
        }
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    }
    if {[through_buffers $net] ne [[$block findBTerm "scan_out\[$chain\]"] getNet]} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
        if {[string match u_test_clocking.* [$inst getName]]} {
            fail "divider flop [$inst getName] is a scan flop"
        }
        if {![dict exists $chained [$inst getName]]} {
            fail "scan flop [$inst getName] is in no chain"
        }
    } elseif {[string match sg13g2_df* $master] && ![string match u_test_clocking.* [$inst getName]]} {
        fail "flop [$inst getName] has no scan input"
    }
}
if {[llength $failures] == $before} {
    lappend passes "[llength $lengths] top segments of $lengths flops ($scan_flops scan flops), each through its lockup latch and partitions 0 to 3"
}

foreach pass $passes {
    puts "PASS $pass"
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
