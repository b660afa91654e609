set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports

# DESIGN
source $::env(FLOW_DIR)/platform.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_verilog $build/synth.v
link_design $design
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# KIT CELLS FROM THE RTL
# They are held while synthesis buffers and dead logic are removed, and
# released afterwards: the resizer can't buffer a net that reaches a
# dont_touch pin, such as scan_en at the clock gates.
set handle [open $build/rtl_cells.txt]
set rtl_cells [split [string trim [read $handle]] "\n"]
close $handle
# The Verilog reader keeps brackets in escaped names as \[ and \].
set rtl_cells [string map {[ \\[ ] \\]} $rtl_cells]
foreach name $rtl_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "RTL kit cell $name is missing from the netlist"
    }
    $inst setDoNotTouch 1
}

# SYNTHESIS BUFFERS
set cells_before [llength [$block getInsts]]
repair_tie_fanout -separation 5.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5.0 sg13g2_tiehi/L_HI
remove_buffers
eliminate_dead_logic
set cells_after [llength [$block getInsts]]
foreach name $rtl_cells {
    [$block findInst $name] setDoNotTouch 0
}
puts "cells after synthesis $cells_before, after tie repair and buffer removal $cells_after"

# MEASURED AREA
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    # A flop grows to its scan twin at the scan stage.
    if {[regexp {^sg13g2_(dfrbp|dfrbpq)_(\d)$} [$master getName] -> kind drive]} {
        incr flop_count
        set twin [[ord::get_db] findMaster sg13g2_s${kind}_$drive]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}

# The clock tree, hold buffers, timing repair, port buffers and diodes
# added 23.65% to the cell area after scan in signoff-2, where an allowance
# of 22% ended at 53.27% utilization. The channel buffers of the macro
# inputs add about 1.5%, so we allow 25%.
set repair_growth 0.25
set final_cell_area [expr {($cell_area + $scan_growth) * (1.0 + $repair_growth)}]

# CORE AND DIE
# Sites are 0.48 x 3.78, so the core is snapped to whole sites and rows.
# The margins are whole sites and rows, which keeps the rows on the
# 0.48 x 0.42 routing grid.
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

