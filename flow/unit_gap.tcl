set build $::env(BUILD_DIR)
set reports $build/reports

source $::env(FLOW_DIR)/platform.tcl
if {[info exists ::env(REGION_LIB)] && $::env(REGION_LIB) ne ""} {
    read_liberty $::env(REGION_LIB)
}
# After the clock tree the clocks are propagated, and the port budgets count
# from the mean arrival at the registers.
set stage [expr {[info exists ::env(GAP_STAGE)] ? $::env(GAP_STAGE) : "7_detail_place"}]
read_db $build/$stage.odb
source $platform/setRC.tcl
if {$stage ne "7_detail_place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SIGNOFF_SDC)
if {$stage ne "7_detail_place"} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# FAILING ENDPOINTS BY UNIT
# The unit is the first level of the endpoint's name; a partition's pin at
# the top counts as that partition's instance.
report_worst_slack -max > /dev/null
set violations [sta::endpoint_violation_count max]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0 -sort_by_slack]
if {[llength $paths] != $violations} {
    fail "found [llength $paths] failing paths, the timer counts $violations failing endpoints"
}

set units {}
foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $pin "./"] 0]
    if {$unit eq $pin || ![string match u_* $unit]} {
        set unit "(level)"
    }
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} {
        dict set units $unit [dict create count 0 tns 0.0 worst $slack pin $pin]
    }
    dict with units $unit {
        incr count
        set tns [expr {$tns + $slack}]
    }
}

set handle [open $reports/${stage}_units.txt w]
puts $handle [format "period %.4f ns, setup worst slack %.3f ns, total %.3f ns, %d failing endpoints" \
    [get_property [get_clocks core_clk] period] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $violations]
puts $handle [format "%-20s %9s %10s %10s  %s" unit endpoints "worst ns" "total ns" "worst endpoint"]
set order [lsort -real -index 1 [lmap unit [dict keys $units] {list $unit [dict get $units $unit worst]}]]
foreach entry $order {
    set unit [lindex $entry 0]
    dict with units $unit {
        puts $handle [format "%-20s %9d %10.3f %10.3f  %s" $unit $count \
            $worst $tns $pin]
    }
}
close $handle

# WORST PATH OF EACH UNIT
set handle [open $reports/${stage}_unit_paths.txt w]
close $handle
foreach entry $order {
    set pin [dict get $units [lindex $entry 0] pin]
    report_checks -path_delay max -to [get_pins $pin] -format full -fields {slew cap fanout} -digits 3 \
        >> $reports/${stage}_unit_paths.txt
}
puts "PASS [dict size $units] units with $violations failing endpoints"

# MACRO CLOCK LEAD AND PORT REGISTERS
# Partition only. Clock arrivals are taken midway between early and late,
# which leaves out the derates, as the mean arrival does.
set block [ord::get_db_block]
if {$stage ne "7_detail_place" && [$block findInst u_bank0.u_macro] ne "NULL"} {
    proc clock_latency {inst} {
        set pin [get_pins [string map {[ \[ ] \]} [$inst getName]]/CLK]
        return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    set handle [open $reports/${stage}_clock.txt w]
    set latest_macro ""
    set earliest_register ""
    foreach bank {0 1 2 3} {
        set macro u_bank$bank.u_macro
        set macro_clock 0.0
        foreach name {A_CLK A_BIST_CLK} {
            set pin [get_pins $macro/$name]
            set macro_clock [expr {max($macro_clock, ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0)}]
        }
        set registers {}
        set loads {}
        foreach iterm [[$block findInst $macro] getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            set takers 0
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend registers [clock_latency [$load getInst]]
                    incr takers
                }
            }
            if {$takers != 1} {
                puts $handle "$macro/[[$iterm getMTerm] getName] drives $takers loads"
            }
            tee -quiet -variable text [list report_net -digits 4 [$net getName]]
            if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
                fail "no capacitance for net [$net getName]"
            }
            lappend loads [expr {1000.0 * ($high eq "" ? $low : $high)}]
        }
        set first [tcl::mathfunc::min {*}$registers]
        puts $handle [format "bank %d: macro clock %.3f ns, read registers %.3f to %.3f ns, lead %.3f ns, A_DOUT at most %.1f fF" \
            $bank $macro_clock $first [tcl::mathfunc::max {*}$registers] [expr {$first - $macro_clock}] \
            [tcl::mathfunc::max {*}$loads]]
        set latest_macro [expr {$latest_macro eq "" ? $macro_clock : max($latest_macro, $macro_clock)}]
        set earliest_register [expr {$earliest_register eq "" ? $first : min($earliest_register, $first)}]
    }
    puts $handle [format "lead of every macro clock pin over every read register %.3f ns" \
        [expr {$earliest_register - $latest_macro}]]

    set mean [mean_clock_arrival core_clk]
    foreach unit {u_input u_output} {
        set offsets {}
        foreach inst [$block getInsts] {
            if {[string match $unit.* [$inst getName]] && [string match *dfrbp* [[$inst getMaster] getName]]} {
                lappend offsets [expr {[clock_latency $inst] - $mean}]
            }
        }
        puts $handle [format "%s: %d registers from %+.3f to %+.3f ns of the mean arrival %.3f ns" $unit [llength $offsets] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
    }
    close $handle
}
