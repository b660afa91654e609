set build $::env(BUILD_DIR)
set reports $build/reports

source $::env(FLOW_DIR)/corners.tcl
read_liberty -corner slow $::env(REGION_LIB)
read_liberty -corner fast $::env(REGION_LIB_FAST)
read_db $build/7_detail_place.odb
source $platform/setRC.tcl
read_sdc $::env(FLOW_SDC)

# CLOCK LAYERS
# Clock nets are routed on Metal4 and Metal5 and estimated with their RC.
# With Metal2 and Metal3 open to them the router took long clock branches
# there, and the top's registers, 0.57 ns apart after the tree, were 1.2 ns
# apart at global route. With this the spread is 0.29 ns after the tree and
# 0.41 ns at global route, and the insertion delay 1.3 ns less.
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-Metal5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc cell_area {block dbu} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}

# TEST MODE PREMISE
# The flow SDC times test_mode at four core periods, which holds only while
# every sign-off mode keeps it constant. MODE_SDC_DIR points the check at
# another set of mode SDCs (tests/cases/checks/test_mode_free).
set mode_sdc_dir [expr {[info exists ::env(MODE_SDC_DIR)] ? $::env(MODE_SDC_DIR) : "constraints/mvi_top"}]
foreach mode {func shift capture} {
    set handle [open $mode_sdc_dir/$mode.sdc]
    set text [read $handle]
    close $handle
    if {![regexp {(?n)^set_case_analysis [01] \[get_ports test_mode\]} $text]} {
        error "$mode_sdc_dir/$mode.sdc does not hold test_mode by case analysis"
    }
}
puts "test_mode held by case analysis in func, shift and capture"

