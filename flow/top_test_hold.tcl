set build $::env(BUILD_DIR)
set reports $build/reports
set stage $::env(STAGE)
set corner $::env(CORNERS)
set mode $::env(MODE)

source $::env(FLOW_DIR)/corners.tcl
read_liberty [expr {$corner eq "fast" ? $::env(REGION_LIB_FAST) : $::env(REGION_LIB)}]
read_db $build/$stage.odb
source $platform/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
set ::clock_tree_built 1
# SCAN ENABLE PORT
# Shift holds scan_en by case analysis, so no repair saw the port's path to
# its synchronizer, and 1.2 ended at +0.004 ns of hold there (own check).
# In the shift sessions the port is freed and given the tester timing of the
# own check, so the repair below holds it with its margin, at least 0.05 ns.
# The SDC's own case analysis and input delays on the port are dropped while
# it is read, because OpenSTA can't replace a delay with a reference pin.
if {$mode eq "shift"} {
    rename set_case_analysis sdc_set_case_analysis
    rename set_input_delay sdc_set_input_delay
    proc without_scan_en {objects} {
        lmap object $objects {expr {[get_full_name $object] eq "scan_en" ? [continue] : $object}}
    }
    proc set_case_analysis {value objects} {
        set kept [without_scan_en $objects]
        if {[llength $kept]} {
            sdc_set_case_analysis $value $kept
        }
    }
    proc set_input_delay {args} {
        set kept [without_scan_en [lindex $args end]]
        if {[llength $kept]} {
            sdc_set_input_delay {*}[lrange $args 0 end-1] $kept
        }
    }
}
read_sdc constraints/mvi_top/$mode.sdc
if {$mode eq "shift"} {
    rename set_case_analysis ""
    rename set_input_delay ""
    rename sdc_set_case_analysis set_case_analysis
    rename sdc_set_input_delay set_input_delay
    set test_edge [at_mean_arrival test_clk]
    set_input_delay {*}$test_edge -max 5.0 [get_ports scan_en]
    set_input_delay {*}$test_edge -min 0.0 [get_ports scan_en]
}
set_propagated_clock [all_clocks]

set routed [expr {$stage eq "9_global_route"}]
if {$routed} {
    # The database keeps the route guides, but a new session that estimates
    # from them alone read the register port's test clock 0.4 ns late, so
    # the repair here saw +0.21 ns of hold where sign-off found -0.16 ns at
    # 26 endpoints (top-route-5). The nets are routed again in the session
    # first.
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    set_global_routing_layer_adjustment Metal2-Metal5 0.3
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# HOLD IN TEST MODE, THEN IN FUNCTION
# Hold is repaired in shift and capture, one corner to a session, because
# with two corners loaded the phases' generated clocks take the slow latency
# up to their registers at the fast corner too. The paths that are left
# after the test clock balance are crossings or constant in function, such
# as between reg_clk and core_clk, from the reset and register ports and
# into the partitions' configuration pins, so the buffers cost the
# functional setup nothing. After the tree, hold gets 0.1 ns of margin for
# the change to routed parasitics, and at global route 0.15 ns for detailed
# routing and extraction (20 ps left a 47 ps miss at sign-off in
# top-route-3, and 80 ps a 70 ps miss in the functional mode of
# top-route-4). At 0.2 ns one endpoint of the register port could not be
# mended and the repair ran out of buffers. The functional mode comes last,
# at each corner alone, on the nets as these sessions routed them. Its paths
# from the input ports get 0.3 ns of margin after global route: on a path
# from scan_in[5] to a scan data pin of the register file, behind a gated
# clock, such a session read +0.148 ns where sign-off found -0.041 ns at the
# fast corner (top-route-7). At 0.25 ns for every path the repair ran out
# of buffers at 1,680 endpoints.
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set insts_before [llength [[ord::get_db_block] getInsts]]
if {$routed} {
    global_route -start_incremental
    repair_timing -hold -hold_margin 0.15 -max_buffer_percent 10 -verbose
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/top_congestion_test_hold_${mode}_$corner.rpt
    estimate_parasitics -global_routing
    source $::env(FLOW_DIR)/top_route_procs.tcl
    mend_hold hold_mend_${mode}_$corner 0.15
    if {$mode eq "func"} {
        mend_hold hold_mend_inputs_$corner 0.3 [all_inputs]
    }
    set antenna_nets [repair_route_antennas $reports/top_global_route_antennas_${mode}_$corner.txt]
} else {
    repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10 -verbose
    detailed_placement
    estimate_parasitics -placement
}
check_placement -verbose
global_connect

# PARTITION INPUT LAUNCH
# At the fast corner, in function and capture, every top register that
# drives a partition input must be clocked at least 0.20 ns after that
# partition's clk pin, because the partition's fast view asks 0.381 ns of
# hold at the pin. A register closer than that is reported as FAIL.
if {$corner eq "fast" && $mode in {func capture}} {
    set offsets {}
    foreach region [get_cells u_region*] {
        set name [get_full_name $region]
        set inputs [get_pins -filter "direction == input" $name/*]
        # The path ends are read out before any other query, which frees them.
        set starts {}
        foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint] {
            lappend starts [get_full_name [get_property $path startpoint]]
        }
        set pin_arrival [get_property [get_pins $name/clk] arrival_max_rise]
        foreach start [lsort -unique $starts] {
            set clock_pin [get_pins -quiet [regsub {/Q$} $start /CLK]]
            if {![string match */Q $start] || ![llength $clock_pin]} {
                continue
            }
            set offset [expr {[get_property $clock_pin arrival_min_rise] - $pin_arrival}]
            lappend offsets [list $offset [get_full_name $clock_pin] $name]
        }
    }
    set offsets [lsort -real -index 0 $offsets]
    set handle [open $reports/${stage}_partition_launch_${mode}.txt w]
    puts $handle [format "%d launch registers into partition inputs, %s %s" [llength $offsets] $mode $corner]
    foreach entry [lrange $offsets 0 9] {
        puts $handle [format "%+.3f ns  %s into %s" {*}$entry]
    }
    if {[llength $offsets] && [lindex $offsets 0 0] < 0.20} {
        puts $handle [format "FAIL %s is clocked %.3f ns after %s/clk, less than 0.20 ns" [lindex $offsets 0 1] \
            [lindex $offsets 0 0] [lindex $offsets 0 2]]
    }
    close $handle
}

