set build $::env(BUILD_DIR)
set reports $build/reports

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
read_liberty -corner slow $::env(REGION_LIB)
read_liberty -corner fast $::env(REGION_LIB_FAST)
read_db $::env(ECO_START)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/mvi_top/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# RELEASED STATE
set terminals [net_terminals $block]
set placed_masters [instance_masters $block]
remove_fillers
set released_cells [llength [$block getInsts]]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_route -start_incremental

# PATCH
# eco_patch.py names every signal of the patch by the released cell pin or
# port that drives it, or as a new net of the patch.
# Names with brackets are kept escaped in the database, as the netlist
# reader stores them.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc plain {name} {
    string map {\\ {}} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the released database"
    }
    return $inst
}

proc patch_net {reference} {
    global block db
    set kind [lindex $reference 0]
    switch $kind {
        new {
            set name [escaped [lindex $reference 1]]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            set iterm [[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "released pin [lindex $reference 1]/[lindex $reference 2] has no net"
            }
            return $net
        }
        port {
            return [[$block findBTerm [lindex $reference 1]] getNet]
        }
        default {
            error "patch reference $reference is not handled"
        }
    }
}

set handle [open $::env(RTL_CELLS)]
set rtl_cells [split [string trim [read $handle]] "\n"]
close $handle

set handle [open $::env(ECO_PATCH)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set new_cells {}
set new_registers {}
set siblings [dict create]
set reconnected {}
set old_nets {}
foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    switch [lindex $words 0] {
        cell - register {
            lassign $words kind name master output net_name
            set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
            if {$inst eq "NULL"} {
                error "could not create $name ($master)"
            }
            [$inst findITerm $output] connect [patch_net [list new $net_name]]
            lappend new_cells $inst
            if {$kind eq "register"} {
                lappend new_registers $inst
            }
        }
        siblings {
            dict set siblings [$inst getName] [lmap name [lrange $words 1 end] {escaped $name}]
        }
        connect {
            if {[lindex $words 1] ne "pin"} {
                error "patch line '$line' is not handled"
            }
            set iterm [[find_inst [lindex $words 2]] findITerm [lindex $words 3]]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                lappend old_nets [$old getName]
            }
            $iterm disconnect
            $iterm connect [patch_net [lrange $words 4 end]]
            lappend reconnected [lindex $words 2]/[lindex $words 3]
        }
        default {
            set pin [lindex $words 0]
            [$inst findITerm $pin] connect [patch_net [lrange $words 1 end]]
        }
    }
}

# DEAD GATES
# The released cones of the changed registers stay behind without loads.
# Such gates go, with the diodes on their nets, until every remaining net
# has a load.
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set queue $old_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [net_loads $net]} {
        continue
    }
    set dead {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            if {![string match sg13g2_* $master] || [regexp {df|dll|lgcp|tie} $master]
                || [lsearch -exact $rtl_cells [plain [$inst getName]]] >= 0} {
                continue
            }
        } elseif {![string match sg13g2_antenna* $master]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ne $net} {
                lappend queue [[$input getNet] getName]
            }
        }
        lappend dead $inst
    }
    foreach inst $dead {
        lappend removed [plain [$inst getName]]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $new_cells] cells added, [llength $removed] dead cells removed"

# CLOCK AND RESET OF NEW REGISTERS
# Each new register takes the leaf clock, reset and scan enable nets of the
# nearest released register on the same clock gate and reset whose three
# nets have fewer than 8 loads, and follows it in its scan chain. In the
# third trial a reset buffer with 8 loads got a ninth.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE" && [$peer getPlacementStatus] ne "UNPLACED"} {
                lappend points [centre $peer]
            }
        }
    }
    return $points
}

# A new cell starts at the middle of its placed neighbours, new cells that
# see only new cells wait for them.
set pending $new_cells
for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
    set waiting {}
    foreach inst $pending {
        set points [placed_neighbours $inst]
        if {![llength $points]} {
            lappend waiting $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
    set pending $waiting
}
if {[llength $pending]} {
    error "cells without placed neighbours: [join [lmap inst $pending {$inst getName}]]"
}

set stitch [open $reports/eco_scan_stitch.txt w]
set follows [dict create]
foreach inst $new_registers {
    lassign [centre $inst] x y
    set best ""
    foreach name [dict get $siblings [$inst getName]] {
        set peer [$block findInst $name]
        if {$peer eq "NULL"} {
            continue
        }
        set full 0
        foreach pin {CLK RESET_B SCE} {
            if {[net_loads [[$peer findITerm $pin] getNet]] >= 8} {
                set full 1
            }
        }
        if {$full} {
            continue
        }
        set scan_loads {}
        foreach iterm [[[$peer findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD" || [string match *u_lockup_latch* [[$iterm getInst] getName]]} {
                lappend scan_loads $iterm
            }
        }
        if {[llength $scan_loads] != 1} {
            continue
        }
        lassign [centre $peer] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $peer [lindex $scan_loads 0]]
        }
    }
    if {$best eq ""} {
        error "no released register to follow for [$inst getName]"
    }
    lassign $best distance peer next
    foreach pin {CLK RESET_B SCE} {
        [$inst findITerm $pin] connect [[$peer findITerm $pin] getNet]
    }
    set q [[$inst findITerm Q] getNet]
    $next disconnect
    $next connect $q
    [$inst findITerm SCD] connect [[$peer findITerm Q] getNet]
    puts $stitch "[plain [$inst getName]] after [plain [$peer getName]] before [plain [[$next getInst] getName]]"
    if {[dict exists $follows [plain [$peer getName]]]} {
        dict set follows [plain [$inst getName]] [dict get $follows [plain [$peer getName]]]
    }
    dict set follows [plain [$peer getName]] [plain [$inst getName]]
}
close $stitch

