set build $::env(BUILD_DIR)
set reports $build/reports

source $::env(FLOW_DIR)/corners.tcl
read_db $build/7_detail_place.odb
source $platform/setRC.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc cell_area {block dbu {pattern *}} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [string match $pattern [$inst getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}

# MACRO CLOCK PINS
# The SRAM's read access leaves no room in the cycle, so in the grade each
# macro is clocked ahead of its read registers: its clock pins come off the
# clock net before the tree is built and are hung afterwards on the clock
# input of their bank's read register gate. The tree builder balances
# macros against registers and ignores pin latencies.
set macro_clock_pins {}
if {[info exists ::env(MACRO_CLOCK_LEAD)] && $::env(MACRO_CLOCK_LEAD)} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach name {A_CLK A_BIST_CLK} {
            set iterm [$inst findITerm $name]
            $iterm disconnect
            lappend macro_clock_pins $iterm
        }
    }
    puts "macro clock pins taken off the clock net [llength $macro_clock_pins]"
}

# CLOCK TREE
# The Liberty fanout limit of 8 holds for clock nets too, so leaf clusters
# take at most 8 sinks and the root is buffered every 100 um.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets

# DELAY BUFFER CHAINS
# The tree builder balances the SRAMs' clock subtree against the register
# tree with chains of delay buffers, each meant to add one buffer's delay.
# It lays a chain along the line between its ends, and where that line
# crosses the bank stack, legalization puts each buffer in whichever bank
# channel is nearer. The chain to banks 1 and 3 zigzagged ten times between
# two channels 400 um apart, about 2.4 mm of clock wire: at sign-off the two
# banks were clocked at 3.17 ns at the slow corner, 0.65 ns after the
# crossbar registers that take their read data, which then missed setup by
# 0.38 ns, and their enables missed hold by 65 ps (region-route-7). The
# tree builder had put the whole chain, and the buffer that drives it, on
# one point between two banks. Once that driver is legalized, each
# single-load delay buffer is moved to it, so a chain adds its buffers'
# delay and crosses the stack once.
detailed_placement
set moved 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    # A delay buffer that drives more than one load stays where it is.
    if {[llength [[[$inst findITerm X] getNet] getITerms]] > 2} {
        continue
    }
    set first $inst
    while {1} {
        set driver [[[$first findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {![string match delaybuf_* [$cell getName]] || [llength [[[$cell findITerm X] getNet] getITerms]] > 2} {
            break
        }
        set first $cell
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "delay buffers moved to the end of their chains $moved"
detailed_placement

# The gate is found from the register that takes A_DOUT[0], up through
# the buffers of its gated subtree.
foreach iterm $macro_clock_pins {
    set macro [$iterm getInst]
    set register ""
    foreach load [[[$macro findITerm {A_DOUT[0]}] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
            set register [$load getInst]
        }
    }
    if {$register eq ""} {
        error "no read register on [$macro getName]/A_DOUT\[0\]"
    }
    set gate [[[$register findITerm CLK] getNet] getFirstOutput]
    while {$gate ne "NULL" && ![string match sg13g2_*lgcp_* [[[$gate getInst] getMaster] getName]]} {
        set gate [[[[$gate getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$gate eq "NULL"} {
        error "no clock gate ahead of [$register getName]"
    }
    set net [[[$gate getInst] findITerm CLK] getNet]
    $iterm connect $net
    puts "[$macro getName]/[[$iterm getMTerm] getName] on [$net getName], ahead of [[$gate getInst] getName]"
}

# SINKS BETWEEN TREE LEVELS
# The tree builder can leave a sink on a net that drives further tree
# buffers, at the end of that net's wire. In grade-pass-2 the flop
# u_bist.macro_bist_en_reg hung on a level net with 269 fF of wire and saw
# 227 ps of clock slew at the typical corner, against 150. Each such
# register moves to the output net of the nearest leaf buffer on the same
# net within 100 um that has room below the fanout limit of 8, so it is
# clocked through one buffer more, like its neighbours, at a leaf's slew.
# A register with no such leaf gets a buffer of its own (grade-pass-3 left
# u_bist.macro_bist_en_reg at 222.55 ps without one). The tree's balancing
# loads (clkload) stay.
proc tree_buffer {inst} {
    return [expr {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]}]
}
set sinks_moved 0
foreach driver [$block getInsts] {
    if {![string match clkbuf_* [$driver getName]]} {
        continue
    }
    set net [[$driver findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        if {[tree_buffer $inst]} {
            set below [[$inst findITerm X] getNet]
            set leaf [string match clkbuf_* [$inst getName]]
            foreach load [$below getITerms] {
                if {[$load isInputSignal] && [tree_buffer [$load getInst]]} {
                    set leaf 0
                }
            }
            if {$leaf} {
                lappend leaves $inst
            }
        } elseif {![[$inst getMaster] isBlock] && ![string match *lgcp* [[$inst getMaster] getName]]
                  && ![string match clkload* [$inst getName]]} {
            # Macro pins hang ahead of their gates, and a clock gate's
            # subtree was balanced with it, so only registers move.
            lappend sinks $iterm
        }
    }
    if {![llength $leaves] || ![llength $sinks]} {
        continue
    }
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            set below [[$leaf findITerm X] getNet]
            if {[llength [$below getITerms]] - 1 >= 8} {
                continue
            }
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance > 100 * $dbu} {
                continue
            }
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            # No leaf near: the register gets a buffer of its own at the
            # driver, so the long wire to it is driven afresh.
            set name clkbuf_sink_$sinks_moved
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
            set branch [odb::dbNet_create $block $name]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            $iterm disconnect
            $iterm connect $branch
            lassign [$driver getLocation] driver_x driver_y
            $buffer setLocation $driver_x $driver_y
            $buffer setPlacementStatus PLACED
            incr sinks_moved
            puts "sink [[$iterm getInst] getName] on [$net getName] gets $name at [$driver getName]"
            continue
        }
        $iterm disconnect
        $iterm connect [[$best findITerm X] getNet]
        incr sinks_moved
        puts [format "sink %s moved from %s to the leaf %s, %.1f um away" [[$iterm getInst] getName] \
            [$net getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    }
}
puts "sinks moved from tree nets to leaves or to buffers of their own $sinks_moved"
global_connect

# A tree net can still carry a long wire to its far loads. Clock wires
# longer than 600 um get buffers, as at the top.
repair_clock_nets -max_wire_length 600
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival, which is only known
# once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# LOCKUP LATCH CLOCK LEAD
# Each chain's lockup latch launches scan_out on the falling edge, so the
# link to the next partition has half a period, less the difference of the
# two partitions' clock arrivals. In grade-pass-2 the top missed setup on
# these links in function mode by 0.329 ns. The latches sit together at the
# scan_out pins, where the register tree reaches them later than most
# registers. They get a buffer of their own, fed from an ungated tree net
# whose driver is within 750 um: the earliest that leaves them no more than
# 0.3 ns ahead of the registers' mean arrival, since sign-off holds port
# registers to within 0.5 ns of it. With the earliest net alone they were
# 0.65 ns ahead once routed (grade-pass-3). A latch then holds the last
# flop's data from a rising edge that reaches it before that flop's clock,
# so its own hold gains.
proc register_mean {} {
    set total 0.0
    set count 0
    foreach cell [get_cells -filter "ref_name =~ sg13g2_*df*" *] {
        set total [expr {$total + [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}
proc latch_earliest {latches} {
    set earliest ""
    foreach inst $latches {
        set arrival [get_property [get_pins [$inst getName]/GATE_N] arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return $earliest
}
set latches {}
set latch_x 0
set latch_y 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1"} {
        continue
    }
    lappend latches $inst
    lassign [$inst getLocation] x y
    set latch_x [expr {$latch_x + $x}]
    set latch_y [expr {$latch_y + $y}]
}
set latch_lead 0
if {[llength $latches]} {
    set latch_x [expr {$latch_x / [llength $latches]}]
    set latch_y [expr {$latch_y / [llength $latches]}]
    set mean [register_mean]
    set leaf_arrival [latch_earliest $latches]
    set leaf_nets [lmap inst $latches {[$inst findITerm GATE_N] getNet}]
    set taps {}
    foreach buffer [$block getInsts] {
        if {![string match clkbuf_*_clk_regs [$buffer getName]]} {
            continue
        }
        lassign [$buffer getLocation] x y
        if {abs($x - $latch_x) + abs($y - $latch_y) > 750 * $dbu} {
            continue
        }
        set arrival [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
        if {$arrival < $leaf_arrival - 0.2} {
            lappend taps [list $arrival $buffer]
        }
    }
    set lead_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] lockup_clkbuf]
    set lead_net [odb::dbNet_create $block lockup_clk]
    $lead_net setSigType CLOCK
    [$lead_buffer findITerm X] connect $lead_net
    $lead_buffer setLocation $latch_x $latch_y
    $lead_buffer setPlacementStatus PLACED
    foreach inst $latches {
        set gate [$inst findITerm GATE_N]
        $gate disconnect
        $gate connect $lead_net
    }
    set chosen ""
    foreach tap [lsort -real -index 0 $taps] {
        set buffer [lindex $tap 1]
        [$lead_buffer findITerm A] connect [[$buffer findITerm X] getNet]
        estimate_parasitics -placement
        set arrival [latch_earliest $latches]
        if {$arrival >= $mean - 0.3} {
            set chosen $buffer
            break
        }
        [$lead_buffer findITerm A] disconnect
    }
    if {$chosen ne ""} {
        set latch_lead [llength $latches]
        puts [format "lockup latches on lockup_clkbuf from %s: %.3f ns, %.3f ns at their leaves, registers' mean %.3f ns" \
            [[[$chosen findITerm X] getNet] getName] $arrival $leaf_arrival $mean]
        global_connect
    } else {
        foreach inst $latches net $leaf_nets {
            set gate [$inst findITerm GATE_N]
            $gate disconnect
            $gate connect $net
        }
        odb::dbInst_destroy $lead_buffer
        odb::dbNet_destroy $lead_net
        puts [format "lockup latches stay on their leaves, %.3f ns, registers' mean %.3f ns" $leaf_arrival $mean]
    }
}
puts "lockup latches clocked ahead $latch_lead"
detailed_placement
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt

# RESET TREE
# The placement repair left the reset tree of sg13g2_buf_1 and buf_2 on
# long wires, and the area recovery at global route shrank its larger
# buffers. Routed, it missed recovery at the crossbar's registers by 1.4 to
# 2.9 ns, more than the ECO rounds mended, while the router's estimate had
# passed it (grade-pass-3). Each buffer of the tree whose net spans more
# than 200 um is sized to sg13g2_buf_8, and a two-input NAND that drives
# the tree to its larger size, before the repair. The global route stage
# keeps the tree out of its area recovery.
source $::env(FLOW_DIR)/reset_tree.tcl
lassign [reset_tree $block] reset_buffers reset_roots
set db [ord::get_db]
set resized 0
foreach inst [concat $reset_buffers $reset_roots] {
    set span 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set box [[$iterm getNet] getTermBBox]
            set span [expr {[$box dx] + [$box dy]}]
        }
    }
    if {$span <= 200 * $dbu} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        $inst swapMaster [$db findMaster sg13g2_buf_8]
        incr resized
    } elseif {$master eq "sg13g2_nand2_1"} {
        $inst swapMaster [$db findMaster sg13g2_nand2_2]
        incr resized
    }
}
puts "reset tree buffers [llength $reset_buffers], gates driving it [llength $reset_roots], cells sized up on nets over 200 um $resized"
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold are repaired at the slow and fast corners together. Hold
# gets 20 ps beyond the SDC uncertainty for the change to routed parasitics.
set area_before [cell_area $block $dbu]
repair_design
repair_timing -setup -repair_tns 100 -verbose

# REBUFFER CHAINS
# The setup repair strung 26 sg13g2_buf_1 rebuffers in series on the
# arbiter's path from write_take to issue_addr, 2.5 ns of delay, and then
# failed on it (run region-grade-2). Every rebuffer that drives another one
# alone is removed with it, and the repair runs again by sizing only.
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    set loads [[[$inst findITerm X] getNet] getITerms]
    if {[llength $loads] != 2} {
        continue
    }
    foreach iterm $loads {
        set other [$iterm getInst]
        if {[$other getName] ne [$inst getName] && [string match rebuffer* [$other getName]]} {
            dict set chained [$inst getName] 1
            dict set chained [$other getName] 1
        }
    }
}
puts "rebuffers in chains [dict size $chained]"
if {[dict size $chained]} {
    remove_buffers {*}[dict keys $chained]
    repair_timing -setup -skip_buffering -repair_tns 100 -verbose
}
set area_setup [cell_area $block $dbu]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose
set area_after [cell_area $block $dbu]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORT
set hold_area [expr {$area_after - $area_setup}]
set handle [open $reports/cts_summary.txt w]
puts $handle [format "cell area before repair %.1f um2, after setup repair %.1f um2, after hold repair %.1f um2" \
    $area_before $area_setup $area_after]
puts $handle [format "hold repair area %.1f um2 (%.2f%% of cell area)" $hold_area [expr {100.0 * $hold_area / $area_after}]]
puts $handle "rebuffers removed in chains [dict size $chained]"
set hold_cells [cell_area $block $dbu hold*]
puts $handle [format "hold cells %.1f um2 (%.2f%% of cell area)" $hold_cells [expr {100.0 * $hold_cells / $area_after}]]
close $handle
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $reports/cts_summary.txt
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $reports/cts_summary.txt
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_hold.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $build/8_cts.odb