# SHADOW CLOCK GATE SPLIT
# The shadow configuration gate drove 356 registers across the whole band,
# and its registers were the latest and the most spread of the top's. It is
# copied once for each register group, so that each copy drives only its own
# group. A group is a register name without its bit index. The
# per-partition fields (cfg_first_col, cfg_phase) are flat vectors that
# reach across the band, so a group wider than 1 mm is split by the nearest
# partition clk pin. The sync polarity bits belong to the sync start
# registers. Each copy is placed at the centre of its registers and takes
# the same clock, enable and test enable.
set shadow_gate [$block findInst u_reg_file.u_shadow_gate.u_cell]
if {$shadow_gate eq "NULL"} {
    error "no shadow clock gate u_reg_file.u_shadow_gate.u_cell"
}
set shadow_net [[$shadow_gate findITerm GCLK] getNet]
set partition_x {}
for {set index 0} {$index < 4} {incr index} {
    set box [[[$block findInst u_region$index] findITerm clk] getBBox]
    lappend partition_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set shadow_groups {}
foreach iterm [$shadow_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set stem [regsub {(\\\[[0-9]+\\\])*_reg$} [$inst getName] {}]
    set stem [string map {hsync_pol hsync_start vsync_pol vsync_start} $stem]
    lassign [$inst getLocation] x y
    set nearest 0
    foreach pin_x $partition_x index {0 1 2 3} {
        if {abs($x - $pin_x) < abs($x - [lindex $partition_x $nearest])} {
            set nearest $index
        }
    }
    dict lappend shadow_groups $stem [list $iterm $x $y $nearest]
}
set split_groups {}
dict for {stem members} $shadow_groups {
    set xs [lmap member $members {lindex $member 1}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= 1000 * $dbu} {
        dict set split_groups $stem $members
        continue
    }
    foreach column [lsort -unique [lmap member $members {lindex $member 3}]] {
        dict set split_groups ${stem}_$column [lsearch -all -inline -index 3 $members $column]
    }
}
set gate_master [$shadow_gate getMaster]
set copy 0
dict for {name group} $split_groups {
    set x 0
    set y 0
    foreach member $group {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$copy == 0} {
        set gate $shadow_gate
        set net $shadow_net
    } else {
        set gate [odb::dbInst_create $block $gate_master u_reg_file.shadow_gate_$copy]
        foreach pin {CLK GATE SCE} {
            [$gate findITerm $pin] connect [[$shadow_gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block u_reg_file.shadow_clk_$copy]
        [$gate findITerm GCLK] connect $net
        foreach member $group {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "shadow gate %s: %d registers (%s) at (%.1f, %.1f)" [$gate getName] [llength $group] $name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr copy
}
puts "shadow clock gates $copy"
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK TREE
# The Liberty fanout limit of 8 holds for clock nets too, so leaf clusters
# take at most 8 sinks. Trunk buffers stand 300 um apart. At 100 um the
# trunk across the band was 17 buffers deep and the top's registers were
# clocked 0.65 ns later, with 110 more buffers and the same clock slews.
# The tree builder counts each partition's own clock latency, from the clk
# pin of its slow view (max_clock_tree_path), into the balance.
# No non-default rule is applied, so that repair after the tree cannot stop
# on it with ODB-0445.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 -repair_clock_nets -apply_ndr none

# The tree builder hangs a few registers straight on branch buffers, and one
# of them (u_src_router.drop_reg) sat 700 um away across the keep-out, with
# 0.63 ns of clock slew at the typical corner against 150 ps at sign-off.
# Clock wires longer than 600 um get buffers.
repair_clock_nets -max_wire_length 600

# CLOCK FANOUT
# The kit's fanout limit of 8 holds for clock nets too, but the root buffer
# of the reg_clk tree drove 16 branch buffers (top-route-3). The loads of a
# tree buffer with more than 8 are split by position, west to east, into
# groups of at most 8, each behind a new buffer of the driver's own cell, so
# every load gets the same extra stage.
set split_count 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [lindex [[$iterm getInst] getLocation] 0] [$iterm getName]]
        }
    }
    set count [llength $loads]
    if {$count <= 8} {
        continue
    }
    set groups [expr {($count + 7) / 8}]
    set loads [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * $count / $groups}]
        set last [expr {($group + 1) * $count / $groups - 1}]
        set name [$inst getName]_split_$group
        insert_buffer -buffer_cell [[$inst getMaster] getName] \
            -load_pins [lmap item [lrange $loads $first $last] {lindex $item 1}] -buffer_name $name -net_name $name
        incr split_count
    }
    puts "[$inst getName] drove $count clock pins, split into $groups groups"
}
puts "clock fanout split buffers $split_count"
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival, which is only known
# once the tree is built, so the SDC is read again. From here on the
# functional SDC is used. The flow SDC leaves test_mode free, and its paths
# from that static port to the scan enables of the reg_clk registers, bound
# by the crossing's 8.46 ns, missed by 4.3 ns at global route and took every
# setup repair there without moving.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK LATENCY
# The partitions' own latency from their views is included.
report_clock_latency -include_internal_latency > $reports/cts_latency.txt
report_clock_skew -include_internal_latency > $reports/cts_skew.txt