# CHAIN LIST
# The released list with each new register after the one it follows, and
# the chain's count of top flops raised to match.
set handle [open $::env(RELEASED_CHAINS)]
set released_chains [split [read $handle] "\n"]
close $handle
set chain_lines {}
set header -1
foreach line $released_chains {
    set name [string trim $line]
    lappend chain_lines $line
    if {[regexp {^chain \d+ \S+ \S+ \d+ top flops$} $line]} {
        set header [expr {[llength $chain_lines] - 1}]
    }
    while {[dict exists $follows $name]} {
        set name [dict get $follows $name]
        lappend chain_lines "  $name"
        regexp {(\d+) top flops$} [lindex $chain_lines $header] -> count
        lset chain_lines $header [regsub {\d+ top flops$} [lindex $chain_lines $header] "[expr {$count + 1}] top flops"]
    }
}
set handle [open $build/scan_chains.txt w]
puts -nonewline $handle [join $chain_lines "\n"]
close $handle

# PLACEMENT
# A few rounds pull each new cell to the middle of all its placed
# neighbours, new ones included, before every released cell is locked and
# only the new cells are legalized.
for {set round 0} {$round < 10} {incr round} {
    foreach inst $new_cells {
        set points [placed_neighbours $inst]
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    }
}
place_changed_cells $block

# RELEASED DRIVERS
# A released net that reaches a new cell far from its driver, or that
# reaches the fanout limit of 8, gets a buffer beside its driver for
# the new loads alone, so the released loads see the net as before. Without
# it a first trial left released drivers with a ninth load or 422 fF.
set isolated 0
foreach net [$block getNets] {
    if {![dict exists $terminals [$net getName]] || [$net getSigType] ni {SIGNAL RESET SCAN}} {
        continue
    }
    set driver ""
    set loads 0
    set new_pins {}
    set old_pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver [centre $inst]
            continue
        }
        incr loads
        if {![dict exists $placed_masters [$inst getName]]} {
            lappend new_pins $iterm
        } elseif {![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            lappend old_pins $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $new_pins] || $driver eq ""} {
        continue
    }
    set far 0
    foreach iterm $new_pins {
        lassign [centre [$iterm getInst]] x y
        if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) > 100 * $dbu} {
            set far 1
        }
    }
    if {!$far && $loads < 8} {
        continue
    }
    # A driver that already had 8 loads hands its farthest released loads to
    # the buffer too, since the buffer itself is one more.
    set spare [expr {$loads - [llength $new_pins] + 1 - 8}]
    if {$spare > 0} {
        set ranked {}
        foreach iterm $old_pins {
            lassign [centre [$iterm getInst]] x y
            lappend ranked [list [expr {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}] $iterm]
        }
        foreach item [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {$spare - 1}]] {
            lappend new_pins [lindex $item 1]
        }
    }
    set pins [lmap iterm $new_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
        -location [list [expr {[lindex $driver 0] / double($dbu)}] [expr {[lindex $driver 1] / double($dbu)}]] \
        -buffer_name eco_buffer_$isolated -net_name eco_buffer_net_$isolated
    incr isolated
}
puts "eco: $isolated released nets buffered for the new loads"

# TIMING OF THE PATCH
# Released cells and nets are held, so repair sizes and buffers only the
# patch. The first trial left a new four-input gate driving 1 mm of wire to
# read_data[15] with 0.1 ns of setup missing.
set reconnected_cells [lmap pin $reconnected {escaped [file dirname $pin]}]
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $placed_masters [$inst getName]] && [$inst getName] ni $reconnected_cells} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {[dict exists $terminals [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
estimate_parasitics -placement
set cells_before_repair [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.05
set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]
set repaired_slack [worst_slacks]
foreach object $held {
    $object setDoNotTouch 0
}
foreach name $reconnected_cells {
    if {[[[$block findInst $name] getMaster] getName] ne [dict get $placed_masters $name]} {
        error "the repair of the patch resized the released register $name"
    }
}
place_changed_cells $block
foreach inst [$block getInsts] {
    if {![dict exists $placed_masters [$inst getName]] && [$inst getPlacementStatus] ne "PLACED"} {
        error "[$inst getName] is [$inst getPlacementStatus] after legalization"
    }
}

# ROUTING
set nets [changed_nets $block $terminals]
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/eco_patch_congestion.rpt
set drc_report $reports/eco_patch_drc.rpt
set route_options [list -output_drc $drc_report -output_maze $build/eco_maze.log -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
    incr rounds
}
set antenna_nets [check_antennas -report_file $reports/eco_patch_antennas.txt]

# REPORT
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set handle [open $reports/eco_patch_summary.txt w]
puts $handle "cells added [llength $new_cells], of them registers [llength $new_registers]"
puts $handle "released nets buffered for the new loads $isolated"
puts $handle "cells added by the repair of the patch $repair_cells, slack after it on estimated wires: $repaired_slack"
puts $handle "dead cells removed [llength $removed]"
puts $handle "pins reconnected [llength $reconnected]: [join $reconnected]"
puts $handle "nets routed again [llength $nets]"
puts $handle "router violations $violations"
puts $handle "antenna repair rounds $rounds, nets with antenna violations $antenna_nets"
puts $handle "worst slack, functional mode: [worst_slacks]"
close $handle
set handle [open $reports/eco_patch_removed.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle
if {$violations > 0} {
    write_db $build/10_eco_failed.odb
    error "ECO route ends with $violations violations"
}

write_db $build/10_eco.odb
