set design $::env(DESIGN)
set failures {}
set passes {}
set notes {}

proc fail {message} {
    lappend ::failures $message
}

proc finish {} {
    foreach pass $::passes {
        puts "PASS $pass"
    }
    foreach note $::notes {
        puts "NOTE $note"
    }
    foreach failure $::failures {
        puts "FAIL $failure"
    }
    exit [expr {[llength $::failures] > 0}]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

proc bottom_layer {shape} {
    if {![$shape isVia]} {
        return [$shape getTechLayer]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [expr {[string match *dbShape* $shape] ? [$shape getVia] : [$shape getBlockVia]}]
    }
    return [$via getBottomLayer]
}

# INPUTS
if {$design ni {mvi_region mvi_top}} {
    fail "DESIGN is '$design', not mvi_region or mvi_top"
    finish
}
set inputs [list CHECK_ODB]
if {$design eq "mvi_top"} {
    lappend inputs REGION_LIB CHECK_SDC CHECK_SPEF POWER_SOURCES SIGNOFF_CONFIG
}
foreach name $inputs {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    } elseif {$name eq "CHECK_SPEF" && $::env($name) eq "placement"} {
        continue
    } elseif {![file isfile $::env($name)]} {
        fail "$name $::env($name) does not exist"
    }
}
if {[llength $failures]} {
    finish
}

set ::env(CORNERS) slow
source $::env(FLOW_DIR)/corners.tcl
if {$design eq "mvi_top"} {
    read_liberty $::env(REGION_LIB)
}
read_db $::env(CHECK_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# ROUTED DATABASE
# Several checks below would pass on a database without wires, so every
# signal net with two or more pins must be routed. CHECK_UNROUTED=1 lets
# the script run on an earlier stage, and the run then says so.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted} {
    set line "$::env(CHECK_ODB) has $unrouted signal nets without wires"
    if {[info exists ::env(CHECK_UNROUTED)] && $::env(CHECK_UNROUTED) eq "1"} {
        lappend notes "$line, so these are not final figures"
    } else {
        fail $line
        finish
    }
}

# CELL AREA AND HOLD BUFFERS
# Hold repair names its buffers hold*, and takes the delay cells. Either
# counts as a hold buffer. Fill is left out of the cell area.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_cells
        }
    }
}
if {$cell_area <= 0.0} {
    fail "no standard cell found"
    finish
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set line [format "hold buffers %d cells, %.1f um2, %.2f%% of %.1f um2 of cells (under 10%%)" \
    $hold_cells $hold_area $hold_share $cell_area]
if {$hold_share >= 10.0} {
    fail $line
} else {
    lappend passes $line
}

# UTILIZATION
# Cells and macros over the core. The core is sized for 53% once the clock
# tree and repair have added their allowance of 15% of cell area, so the
# final figure must not exceed 53%. The lower bound is the floorplan check's
# figure before the tree.
if {$design eq "mvi_region"} {
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set line [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), 47%% to 53%%" \
        $utilization $cell_area $macro_area $core_area]
    if {$utilization < 47.0 || $utilization > 53.0} {
        fail $line
    } else {
        lappend passes $line
    }
}

# PIN SIDES
# Partition: inputs on the north edge, the region output on the south.
# Top: clocks, resets, test, register port and source input on the west,
# the outputs of partition p on the south edge under partition p.
if {$design eq "mvi_region"} {
    set sides {out_* south * north}
} else {
    set sides {clk_* west rst_* west test_mode west scan_* west reg_* west src_* west out_* south}
}
set before [llength $failures]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {$expected eq ""} {
        fail "port $name belongs to no edge"
        continue
    }
    if {[llength $boxes] != 1} {
        fail "port $name has [llength $boxes] pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    if {$side ne $expected} {
        fail "port $name is on the $side edge, not the $expected"
        continue
    }
    incr ports
    if {$design eq "mvi_top" && $side eq "south"} {
        if {![regexp {^out_(?:rgb|de)(\d)} $name -> index]} {
            set index 0
        }
        set region [$block findInst u_region$index]
        if {$region eq "NULL"} {
            fail "port $name has no partition u_region$index above it"
        } elseif {[$box xMin] < [[$region getBBox] xMin] || [$box xMax] > [[$region getBBox] xMax]} {
            fail "port $name does not lie under u_region$index"
        }
    }
}
if {[llength $failures] == $before} {
    lappend passes "$ports signal ports on their edges"
}

