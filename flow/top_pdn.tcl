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
# The TopMetal2 straps start 30.2 um into the core, so that the first one of
# each net crosses the partitions' TopMetal1 straps, which begin 10.71 um
# above the partitions' south edge. With an offset of 2.0 um the southern
# VSS strap, on which the south taps sit, lay wholly in the south margin
# and reached no partition: the partitions drew their ground current from
# the north taps alone, and sign-off read 3.34% of VSS drop at the centre
# of u_region2 against 1.47% on VDD (top-route-4).
add_pdn_stripe -grid core -layer TopMetal2 -width 14.0 -spacing 23.8 -pitch 75.6 -offset 30.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partitions' supply pins are their TopMetal1 straps. The top's
# TopMetal2 straps cross them, so their grid has a connection and no straps
# of its own. The halo keeps the top's TopMetal1 straps off the partitions,
# and reaches down to the die edge: stubs of them in the south margin would
# only meet the first TopMetal2 strap in slivers too small for a via.
set south [expr {[[[$block findInst u_region0] getBBox] yMin] / double($dbu)}]
define_pdn_grid -name region -voltage_domains CORE -macro -cells mvi_region -halo [list 4.8 $south 4.8 $row_height]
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
