set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# DESIGN
source $::env(FLOW_DIR)/platform.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(REGION_LEF)
read_liberty $::env(REGION_LIB)
read_verilog $build/synth.v
link_design $design
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# KIT CELLS FROM THE RTL
# Held while synthesis buffers and dead logic are removed, as in the
# partition floorplan.
set handle [open $build/rtl_cells.txt]
set rtl_cells [string map {[ \\[ ] \\]} [split [string trim [read $handle]] "\n"]]
close $handle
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

# PARTITIONS
set regions {}
for {set index 0} {$index < 4} {incr index} {
    set inst [$block findInst u_region$index]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "partition u_region$index is missing"
    }
    lappend regions $inst
}
set region_master [[lindex $regions 0] getMaster]
set region_width [expr {[$region_master getWidth] / double($dbu)}]
set region_height [expr {[$region_master getHeight] / double($dbu)}]

# DIE AND CORE
# Every edge of a partition lies on the 0.48 x 3.78 site grid, so its pins
# stay on the tracks. The channel is rounded down and the margins up, to
# keep channels within 40 um and margins at their minimum. The height is
# half the width, rounded to whole rows.
set site_width 0.48
set row_height 3.78
set core_margin_x [expr {21 * $site_width}]
set core_margin_y [expr {3 * $row_height}]
set channel [expr {floor(40.0 / $site_width) * $site_width}]
set margin_west [expr {ceil(100.0 / $site_width) * $site_width}]
set margin_east $margin_west
set margin_south [expr {ceil(20.0 / $row_height) * $row_height}]
set die_width [expr {$margin_west + 4 * $region_width + 3 * $channel + $margin_east}]
set die_height [expr {round($die_width / 2 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5

# PARTITION ROW
# Partitions 0 to 3 from west to east along the south edge, all R0, so their
# outputs face the south pins and their inputs the north band.
set x $margin_west
set region_boxes {}
foreach inst $regions {
    place_macro -macro_name [$inst getName] -location [list $x $margin_south] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend region_boxes [list $x $margin_south [expr {$x + $region_width}] [expr {$margin_south + $region_height}]]
    set x [expr {$x + $region_width + $channel}]
}
set region_top [expr {$margin_south + $region_height}]
cut_rows -halo_width_x 4.8 -halo_width_y $row_height

# The power grid keeps its TopMetal1 straps one row above the partitions,
# and places no via stacks on a rail on that border. The first row above
# the partitions then drew its ground current along its Metal1 rail, and
# sign-off read a 41.8 mV VSS drop there (top-route-3). That row is taken
# out, so the first row of the band has both rails under the straps.
set border [expr {round(($region_top + $row_height) * $dbu)}]
set removed_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $border} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
if {$removed_rows == 0} {
    error "no row starts one row above the partitions"
}

# KEEP-OUT
# The monitor macro of the chip sits here. The square is widened to the
# site and row grid, has no rows and no cells, and obstructs Metal1 to
# Metal5 and their vias. TopMetal1 and TopMetal2 pass over it.
set keepout_side [expr {$die_height / 8}]
set keepout_x [expr {0.4 * $die_width}]
set keepout_y [expr {0.8 * $die_height}]
set keepout [list \
    [expr {floor(($keepout_x - $keepout_side / 2) / $site_width) * $site_width}] \
    [expr {floor(($keepout_y - $keepout_side / 2) / $row_height) * $row_height}] \
    [expr {ceil(($keepout_x + $keepout_side / 2) / $site_width) * $site_width}] \
    [expr {ceil(($keepout_y + $keepout_side / 2) / $row_height) * $row_height}]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_gap [expr {$keepout_y1 - $region_top}]
if {$keepout_gap < 50.0} {
    error [format "keep-out lies %.2f um above the partitions, less than 50 um" $keepout_gap]
}

lassign [lmap value $keepout {expr {round($value * $dbu)}}] x1 y1 x2 y2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$site getWidth]
    set west_sites [expr {($x1 - [$box xMin]) / $pitch}]
    set east_sites [expr {([$box xMax] - $x2) / $pitch}]
    set row_x [$box xMin]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $x2 $row_y $orient HORIZONTAL $east_sites $pitch
    }
}
create_blockage -region $keepout
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1} {
    odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
}

