set build $::env(BUILD_DIR)
set reports $build/reports

source $::env(FLOW_DIR)/platform.tcl
read_db $build/3_scan.odb
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails in the top's own rows, TopMetal1 straps over the top's own
# area and TopMetal2 straps over the whole die. The rows and the keep-out's
# obstructions keep the rails and their vias out of the partitions and the
# keep-out.
set row_height 3.78
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 18.9

# The partitions' TopMetal1 straps stop 10.71 um below their north edge
# and the top's start one row above it, so no TopMetal2 strap of 14 um
# crossed both. The partitions then drew their current from the south
# taps alone, up their own straps to their centres (17.1 mV of VSS drop,
# top-ir-1). The TopMetal2 straps are 24 um wide and are placed so that a
# VSS strap is centred in that gap and overlaps both sets of straps.
set tm2_width 24.0
set tm2_pitch 75.6
set region_box [[$block findInst u_region0] getBBox]
set region_south [expr {[$region_box yMin] / double($dbu)}]
set region_top [expr {[$region_box yMax] / double($dbu)}]
set pin_low {}
set pin_high {}
foreach mterm [[[$block findInst u_region0] getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend pin_low [expr {$region_south + [$box yMin] / double($dbu)}]
                lappend pin_high [expr {$region_south + [$box yMax] / double($dbu)}]
            }
        }
    }
}
if {![llength $pin_high]} {
    error "the partition has no TopMetal1 supply pins"
}
set pin_bottom [tcl::mathfunc::max {*}$pin_low]
set pin_top [tcl::mathfunc::min {*}$pin_high]
set band_bottom [expr {$region_top + $row_height}]
set border_y [expr {($pin_top + $band_bottom) / 2}]
foreach overlap [list [expr {$pin_top - ($border_y - $tm2_width / 2)}] [expr {$border_y + $tm2_width / 2 - $band_bottom}]] {
    if {$overlap < 2.0} {
        error [format "the border strap overlaps a set of TopMetal1 straps by %.2f um, too little for a via" $overlap]
    }
}
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
# The lowest strap is the one nearest the core's south edge that stays
# inside the core.
set vss_offset [expr {fmod($border_y - $core_y, $tm2_pitch)}]
if {$vss_offset - $tm2_pitch / 2 >= $tm2_width / 2} {
    set tm2_offset [expr {$vss_offset - $tm2_pitch / 2}]
    set tm2_first POWER
} elseif {$vss_offset >= $tm2_width / 2} {
    set tm2_offset $vss_offset
    set tm2_first GROUND
} else {
    set tm2_offset [expr {$vss_offset + $tm2_pitch / 2}]
    set tm2_first POWER
}
puts [format "border strap VSS at %.2f um, between the partitions' straps ending at %.2f um and the top's starting at %.2f um" \
    $border_y $pin_top $band_bottom]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing [expr {$tm2_pitch / 2 - $tm2_width}] \
    -pitch $tm2_pitch -offset $tm2_offset -starts_with $tm2_first
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partitions' supply pins are their TopMetal1 straps. The top's
# TopMetal2 straps cross them, so their grid has a connection and no straps
# of its own. The halo keeps the top's TopMetal1 straps off the partitions,
# and reaches down to the die edge: stubs of them in the south margin would
# only meet the first TopMetal2 strap in slivers too small for a via.
define_pdn_grid -name region -voltage_domains CORE -macro -cells mvi_region -halo [list 4.8 $region_south 4.8 $row_height]
add_pdn_connect -grid region -layers {TopMetal1 TopMetal2}

pdngen

