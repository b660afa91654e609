set build $::env(BUILD_DIR)

source $::env(FLOW_DIR)/platform.tcl
read_db $build/4_pdn.odb
source $platform/setRC.tcl
read_sdc $::env(FLOW_SDC)

# ROUTING MODEL
# The congestion estimate uses the layers and derating planned for routing.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# CHANNEL DENSITY
# The placer filled the channels between the banks with window logic to
# about 47%, and the nets of that logic overflowed the east mouths of the
# channels in global routing (run region-route-4). A partial blockage holds
# each channel to 30%, which leaves room for the banks' own registers
# (about 14% of the channel) and their buffers. It steers global placement
# only and is removed before legalization.
set block [ord::get_db_block]
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_bank(\d)} [$inst getName] -> number]} {
        dict set banks $number [$inst getBBox]
    }
}
set channel_blockages {}
foreach {south_bank north_bank} {1 0 3 2} {
    set south [dict get $banks $south_bank]
    set north [dict get $banks $north_bank]
    set blockage [odb::dbBlockage_create $block [$south xMin] [$south yMax] [$south xMax] [$north yMin]]
    $blockage setMaxDensity 30
    lappend channel_blockages $blockage
}

# PORT BUFFERS
# Each signal port but the clock gets a buffer between it and the logic, as
# the top's integration expects and sign-off's electrical check asks: 50
# ports had none, the registered outputs, the lockup latches on scan_out,
# rst_n and test_mode (region-route-7). The placer then puts each buffer near
# its pin.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# BANK CHANNEL ROWS
# The rows of each channel that lie beside a bank's pin edge, nearest
# first, and the channel's middle rows.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
proc channel_rows {block low high x_low x_high} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMin] <= $x_low && [$box xMax] >= $x_high} {
            lappend rows [list [$box yMin] $row]
        }
    }
    return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}