# The outline is that of release 1.2, which the top's floorplan, the pins
# and the locked die area follow. The estimate above is reported against it.
set core_width [expr {2459 * $site_width}]
set core_height [expr {469 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The cells sit on a 0.48 x 0.42 grid on Metal1 to Metal5, whatever the
# layer's preferred pitch in the technology LEF.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
# The technology LEF gives TopMetal1 a pitch of 2.28 um, but its wires are
# 1.64 um wide with 1.64 um spacing, and the router left spacing markers on
# neighbouring tracks. Its tracks follow the wire pitch instead.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# MACROS BY BANK
set banks [dict create]
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $sram} {
        error "unexpected macro [$inst getName] of [[$inst getMaster] getName]"
    }
    if {![regexp -nocase {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
        error "no bank index in [$inst getName]"
    }
    dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
    error "expected banks 0 to 3, found [dict keys $banks]"
}
set sram_master [[dict get $banks 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# CHANNEL WIDTH
# A channel holds the address, control, write and read registers of the two
# macros whose pins face it, and carries their nets along the macros' length
# on Metal3 and Metal5. Registers are taken as scan flops at 60% row use.
# Every net of the channel leaves it through its east mouth, where pin access
# and the read data bend upward, so nets are counted at 50% of the two
# layers' 0.42 um tracks. At 70% the mouths of both channels overflowed in
# global routing (run region-route-2). Buses that fan out to every bank (BIST
# data, say) count once.
set halo_x 4.80
set halo_y $row_height
set scan_flop_area 63.504
set channel {}
set channel_notes {}
foreach pair {{0 1} {2 3}} {
    set nets {}
    set registers {}
    foreach bank $pair {
        foreach iterm [[dict get $banks $bank] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set flops {}
            set constant 0
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {[string match sg13g2_tie* [$master getName]]} {
                    set constant 1
                }
                if {[regexp {^sg13g2_s?dfrbpq?_} [$master getName]] && [[$other getMTerm] getName] in {D Q}} {
                    lappend flops [[$other getInst] getName]
                }
            }
            if {$constant} {
                continue
            }
            dict set nets [$net getName] 1
            foreach name $flops {
                dict set registers $name 1
            }
        }
    }
    set register_height [expr {[dict size $registers] * $scan_flop_area / (0.6 * $sram_width)}]
    set track_height [expr {[dict size $nets] * 0.42 / (2 * 0.5)}]
    set height [expr {max($register_height, $track_height)}]
    set height [expr {ceil($height / $row_height) * $row_height + 2 * $halo_y}]
    lappend channel $height
    lappend channel_notes [format "banks %s: %d registers (%.1f um), %d nets (%.1f um), %.2f um with halos" \
        $pair [dict size $registers] $register_height [dict size $nets] $track_height $height]
}

# MACRO COLUMN
# From south to north: bank 1 with its pins up and bank 0 with its pins down
# around channel A, then bank 3 and bank 2 around channel B. Banks 0 and 3
# stand back to back with a gap of two halos, which keeps the edges of the
# two macros apart. The SRAM pins lie on the south edge in R0, so MX (FS)
# faces them north. The column is centred in the height, leaving the north
# band to the inputs and the south band to the blend and outputs.
set back_gap [expr {2 * $halo_y}]
set column_height [expr {4 * $sram_height + [lindex $channel 0] + [lindex $channel 1] + $back_gap}]
set x $margin_x
set y [expr {$margin_y + floor(($core_height - $column_height) / 2 / $row_height) * $row_height}]
set column [list \
    1 MX [lindex $channel 0] \
    0 R0 $back_gap \
    3 MX [lindex $channel 1] \
    2 R0 0]
foreach {bank orientation gap} $column {
    set inst [dict get $banks $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "bank %d %s at (%.2f, %.2f)" $bank $orientation $x $y]
    set y [expr {$y + $sram_height + $gap}]
    set y [expr {$margin_y + ceil(($y - $margin_y) / $row_height) * $row_height}]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# PINS BY INTERFACE
# Inputs, status and test pins lie on the north edge, one stretch for each
# interface from west to east: BIST over the macro column, the write port,
# clock, reset and scan in the middle, then configuration, timing and
# status. The region output is on the south edge, below the east half
# where the blend and output registers sit.
set north {
    {bist_*}
    {wr_*}
    {clk rst_n test_mode scan_en scan_in* scan_out*}
    {cfg_*}
    {tim_*}
    {sts_*}
}
set south {{out_*}}
set assigned {}
foreach {side groups} [list top $north bottom $south] {
    set members {}
    set total 0
    foreach patterns $groups {
        set names {}
        foreach pattern $patterns {
            foreach bterm [$block getBTerms] {
                set name [$bterm getName]
                if {[string match $pattern $name] && ![dict exists $assigned $name]} {
                    lappend names $name
                    dict set assigned $name $side
                }
            }
        }
        if {![llength $names]} {
            error "no port matches $patterns"
        }
        lappend members $names
        incr total [llength $names]
    }
    # Each stretch gets room for eight pins beyond its own, so that small
    # interfaces keep a usable length.
    if {$side eq "top"} {
        set start $margin_x
        set length $core_width
    } else {
        set start [expr {$margin_x + $sram_width}]
        set length [expr {$die_width - $margin_x - $start}]
    }
    set weight [expr {$total + 8 * [llength $members]}]
    foreach names $members {
        set stretch [expr {$length * ([llength $names] + 8) / double($weight)}]
        set_io_pin_constraint -region $side:[format %.2f $start]-[format %.2f [expr {$start + $stretch}]] \
            -pin_names $names
        set start [expr {$start + $stretch}]
    }
}
foreach bterm [$block getBTerms] {
    if {![dict exists $assigned [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        error "port [$bterm getName] belongs to no interface"
    }
}
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 0 -min_distance 2

# REPORT
set handle [open $reports/floorplan.txt w]
foreach out [list stdout $handle] {
    puts $out [format "cell area           %10.1f um2 (%d flops)" $cell_area $flop_count]
    puts $out [format "scan growth         %10.1f um2" $scan_growth]
    puts $out [format "final cell estimate %10.1f um2 (%.1f%% utilization with the macros)" $final_cell_area \
        [expr {100.0 * ($final_cell_area + $macro_area) / ($core_width * $core_height)}]]
    puts $out [format "macro area          %10.1f um2" $macro_area]
    puts $out [format "core                %.2f x %.2f um (%.4f mm2)" $core_width $core_height [expr {$core_width * $core_height / 1e6}]]
    puts $out [format "die                 %.2f x %.2f um" $die_width $die_height]
    foreach note $channel_notes {
        puts $out "channel             $note"
    }
    puts $out [format "utilization now     %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
close $handle

write_db $build/2_floorplan.odb