# TRIM AT THE PARTITIONS
# pdngen cuts the top's TopMetal1 straps only at the partitions' own
# obstructions, which leave a margin of about 10 um along their east and
# west edges. Straps that fall in such a margin are cut back to the top's
# area north of the partition, together with their vias.
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - round(4.8 * $dbu)}] [[$block getDieArea] yMin] \
            [expr {[$box xMax] + round(4.8 * $dbu)}] [expr {[$box yMax] + round($row_height * $dbu)}]]
    }
}
set trimmed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set straps {}
        set vias {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias $box
            } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend straps $box
            }
        }
        foreach box $straps {
            foreach area $keep_out {
                lassign $area x1 y1 x2 y2
                if {[$box xMin] >= $x2 || [$box xMax] <= $x1 || [$box yMin] >= $y2 || [$box yMax] <= $y1} {
                    continue
                }
                foreach via $vias {
                    if {[$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax] && [$via yMax] <= $y2} {
                        odb::dbSBox_destroy $via
                        set vias [lsearch -all -inline -not -exact $vias $via]
                    }
                }
                set layer [$box getTechLayer]
                lassign [list [$box xMin] [$box xMax] [$box yMax]] strap_x1 strap_x2 strap_y2
                odb::dbSBox_destroy $box
                if {$strap_y2 > $y2} {
                    odb::dbSBox_create $swire $layer $strap_x1 $y2 $strap_x2 $strap_y2 STRIPE
                }
                incr trimmed
                break
            }
        }
    }
}
puts "TopMetal1 straps cut back at the partitions $trimmed"

# WIDE STRAPS NORTH OF THE PARTITIONS
# The partitions' north feed runs down the top's TopMetal1 straps, so
# those that stop at the partitions are widened from 4 um to 12 um, about
# their own centres. Those in the channels and margins stay at 4 um, to
# keep clear of the partitions' halos.
set band_dbu [expr {round($band_bottom * $dbu)}]
set grow [expr {round(4.0 * $dbu)}]
set widened 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box yMin] < $band_dbu} {
                continue
            }
            set layer [$box getTechLayer]
            lassign [list [expr {[$box xMin] - $grow}] [$box yMin] [expr {[$box xMax] + $grow}] [$box yMax]] x1 y1 x2 y2
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
            incr widened
        }
    }
}
if {$widened == 0} {
    error "no TopMetal1 strap starts north of the partitions"
}
puts "TopMetal1 straps widened north of the partitions $widened"

