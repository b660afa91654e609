set build $::env(BUILD_DIR)
set failures {}
set passes {}

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc fail {message} {
    lappend ::failures $message
}

# UTILIZATION
# Cells and macros over the core. The core is sized for 53% once the clock
# tree, hold buffers and timing repair have added about 15% of cell area.
# At placement, before those, the design must therefore lie between 47%
# and 53%.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$utilization < 47.0 || $utilization > 53.0} {
    fail [format "utilization %.1f%% lies outside 47%% to 53%%" $utilization]
} else {
    lappend passes [format "utilization %.1f%%" $utilization]
}

set before [llength $failures]

# PIN SIDES AND LAYERS
# Every input, status and test pin on the north edge, one stretch for each
# interface, the region output on the south edge, all on Metal2 to Metal4.
set interfaces {
    north bist {bist_*}
    north write {wr_*}
    north test {clk rst_n test_mode scan_en scan_in* scan_out*}
    north configuration {cfg_*}
    north timing {tim_*}
    north status {sts_*}
    south output {out_*}
}
set stretches {}
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
            }
        }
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
    if {[llength $boxes] != 1} {
        fail "port $name has [llength $boxes] pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4}} {
        fail "port $name is on $layer"
    }
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } else {
        set side east
    }
    if {$side ne $expected} {
        fail "port $name of the $interface interface is on the $side edge"
        continue
    }
    set x [$box xMin]
    dict set sides $interface $side
    if {[dict exists $stretches $interface]} {
        lassign [dict get $stretches $interface] low high
        dict set stretches $interface [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
        dict set stretches $interface [list $x $x]
    }
}
dict for {interface stretch} $stretches {
    dict for {other span} $stretches {
        if {$other ne $interface && [dict get $sides $other] eq [dict get $sides $interface]
            && [lindex $stretch 0] <= [lindex $span 0] && [lindex $span 0] <= [lindex $stretch 1]} {
            fail "pins of the $other interface lie among those of the $interface interface"
        }
    }
}
if {[llength $failures] == $before} {
    lappend passes "[llength [$block getBTerms]] ports on their sides and layers, [dict size $stretches] interfaces apart"
}
set before [llength $failures]

# MACRO COLUMN
# From south to north: bank 1 (MX, pins up), channel A, bank 0 (R0, pins
# down), bank 3 (MX) back to back with bank 0, channel B, bank 2 (R0), all
# at the west edge of the core.
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -nocase {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
    fail "expected macros of banks 0 to 3, found [dict keys $banks]"
} else {
    set below {}
    set edges {}
    foreach {bank orientation} {1 MX 0 R0 3 MX 2 R0} {
        set inst [dict get $banks $bank]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} {
            fail "bank $bank is [$inst getOrient], expected $orientation"
        }
        if {[$box xMin] != [$core xMin]} {
            fail "bank $bank is not at the west edge of the core"
        }
        if {$below ne "" && [$box yMin] <= [$below yMax]} {
            fail "bank $bank does not lie north of the bank below it"
        }
        lappend edges [$box yMin] [$box yMax]
        set below $box
    }
    lassign $edges low1 high1 low0 high0 low3 high3 low2 high2
    set channel_a [expr {($low0 - $high1) / double($dbu)}]
    set back [expr {($low3 - $high0) / double($dbu)}]
    set channel_b [expr {($low2 - $high3) / double($dbu)}]
    if {$channel_a < 20.0 || $channel_b < 20.0} {
        fail [format "channels of %.2f and %.2f um are narrower than 20 um" $channel_a $channel_b]
    }
    if {$back >= min($channel_a, $channel_b)} {
        fail [format "banks 0 and 3 stand %.2f um apart, not back to back" $back]
    }
    if {[llength $failures] == $before} {
        lappend passes [format "macro pairs face channels of %.2f and %.2f um, backs %.2f um apart" $channel_a $channel_b $back]
    }
}
set before [llength $failures]