# TREE LATENCY
# The core_clk registers at this corner, by the clock gate or mux that their
# branch leaves, against the partitions' clk pins. Reports that take both
# corners in one session give the fast minimum and the slow maximum as one
# spread.
if {$mode eq "func"} {
    proc branch_root {iterm} {
        while {1} {
            set driver NULL
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} {
                    set driver $load
                }
            }
            if {$driver eq "NULL"} {
                return port
            }
            set inst [$driver getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                return [$inst getName]
            }
            set iterm [$inst findITerm A]
        }
    }
    set branches {}
    set arrivals {}
    foreach cell [get_cells -filter "ref_name =~ sg13g2_*dfrbp*" *] {
        set pin [get_pins [get_full_name $cell]/CLK]
        if {[lsearch [get_property [get_property $pin clocks] full_name] core_clk] < 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        dict lappend branches [branch_root [[sta::sta_to_db_inst $cell] findITerm CLK]] $arrival
        lappend arrivals $arrival
    }
    set handle [open $reports/${stage}_tree_$corner.txt w]
    set total [tcl::mathop::+ {*}$arrivals]
    puts $handle [format "core_clk registers %d: %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$total / [llength $arrivals]}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    foreach region [get_cells u_region*] {
        puts $handle [format "%s/clk %.3f ns" [get_full_name $region] \
            [get_property [get_pins [get_full_name $region]/clk] arrival_max_rise]]
    }
    puts $handle [format "%-48s %9s %8s %8s %8s" branch registers min mean max]
    dict for {root values} $branches {
        puts $handle [format "%-48s %9d %8.3f %8.3f %8.3f" $root [llength $values] [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    close $handle
}

# OUTPUT HOLD
# src_ready and out_* have a 0 ns minimum budget against the mean arrival.
# Their hold at the fast corner is recorded from the session's own timing.
if {$corner eq "fast" && $mode eq "func"} {
    set handle [open $reports/${stage}_output_hold.txt w]
    foreach port [get_ports {src_ready out_*}] {
        set path [find_timing_paths -to $port -path_delay min]
        if {[llength $path]} {
            puts $handle [format "%+.3f ns  %s from %s" [get_property $path slack] [get_full_name $port] \
                [get_full_name [get_property $path startpoint]]]
        }
    }
    close $handle
}

set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set handle [open $reports/${stage}_test_hold.txt a]
puts -nonewline $handle [format "%-8s %-5s hold worst slack %.3f ns before, %.3f ns after, %d cells added" \
    $mode $corner $hold_before $hold_after [expr {[llength [[ord::get_db_block] getInsts]] - $insts_before}]]
puts $handle [expr {$routed ? ", $antenna_nets nets with antenna violations" : ""}]
close $handle

write_db $build/$stage.odb