if {$design eq "mvi_region"} {
    finish
}

# CHANNELS
set regions {}
for {set index 0} {$index < 4} {incr index} {
    set inst [$block findInst u_region$index]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        fail "partition u_region$index is missing"
        finish
    }
    lappend regions $inst
}
set before [llength $failures]
set channels {}
foreach west [lrange $regions 0 end-1] east [lrange $regions 1 end] {
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend channels [format %.2f $channel]
    if {$channel <= 0.0 || $channel > 40.0} {
        fail [format "channel between %s and %s is %.2f um, not within 0 to 40 um" [$west getName] [$east getName] $channel]
    }
}
if {[llength $failures] == $before} {
    lappend passes "channels $channels um (at most 40)"
}

# KEEP-OUT
# A square of one eighth of the die height, centred at 40% of the width and
# 80% of the height. No cell may touch it, and no wire or via below
# TopMetal1. TopVia1 counts, because its bottom lies on Metal5.
set side [expr {[um [$die dy]] / 8.0}]
set centre_x [expr {[um [$die xMin]] + 0.4 * [um [$die dx]]}]
set centre_y [expr {[um [$die yMin]] + 0.8 * [um [$die dy]]}]
set x1 [expr {round(($centre_x - $side / 2) * $dbu)}]
set y1 [expr {round(($centre_y - $side / 2) * $dbu)}]
set x2 [expr {round(($centre_x + $side / 2) * $dbu)}]
set y2 [expr {round(($centre_y + $side / 2) * $dbu)}]
set limit [[$tech findLayer TopMetal1] getRoutingLevel]
set before [llength $failures]
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
        fail "[$inst getName] lies in the keep-out"
    }
}
set offenders {}
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
    set inside ""
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {$inside eq "" && [$paths getNextPath $path]} {
            while {$inside eq "" && [$paths getNextShape $item]} {
                set shape [odb::dbWirePathShape_shape_get $item]
                set layer [bottom_layer $shape]
                if {[$layer getRoutingLevel] < $limit && [overlaps $shape $x1 $y1 $x2 $y2]} {
                    set inside [$layer getName]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {$inside ne ""} {
                break
            }
            set layer [bottom_layer $box]
            if {[$layer getRoutingLevel] < $limit && [overlaps $box $x1 $y1 $x2 $y2]} {
                set inside [$layer getName]
            }
        }
    }
    if {$inside ne ""} {
        lappend offenders "[$net getName] ($inside)"
    }
}
if {[llength $offenders]} {
    fail "[llength $offenders] nets have wires below TopMetal1 in the keep-out: [lrange $offenders 0 4]"
}
if {[llength $failures] == $before} {
    lappend passes [format "keep-out (%.2f, %.2f) to (%.2f, %.2f) holds no cell and no wire below TopMetal1" \
        [um $x1] [um $y1] [um $x2] [um $y2]]
}

# POWER SOURCES
# The sign-off configuration carries the taps as numbers, because it must
# be readable before anything is built. They must equal what the power grid
# stage reports, lie at a sixth, a half and five sixths of the final width,
# and fall on a TopMetal2 strap of their own net.
proc read_sources {path only_sources} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set sources [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*sources\.} $line]} {
            if {$only_sources && [string trim $line] ne ""} {
                fail "$path: can't read the line '$line'"
            }
            continue
        }
        if {![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net list]} {
            fail "$path: can't read the line '$line'"
            continue
        }
        set parsed {}
        foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $list] {
            lappend parsed [list $layer $x $y]
        }
        regsub -all {\[[^][]*\]} $list {} rest
        if {![llength $parsed] || [string trim $rest " ,"] ne ""} {
            fail "$path: can't read the sources of $net: $list"
            continue
        }
        dict set sources $net $parsed
    }
    return $sources
}