proc register_mean {clock} {
    set total 0.0
    set count 0
    foreach cell [get_cells -filter "ref_name =~ sg13g2_*dfrbp*" *] {
        set pin [get_pins [get_full_name $cell]/CLK]
        if {[lsearch [get_property [get_property $pin clocks] full_name] $clock] < 0} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# PARTITION CLOCK BALANCE
# The tree builder balances the partitions' registers, from the clk pin of
# the slow view (max_clock_tree_path), against the top's, and pads the
# earlier paths with delay buffers. Its padding put the top's registers at
# 4.8 ns. The delay buffers are removed and the long partition clock wires
# buffered again. The target is then the latest partition's register
# arrival at the slow corner: its clk pin plus the mean of the view's min
# and max clock tree paths, so that the final views set it, or the top's
# registers if they are later. The other partitions' pins and the top's
# core_clk registers are padded up to it.
# Left at their own arrivals, the partitions lay 1.5 ns apart, and paths
# into partition 0 failed by 0.55 ns (top-grade-3). The top's buffers go
# ahead of the core clock mux's functional input, so the test phases do not
# take them.
set delay_buffers [lmap inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    $inst getName
}]
puts "tree builder delay buffers removed [llength $delay_buffers]"
if {[llength $delay_buffers]} {
    remove_buffers {*}$delay_buffers
}
repair_clock_nets -max_wire_length 600
estimate_parasitics -placement

set handle [open $::env(REGION_LIB)]
set view [read $handle]
close $handle
if {![regexp {min_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> tree_min] ||
    ![regexp {max_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> tree_max]} {
    error "no clock tree paths in $::env(REGION_LIB)"
}
set tree_mean [expr {($tree_min + $tree_max) / 2.0}]
proc partition_arrival {region} {
    global tree_mean
    expr {[get_property [get_pins $region/clk] arrival_max_rise] + $tree_mean}
}
set regions [lmap region [get_cells u_region*] {get_full_name $region}]
set target 0.0
foreach region $regions {
    set target [expr {max($target, [partition_arrival $region])}]
}
# The top's own registers can already lie later than every partition's: in
# grade-pass-1 they were at 4.86 ns against 4.29 to 4.52 ns, outside the
# balance window of 2% of the period. The partitions are then padded up to
# the top's registers.
set top_mean [register_mean core_clk]
puts [format "latest partition registers %.3f ns, top core_clk registers %.3f ns" $target $top_mean]
set target [expr {max($target, $top_mean)}]
set buffer_count 0
foreach region $regions {
    for {set step 0} {$step < 20} {incr step} {
        if {[partition_arrival $region] > $target - 0.05} {
            break
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $region/clk] \
            -buffer_name balance_[string map {. _} $region]_$step -net_name balance_[string map {. _} $region]_$step
        incr buffer_count
        estimate_parasitics -placement
    }
}
set core_mux u_test_clocking.u_core_clock_mux.u_cell
for {set step 0} {$step < 40} {incr step} {
    if {[register_mean core_clk] > $target - 0.05} {
        break
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $core_mux/A0] \
        -buffer_name balance_core_$step -net_name balance_core_$step
    incr buffer_count
    estimate_parasitics -placement
}
foreach region $regions {
    puts [format "partition %s pin %.3f ns, registers %.3f ns" $region \
        [get_property [get_pins $region/clk] arrival_max_rise] [partition_arrival $region]]
}
puts [format "top core_clk registers at %.3f ns against the latest partition at %.3f ns, %d balance buffers" \
    [register_mean core_clk] $target $buffer_count]

# PARTITION OUTPUTS
# The partitions' timing views set no capacitance limit on their outputs,
# so repair leaves alone a net that a partition output drives. Each chain's
# lockup latch (sg13g2_dllrq_1) drove the 1.2 mm to the next partition's
# scan_in unbuffered, 404 fF, and flat timing read 0.72 ns of setup miss at
# the slow corner there (top-route-3). Every net from a partition output
# to top cells or partition inputs more than 100 um away gets a buffer at
# the pin, which repair then sees and buffers on.
set output_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set loads {}
        set far 0
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} {
                continue
            }
            set box [$load getBBox]
            set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($load_x - $x) + abs($load_y - $y) > 100 * $dbu} {
                set far 1
            }
            lappend loads [$load getName]
        }
        if {!$far} {
            continue
        }
        set name partition_out_$output_buffers
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name
        incr output_buffers
    }
}
puts "partition output buffers $output_buffers"
detailed_placement
estimate_parasitics -placement

# LAUNCH FLOPS INTO PARTITION 3
# Capture hold at partition 3's inputs rests on sg13g2_sdfrbpq_1 launch
# flops. A _2 takes 0.05 ns less from clock to output at the fast corner,
# which would use up nearly all of that margin, so every top register whose
# output reaches a partition 3 input through buffers and inverters only,
# and is a _1, is kept from resizing through the setup repair. Its output
# net can still be buffered. The flag is taken off before the hold repair,
# which otherwise cannot put a hold cell in front of the flop's own D pin
# (RSZ-3009). Setting the placement's _2 flops back to _1 cost 0.23 ns of
# setup at u_region3/wr_col[2] in top-grade-1, so they stay.
set flop_1 [$db findMaster sg13g2_sdfrbpq_1]
set visited {}
set pending {}
foreach iterm [[$block findInst u_region3] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend pending [$iterm getNet]
    }
}
set launch_flops {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbpq_* $master]} {
            dict set launch_flops [$inst getName] $inst
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
}
set kept_flops {}
dict for {name inst} $launch_flops {
    if {[$inst getMaster] eq $flop_1} {
        $inst setDoNotTouch 1
        lappend kept_flops $inst
    }
}
puts "partition 3 launch flops [dict size $launch_flops], [llength $kept_flops] kept at sg13g2_sdfrbpq_1"