# READ REGISTERS
# The register that takes each A_DOUT bit stands beside its bank's pin edge,
# so that the read data needs no repeaters. Two register rows beyond the
# one-row halo and the packing of 64 registers along the pins keep each
# within 50 um of its pin.
set reach 50.0
set far 0
set worst 0.0
foreach bank [lsort [dict keys $banks]] {
    set macro [dict get $banks $bank]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set takers {}
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst eq $macro || ![$load isInputSignal]} {
                    continue
                }
                if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm X] getNet]
                } elseif {[[$load getMTerm] getName] eq "D"} {
                    lappend takers $load
                }
            }
        }
        if {[llength $takers] != 1} {
            fail "[$macro getName]/[[$iterm getMTerm] getName] reaches [llength $takers] registers"
            continue
        }
        set box [[lindex $takers 0] getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0) \
            + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0)) / $dbu}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $reach} {
            incr far
            if {$far <= 5} {
                fail [format "%s lies %.1f um from %s/%s" [[[lindex $takers 0] getInst] getName] $distance \
                    [$macro getName] [[$iterm getMTerm] getName]]
            }
        }
    }
}
if {$far > 5} {
    fail "[expr {$far - 5}] more read registers lie over $reach um from their pins"
}
if {[llength $failures] == $before} {
    lappend passes [format "read registers within %.1f um of their A_DOUT pins (limit %.0f um)" $worst $reach]
}
set before [llength $failures]

# ROUTING LAYERS
# The partition uses Metal1 to TopMetal1. TopMetal2 belongs to the top.
set top_layer [$tech findLayer TopMetal1]
if {[$block getMaxRoutingLayer] > [$top_layer getRoutingLevel]} {
    fail "routing is allowed above TopMetal1"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                fail "net [$net getName] has a shape on [$layer getName]"
                break
            }
        }
    }
}
if {[llength $failures] == $before} {
    lappend passes "routing and supply within Metal1 to TopMetal1"
}
set before [llength $failures]

# SCAN CHAINS
# Eight chains from scan_in[k] through the scan data pins, across repair
# buffers, to a lockup latch clocked by clk (transparent while it is low)
# that drives scan_out[k]. Every scan flop is in exactly one chain, and no
# chain ends on the first stage of a synchronizer.
set handle [open $build/synchronizers.txt]
set synchronizer_flops [string map {[ \\[ ] \\]} [split [string trim [read $handle]] "\n"]]
close $handle
set first_stages [dict create]
set drivers [dict create]
foreach name $synchronizer_flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "synchronizer flop $name is missing"
        continue
    }
    dict set drivers [[$inst findITerm Q] getNet] [join [lrange [split $name .] 0 end-1] .]
}
foreach name $synchronizer_flops {
    set inst [$block findInst $name]
    set prefix [join [lrange [split $name .] 0 end-1] .]
    set source [[$inst findITerm D] getNet]
    if {![dict exists $drivers $source] || [dict get $drivers $source] ne $prefix} {
        dict set first_stages $name 1
    }
}

proc next_element {net} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$pin eq "SCD" || ($pin eq "D" && [$master getName] eq "sg13g2_dllrq_1")} {
            return [$iterm getInst]
        }
        if {[string match sg13g2_buf_* [$master getName]] && $pin eq "A"} {
            set found [next_element [[[$iterm getInst] findITerm X] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set clock [[$block findBTerm clk] getNet]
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
    set previous ""
    while {1} {
        set inst [next_element $net]
        if {$inst eq ""} {
            fail "chain $chain breaks after [expr {$previous eq "" ? "scan_in\[$chain\]" : [$previous getName]}]"
            break
        }
        if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
            if {[[$inst findITerm GATE_N] getNet] ne $clock} {
                fail "lockup latch [$inst getName] of chain $chain is not clocked by clk"
            }
            # Across the port buffer, if there is one.
            set out [[$inst findITerm Q] getNet]
            while {[llength [$out getBTerms]] == 0} {
                set next ""
                foreach iterm [$out getITerms] {
                    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
                        set next [[[$iterm getInst] findITerm X] getNet]
                    }
                }
                if {$next eq ""} {
                    break
                }
                set out $next
            }
            if {[$out getBTerms] ne [$block findBTerm "scan_out\[$chain\]"]} {
                fail "chain $chain ends in [$inst getName], which does not drive scan_out\[$chain\]"
            }
            if {$previous ne "" && [dict exists $first_stages [$previous getName]]} {
                fail "chain $chain ends on synchronizer first stage [$previous getName]"
            }
            break
        }
        if {[dict exists $chained [$inst getName]]} {
            fail "[$inst getName] is in more than one chain or in a loop"
            break
        }
        dict set chained [$inst getName] $chain
        incr length
        set previous $inst
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            fail "scan flop [$inst getName] is in no chain"
        }
    } elseif {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
        fail "flop [$inst getName] has no scan input"
    }
}
if {[llength $failures] == $before} {
    lappend passes "[llength $lengths] scan chains of $lengths flops ($scan_flops scan flops), each ending in a lockup latch"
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