set edge_rows [dict create]
set middle_rows [dict create]
foreach {south_bank north_bank} {1 0 3 2} {
    set south [dict get $banks $south_bank]
    set north [dict get $banks $north_bank]
    set rows [channel_rows $block [$south yMax] [$north yMin] [$south xMin] [$south xMax]]
    dict set edge_rows $south_bank [lrange $rows 0 2]
    dict set edge_rows $north_bank [lreverse [lrange $rows end-2 end]]
    set middle [lrange $rows 3 end-3]
    set centre [expr {[llength $middle] / 2}]
    set order {}
    for {set step 0} {$step < [llength $middle]} {incr step} {
        set index [expr {$centre + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
        if {$index >= 0 && $index < [llength $middle]} {
            lappend order [lindex $middle $index]
        }
    }
    dict set middle_rows $south_bank $order
    dict set middle_rows $north_bank $order
}

# Each cell goes to the first of its rows where it fits nearest to the
# wanted x, after the cells already put in that row, and is fixed there
# for global placement.
set row_ends [dict create]
set fixed_cells {}
proc fix_in_rows {inst rows x} {
    upvar row_ends row_ends fixed_cells fixed_cells site_width site_width
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $rows {
        set origin [lindex [$row getOrigin] 0]
        set end [expr {[dict exists $row_ends $row] ? [dict get $row_ends $row] : $origin}]
        set sites [expr {round(max($x - $width / 2.0 - $origin, 0) / $site_width)}]
        set left [expr {max($origin + $sites * $site_width, $end)}]
        if {$left + $width > [[$row getBBox] xMax]} {
            continue
        }
        set cost [expr {abs($left + $width / 2.0 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0] - 2 * $width} {
            set best [list $cost $row $left]
        }
    }
    if {$best eq ""} {
        error "no room beside the bank for [$inst getName]"
    }
    lassign $best cost row left
    $inst setOrient [$row getOrient]
    $inst setLocation $left [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    dict set row_ends $row [expr {$left + $width}]
    lappend fixed_cells $inst
}
proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# READ REGISTERS AT THE PIN EDGE
# The register that takes each A_DOUT bit and the clock gate of its bank are
# fixed in the rows beside the bank's pin edge, under the pin. Global
# placement had drawn bank 0's registers to the crossbar, 300 um from the
# pins, and the read path missed setup by 0.379 ns through five repeaters
# and 1.32 ns of wire (signoff-2).
set read_registers 0
foreach bank [lsort [dict keys $banks]] {
    set macro [$block findInst u_bank$bank.u_macro]
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set takers {}
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getType] eq "CORE"} {
                lappend takers [$load getInst]
            }
        }
        if {[llength $takers] != 1} {
            error "[$macro getName]/[[$iterm getMTerm] getName] has [llength $takers] registers on its net"
        }
        lappend registers [list [pin_x $iterm] [lindex $takers 0]]
    }
    # The registers take the two nearest rows in turn, with the D pin under
    # its A_DOUT pin. The pins are 11.2 um apart and a scan flop is 16.8 um
    # wide, so each row has room. Filling the nearest row first moved the
    # registers at the ends of each half up to 27 um from their pins, and
    # their A_DOUT nets to 10.7 fF (run region-grade-1).
    set gates {}
    set index 0
    foreach entry [lsort -integer -index 0 $registers] {
        lassign $entry x register
        set master [$register getMaster]
        set offset [expr {[pin_x [$register findITerm D]] - [lindex [$register getLocation] 0] - [$master getWidth] / 2}]
        set row [lindex [dict get $edge_rows $bank] [expr {$index % 2}]]
        fix_in_rows $register [list $row] [expr {$x - $offset}]
        incr index
        incr read_registers
        set driver [[[$register findITerm CLK] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict set gates [[$driver getInst] getName] [$driver getInst]
        }
    }
    if {[dict size $gates] != 1} {
        error "bank $bank read registers have [dict size $gates] clock drivers"
    }
    set xs [lsort -integer [lmap entry $registers {lindex $entry 0}]]
    fix_in_rows [lindex [dict values $gates] 0] [lrange [dict get $edge_rows $bank] 2 2] \
        [lindex $xs [expr {[llength $xs] / 2}]]
}
puts "read registers fixed beside their banks $read_registers"

# CHANNEL BUFFERS
# Write data, mask, address and control nets reach up to four banks in two
# channels. Each channel's pins of a net get their own buffer in the middle
# of the channel, so that no net runs between channels across a macro at
# the pins' slew limit. A_DIN[44] of banks 2 and 3 reached 0.718 ns against
# the SRAM's 0.595 ns (signoff-2).
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set channel_of {0 A 1 A 2 B 3 B}
set groups [dict create]
foreach bank [lsort [dict keys $banks]] {
    set macro [$block findInst u_bank$bank.u_macro]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} {
            continue
        }
        dict lappend groups [list [$net getName] [dict get $channel_of $bank]] [list $bank $iterm]
    }
}
set count 0
dict for {key members} $groups {
    lassign $key net_name channel
    set net [$block findNet $net_name]
    set buffer [odb::dbInst_create $block $buffer_master channel_buffer_$count]
    set branch [odb::dbNet_create $block channel_net_$count]
    set xs {}
    foreach member $members {
        lassign $member bank iterm
        $iterm disconnect
        $iterm connect $branch
        lappend xs [pin_x $iterm]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    fix_in_rows $buffer [dict get $middle_rows [lindex $members 0 0]] $x
    incr count
}
global_connect
puts "channel buffers $count"

# PLACEMENT
# Timing-driven placement can crash on this kit once scan flops are in the
# netlist, so a make variable can switch it off.
set options [list -density $::env(PLACE_DENSITY) -routability_driven -pad_left 1 -pad_right 1]
if {$::env(TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# The fixed cells are released for legalization and repair.
foreach inst $fixed_cells {
    $inst setPlacementStatus PLACED
}
global_connect

write_db $build/5_global_place.odb