# ELECTRICAL REPAIR
set area_before [cell_area $block $dbu]
repair_design

# TEST CLOCK BALANCE
# In test mode phase 0 clocks the core and register port registers and
# partition 0, and in capture every phase rises together. The phases reach
# the clock muxes past the delay that the tree builder put ahead of them for
# clk_core, so the functional balance does not hold there. Paths between
# reg_clk and core_clk, crossings in function, missed hold by 3.3 ns in
# shift and capture. A group's test arrival is read as its functional
# arrival plus the difference between its mux's test and functional inputs,
# and buffers go between the phase and the mux of each early group, so the
# functional clocks do not move. The target is taken once, before any
# buffer loads the phase nets, because taken again it kept rising. Delay
# cells scale otherwise than the tree between the corners and left the
# register port late at the slow corner and early at the fast one, so
# buffers are used. The balance follows the electrical repair, which
# buffers the long phase nets.
proc mux_offset {mux} {
    expr {[get_property [get_pins $mux/A1] arrival_max_rise] - [get_property [get_pins $mux/A0] arrival_max_rise]}
}
proc test_arrival {group} {
    global tree_mean
    if {$group eq "core" || $group eq "reg"} {
        return [expr {[register_mean ${group}_clk] + [mux_offset u_test_clocking.u_${group}_clock_mux.u_cell]}]
    }
    set arrival [get_property [get_pins u_$group/clk] arrival_max_rise]
    expr {$arrival + $tree_mean + [mux_offset u_test_clocking.u_${group}_clock_mux.u_cell]}
}
set groups {core reg region0 region1 region2 region3}
set test_target 0.0
foreach group $groups {
    set test_target [expr {max($test_target, [test_arrival $group])}]
}
set delay_count 0
foreach group $groups {
    set mux u_test_clocking.u_${group}_clock_mux.u_cell
    for {set step 0} {$step < 60} {incr step} {
        if {[test_arrival $group] > $test_target - 0.06} {
            break
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $mux/A1] \
            -buffer_name test_balance_${group}_$step -net_name test_balance_${group}_$step
        incr delay_count
        estimate_parasitics -placement
    }
}
foreach group $groups {
    puts [format "%s registers in test mode at %.3f ns against %.3f ns" $group [test_arrival $group] $test_target]
}
puts "test clock balance buffers $delay_count"

# The balance buffers get their supplies now, because global_connect skips
# the cells that are marked dont_touch below.
global_connect

# The test paths are data nets in function. Later repair must not buffer,
# size or remove them, or the balance is lost.
set test_nets {}
foreach group $groups {
    set net [get_nets -of_objects [get_pins u_test_clocking.u_${group}_clock_mux.u_cell/A1]]
    while {1} {
        lappend test_nets $net
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {![string match test_balance_* [get_name $cell]]} {
            break
        }
        set_dont_touch $cell
        set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
}
set_dont_touch [lsort -unique $test_nets]
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold are repaired under the functional SDC, at the slow and fast
# corners together. Hold gets 50 ps beyond the SDC uncertainty for the
# change to routed parasitics.
repair_timing -setup -repair_tns 100 -verbose
source $::env(FLOW_DIR)/top_route_procs.tcl
set chain_cells [remove_rebuffer_chains]
puts "rebuffer chain cells removed $chain_cells"
if {$chain_cells} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -verbose
    set chain_cells [remove_rebuffer_chains]
    puts "rebuffer chain cells removed after the second repair $chain_cells"
    estimate_parasitics -placement
}
set area_setup [cell_area $block $dbu]
foreach inst $kept_flops {
    $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose
set area_after [cell_area $block $dbu]
set resized_flops [llength [lmap inst $kept_flops {expr {[$inst getMaster] eq $flop_1 ? [continue] : 1}}]]
puts "partition 3 launch flops resized by the repair $resized_flops"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
set hold_area [expr {$area_after - $area_setup}]
set handle [open $reports/cts_summary.txt w]
puts $handle [format "cell area before repair %.1f um2, after setup repair %.1f um2, after hold repair %.1f um2" \
    $area_before $area_setup $area_after]
puts $handle [format "hold repair area %.1f um2 (%.2f%% of cell area)" $hold_area [expr {100.0 * $hold_area / $area_after}]]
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