# VDD THROUGH THE BORDER STRAP
# The border strap leaves VDD no way north on TopMetal2, so it is cut at
# gaps where TopMetal2 risers join the VDD straps on either side of it. A
# gap is cut only once the piece west of it holds vias to both a partition
# strap and a top strap, so that every piece still links the two.
set border_dbu [expr {round($border_y * $dbu)}]
set riser_space [expr {round(5.0 * $dbu)}]
set riser_min [expr {round(6.0 * $dbu)}]
set riser_max [expr {round(20.0 * $dbu)}]
set region_top_dbu [expr {round($region_top * $dbu)}]
set vdd_wire [lindex [[$block findNet VDD] getSWires] 0]
set border {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDX] > [$box getDY]
                && [$box yMin] < $border_dbu && [$box yMax] > $border_dbu} {
            lappend border [list $swire $box]
        }
    }
}
if {![llength $border]} {
    error "no VSS TopMetal2 strap at the partitions' north edge"
}
set vdd_straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDX] > [$box getDY]} {
            lappend vdd_straps $box
        }
    }
}
set risers 0
foreach pair $border {
    lassign $pair swire box
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getTechLayer]] x1 y1 x2 y2 layer

    set below ""
    set above ""
    foreach strap $vdd_straps {
        if {[$strap xMax] <= $x1 || [$strap xMin] >= $x2} {
            continue
        }
        if {[$strap yMax] <= $y1 && ($below eq "" || [$strap yMax] > [$below yMax])} {
            set below $strap
        }
        if {[$strap yMin] >= $y2 && ($above eq "" || [$strap yMin] < [$above yMin])} {
            set above $strap
        }
    }
    if {$below eq "" || $above eq ""} {
        error "no VDD TopMetal2 strap on both sides of the border strap"
    }
    set riser_y1 [expr {([$below yMin] + [$below yMax]) / 2}]
    set riser_y2 [expr {([$above yMin] + [$above yMax]) / 2}]

    set vias {}
    foreach via [$swire getWires] {
        if {[$via isVia] && [$via yMin] < $y2 && [$via yMax] > $y1 && [$via xMax] > $x1 && [$via xMin] < $x2} {
            set side [expr {[$via yMin] + [$via yMax] < 2 * $region_top_dbu ? "partition" : "top"}]
            lappend vias [list [$via xMin] [$via xMax] $side]
        }
    }
    lappend vias [list $x2 $x2 end]
    set gaps {}
    set start $x1
    set sides {}
    foreach via [lsort -integer -index 0 $vias] {
        lassign $via via_x1 via_x2 side
        set free [expr {$via_x1 - $start}]
        if {"partition" in $sides && "top" in $sides && $free >= $riser_min + 2 * $riser_space
                && $start >= max([$below xMin], [$above xMin]) && $via_x1 <= min([$below xMax], [$above xMax])} {
            set width [expr {min($riser_max, $free - 2 * $riser_space) / 10 * 10}]
            set riser_x1 [expr {($start + $via_x1 - $width) / 20 * 10}]
            lappend gaps [list $riser_x1 [expr {$riser_x1 + $width}]]
            set sides {}
        }
        lappend sides $side
        set start [expr {max($start, $via_x2)}]
    }
    if {[llength $gaps] && !("partition" in $sides && "top" in $sides)} {
        set gaps [lrange $gaps 0 end-1]
    }

    odb::dbSBox_destroy $box
    set start $x1
    foreach gap $gaps {
        lassign $gap riser_x1 riser_x2
        odb::dbSBox_create $swire $layer $start $y1 [expr {$riser_x1 - $riser_space}] $y2 STRIPE
        odb::dbSBox_create $vdd_wire $layer $riser_x1 $riser_y1 $riser_x2 $riser_y2 STRIPE
        set start [expr {$riser_x2 + $riser_space}]
        incr risers
    }
    odb::dbSBox_create $swire $layer $start $y1 $x2 $y2 STRIPE
}
if {$risers == 0} {
    error "no VDD riser fits through the border strap"
}
puts "VDD risers through the border strap $risers"

# POWER SOURCES
# Each rail is fed from the chip ring at three points on the north edge and
# three on the south, at a sixth, a half and five sixths of the width. They
# are placed on the outermost TopMetal2 strap of each net.
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set handle [open $reports/power_sources.txt w]
foreach net_name {VDD VSS} {
    set low {}
    set high {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] < [$box getDY]} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$low eq "" || $y < [lindex $low 0]} {
                set low [list $y [$box xMin] [$box xMax]]
            }
            if {$high eq "" || $y > [lindex $high 0]} {
                set high [list $y [$box xMin] [$box xMax]]
            }
        }
    }
    if {$low eq ""} {
        error "no TopMetal2 strap on $net_name"
    }
    # The south taps feed the partitions only if their strap crosses the
    # partitions' straps.
    lassign $low y x_low x_high
    if {$y / double($dbu) + $tm2_width / 2 < $pin_bottom + 2.0} {
        error [format "the southern TopMetal2 strap of %s at %.2f um misses the partitions' straps" $net_name [expr {$y / double($dbu)}]]
    }
    set points {}
    foreach strap [list $high $low] {
        lassign $strap y x_low x_high
        foreach share {1 3 5} {
            set x [expr {round($width * $share / 6.0 * 100) / 100.0}]
            if {$x * $dbu < $x_low || $x * $dbu > $x_high} {
                error "source at x $x um misses the TopMetal2 strap of $net_name"
            }
            lappend points [format {["TopMetal2", %.2f, %.2f]} $x [expr {$y / double($dbu)}]]
        }
    }
    set line "sources.$net_name = \[[join $points {, }]\]"
    puts $line
    puts $handle $line
}
close $handle

write_db $build/4_pdn.odb