# TOP LOGIC BAND
# A blockage over the partition row, its channels and its side margins keeps
# every top cell in the north band, over its whole width. A fence region is
# not used, because the buffers that timing-driven placement and repair add
# join no group and would be legalized outside the fence, far from their
# nets. The south margin stays open for output buffers.
set logic_box [list $core_margin_x [expr {$region_top + 2 * $row_height}] \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
create_blockage -region [list $core_margin_x $margin_south [expr {$die_width - $core_margin_x}] [lindex $logic_box 1]]

# PINS
# West edge, north of the partitions from north to south: clocks and
# resets, test, register port, source input. The outputs of partition p lie
# on the south edge under that partition's own output pins, and the shared
# syncs go with partition 0.
set west {
    {clk_* rst_*}
    {test_mode scan_en scan_in* scan_out* scan_phase0}
    {reg_*}
    {src_*}
}
set assigned {}
set members {}
set total 0
foreach patterns $west {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && ![dict exists $assigned $name]} {
                lappend names $name
                dict set assigned $name west
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    lappend members $names
    incr total [llength $names]
}
set start [expr {$die_height - $core_margin_y}]
set length [expr {$start - $region_top - $row_height}]
set weight [expr {$total + 8 * [llength $members]}]
foreach names $members {
    set stretch [expr {$length * ([llength $names] + 8) / double($weight)}]
    set_io_pin_constraint -region left:[format %.2f [expr {$start - $stretch}]]-[format %.2f $start] -pin_names $names
    set start [expr {$start - $stretch}]
}

set output_low $region_width
set output_high 0.0
foreach mterm [$region_master getMTerms] {
    if {[string match out_* [$mterm getName]]} {
        set box [$mterm getBBox]
        set output_low [expr {min($output_low, [$box xMin] / double($dbu))}]
        set output_high [expr {max($output_high, [$box xMax] / double($dbu))}]
    }
}
foreach box $region_boxes index {0 1 2 3} {
    set patterns [list out_rgb$index* out_de$index]
    if {$index == 0} {
        lappend patterns out_hsync out_vsync
    }
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                dict set assigned [$bterm getName] south
            }
        }
    }
    set low [expr {[lindex $box 0] + $output_low}]
    set high [expr {[lindex $box 0] + $output_high}]
    set_io_pin_constraint -region bottom:[format %.2f $low]-[format %.2f $high] -pin_names $names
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
    puts $out [format "partition           %.2f x %.2f um (from its LEF)" $region_width $region_height]
    puts $out [format "channel             %.2f um (40 um rounded down to whole sites)" $channel]
    puts $out [format "margins             west %.2f, east %.2f, south %.2f um" $margin_west $margin_east $margin_south]
    puts $out [format "die width           %.2f + 4 x %.2f + 3 x %.2f + %.2f = %.2f um" \
        $margin_west $region_width $channel $margin_east $die_width]
    puts $out [format "die height          %.2f / 2 in whole rows = %.2f um" $die_width $die_height]
    foreach inst $regions box $region_boxes {
        puts $out [format "%-19s R0 at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] {*}$box]
    }
    puts $out [format "keep-out            side %.2f / 8 = %.2f um, centre (0.4 x %.2f, 0.8 x %.2f) = (%.2f, %.2f)" \
        $die_height $keepout_side $die_width $die_height $keepout_x $keepout_y]
    puts $out [format "keep-out on grid    (%.2f, %.2f) to (%.2f, %.2f)" {*}$keepout]
    puts $out [format "keep-out gap        %.2f - %.2f = %.2f um above the partitions" $keepout_y1 $region_top $keepout_gap]
    puts $out [format "top logic band      (%.2f, %.2f) to (%.2f, %.2f)" {*}$logic_box]
    puts $out [format "partition outputs   %.2f to %.2f um from each partition's west edge" $output_low $output_high]
}
close $handle

write_db $build/2_floorplan.odb