set before [llength $failures]
set committed [read_sources $::env(SIGNOFF_CONFIG) 0]
set reported [read_sources $::env(POWER_SOURCES) 1]
set width [um [$die dx]]
foreach net {VDD VSS} {
    if {![dict exists $committed $net]} {
        fail "$::env(SIGNOFF_CONFIG) gives no sources for $net"
        continue
    }
    if {![dict exists $reported $net]} {
        fail "$::env(POWER_SOURCES) gives no sources for $net"
        continue
    }
    set points [dict get $committed $net]
    if {[llength $points] != 6} {
        fail "$::env(SIGNOFF_CONFIG) gives [llength $points] sources for $net, not 6"
    }
    if {[lsort $points] ne [lsort [dict get $reported $net]]} {
        fail "sources of $net in $::env(SIGNOFF_CONFIG) differ from $::env(POWER_SOURCES): $points"
    }
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend straps $box
            }
        }
    }
    set off_share {}
    set off_strap {}
    foreach point $points {
        lassign $point layer x y
        set nearest [expr {round(($x / $width * 6 - 1) / 2.0) * 2 + 1}]
        if {$nearest ni {1 3 5} || abs($x - $width * $nearest / 6.0) > 0.01} {
            lappend off_share $x
        }
        set x_dbu [expr {round($x * $dbu)}]
        set y_dbu [expr {round($y * $dbu)}]
        set on_strap 0
        foreach box $straps {
            if {$layer eq "TopMetal2" && [$box xMin] <= $x_dbu && $x_dbu <= [$box xMax]
                && [$box yMin] <= $y_dbu && $y_dbu <= [$box yMax]} {
                set on_strap 1
                break
            }
        }
        if {!$on_strap} {
            lappend off_strap "($layer, $x, $y)"
        }
    }
    if {[llength $off_share]} {
        fail [format "%s sources at x %s um are not at a sixth, a half or five sixths of %.2f um" \
            $net [join [lsort -unique -real $off_share] ", "] $width]
    }
    if {[llength $off_strap]} {
        fail "$net sources [join $off_strap {, }] are not on a TopMetal2 strap of $net"
    }
}
if {[llength $failures] == $before} {
    lappend passes [format "six sources per rail as reported by the power grid stage, on TopMetal2 straps at W/6, W/2, 5W/6 of %.2f um" $width]
}

# PARTITION CLOCK LATENCY
# The top's tree balances each partition's clk pin arrival plus the mean of
# the view's min and max clock tree paths to the mean arrival at the top's
# own core_clk registers. On the final database, with the final view, the
# two must still lie within 2% of the core period, the window that sign-off
# allows registers on port paths.
set handle [open $::env(REGION_LIB)]
set view [read $handle]
close $handle
if {![regexp {min_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> tree_min] ||
    ![regexp {max_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> tree_max]} {
    fail "no clock tree paths in $::env(REGION_LIB)"
    finish
}
set tree_mean [expr {($tree_min + $tree_max) / 2.0}]

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) eq "placement"} {
    lappend notes "clock arrivals use placement parasitics"
    estimate_parasitics -placement
} else {
    read_spef $::env(CHECK_SPEF)
}

set total 0.0
set count 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_*dfrbp*" *] {
    set pin [get_pins [get_full_name $cell]/CLK]
    if {[lsearch [get_property [get_property $pin clocks] full_name] core_clk] < 0} {
        continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
if {$count == 0} {
    fail "no top register is clocked by core_clk"
    finish
}
set target [expr {$total / $count}]
set window [expr {0.02 * [get_property [get_clocks core_clk] period]}]
set before [llength $failures]
set arrivals {}
foreach inst $regions {
    set pin [get_pins [$inst getName]/clk]
    set arrival [expr {[get_property $pin arrival_max_rise] + $tree_mean}]
    lappend arrivals [format %.3f $arrival]
    if {abs($arrival - $target) > $window} {
        fail [format "%s registers at %.3f ns (pin %.3f + view %.3f), top registers at %.3f ns, more than %.3f ns apart" \
            [$inst getName] $arrival [expr {$arrival - $tree_mean}] $tree_mean $target $window]
    }
}
if {[llength $failures] == $before} {
    lappend passes [format "partition registers at %s ns against %d top registers at %.3f ns (view latency %.3f ns, window %.3f ns)" \
        [join $arrivals ", "] $count $target $tree_mean $window]
}

finish
