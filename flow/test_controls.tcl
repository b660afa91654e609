namespace eval test_controls {
    variable controls {test_mode scan_en}
    variable recorded {}
    variable quiet_commands {
        set_clock_uncertainty set_timing_derate set_driving_cell set_load set_output_delay
        set_max_delay set_false_path set_propagated_clock set_clock_latency set_clock_transition
        set_max_transition set_max_fanout set_max_capacitance set_disable_timing
    }
}

proc test_controls::record {command args} {
    variable recorded
    lappend recorded [list $command $args]
    return ""
}

proc test_controls::collection {kind args} {
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
            incr index
        } elseif {![string match -* $word]} {
            lappend patterns {*}$word
        }
    }
    return [list @$kind $patterns]
}

# An SDC is run in a child interpreter whose SDC commands only record their
# arguments, so a command that is not known here fails the check.
proc test_controls::read {sdc} {
    variable recorded {}
    variable quiet_commands
    set child [interp create]
    $child eval {rename unknown {}}
    $child eval {proc unknown {args} {error "unknown SDC command [lindex $args 0]"}}
    foreach command [concat $quiet_commands {create_clock set_case_analysis set_input_delay set_multicycle_path}] {
        $child alias $command test_controls::record $command
    }
    $child alias get_ports test_controls::collection ports
    $child alias get_clocks test_controls::collection clocks
    $child alias get_pins test_controls::collection pins
    $child alias all_inputs test_controls::collection ports *
    $child alias all_outputs test_controls::collection outputs *
    $child alias at_mean_arrival test_controls::at_mean_arrival
    $child alias source test_controls::source_known
    set handle [open $sdc]
    set text [::read $handle]
    close $handle
    set status [catch {$child eval $text} message]
    interp delete $child
    if {$status} {
        error "$sdc: $message"
    }
    return $recorded
}

proc test_controls::at_mean_arrival {clock} {
    return [list -clock $clock]
}

# Only the sign-off's port budget procedures may be sourced, and it defines
# nothing that the SDCs time with beyond at_mean_arrival.
proc test_controls::source_known {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
        error "sources $file"
    }
}

# The words of a command split into its options and positional arguments.
proc test_controls::split_words {words flags} {
    set options {}
    set positional {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in $flags} {
            dict set options $word 1
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            incr index
            dict set options $word [lindex $words $index]
        } else {
            lappend positional $word
        }
    }
    return [list $options $positional]
}

# The controls that a collection of ports matches.
proc test_controls::matched {collection} {
    variable controls
    lassign $collection kind patterns
    if {$kind ne "@ports"} {
        return {}
    }
    set found {}
    foreach control $controls {
        foreach pattern $patterns {
            if {[string match $pattern $control]} {
                lappend found $control
                break
            }
        }
    }
    return $found
}

proc test_controls::clock_period {commands sdc} {
    foreach entry $commands {
        lassign $entry command words
        if {$command eq "create_clock"} {
            lassign [split_words $words {-add -waveform}] options
            return [dict get $options -period]
        }
    }
    error "$sdc creates no clock"
}

# The flow SDC's multicycle of N core periods on the test controls is sound
# when the function mode holds both by case analysis, when N periods fit in
# what each test mode's clock leaves them after their input budget and setup
# uncertainty, and when hold stays at the launch edge (N - 1).
proc test_controls::failures {flow_sdc func_sdc test_sdcs} {
    variable controls
    set failures {}

    # multicycle in the flow SDC
    set flow [read $flow_sdc]
    set core_period [clock_period $flow $flow_sdc]
    set setup ""
    set hold ""
    foreach entry $flow {
        lassign $entry command words
        if {$command ne "set_multicycle_path"} {
            continue
        }
        lassign [split_words $words {-setup -hold -start -end -rise -fall}] options positional
        if {![dict exists $options -from] || ![llength [matched [dict get $options -from]]]} {
            continue
        }
        lassign [dict get $options -from] kind patterns
        if {[lsort [matched [dict get $options -from]]] ne [lsort $controls] || [llength $patterns] != [llength $controls]} {
            lappend failures "$flow_sdc: a multicycle from $patterns, not from exactly $controls"
        }
        if {[dict exists $options -to] || [dict exists $options -through]} {
            lappend failures "$flow_sdc: the test control multicycle is narrowed by -to or -through"
        }
        if {[dict exists $options -hold]} {
            set hold [lindex $positional 0]
        } else {
            set setup [lindex $positional 0]
        }
    }
    if {$setup eq ""} {
        lappend failures "$flow_sdc: no setup multicycle from $controls"
        return $failures
    }
    if {$hold eq "" || $hold != $setup - 1} {
        lappend failures "$flow_sdc: setup multicycle $setup needs a hold multicycle of [expr {$setup - 1}], found '$hold'"
    }

    # constants in function
    set held {}
    foreach entry [read $func_sdc] {
        lassign $entry command words
        if {$command eq "set_case_analysis"} {
            lappend held {*}[matched [lindex $words 1]]
        }
    }
    foreach control $controls {
        if {$control ni $held} {
            lappend failures "$func_sdc: $control is not held by case analysis"
        }
    }

    # time left by each test mode
    foreach sdc $test_sdcs {
        set commands [read $sdc]
        set period [clock_period $commands $sdc]
        set uncertainty 0.0
        set budgets {}
        foreach entry $commands {
            lassign $entry command words
            lassign [split_words $words {-setup -hold -max -min -rise -fall -add_delay}] options positional
            if {$command eq "set_clock_uncertainty" && [dict exists $options -setup]} {
                set uncertainty [lindex $positional 0]
            }
            if {$command eq "set_input_delay" && ![dict exists $options -min]} {
                foreach control [matched [lindex $positional 1]] {
                    dict set budgets $control [lindex $positional 0]
                }
            }
        }
        foreach control $controls {
            if {![dict exists $budgets $control]} {
                lappend failures "$sdc: no input budget for $control"
                continue
            }
            set room [expr {$period - [dict get $budgets $control] - $uncertainty}]
            set used [expr {$setup * $core_period}]
            if {$used > $room} {
                lappend failures [format "%s: %s has %.2f ns after its budget, the multicycle of %d x %.4f ns takes %.2f ns" \
                    $sdc $control $room $setup $core_period $used]
            } else {
                puts [format "NOTE %s: %s has %.2f ns after its budget, the multicycle of %d x %.4f ns takes %.2f ns" \
                    $sdc $control $room $setup $core_period $used]
            }
        }
    }
    return $failures
}

# RUN ALONE
# tclsh flow/test_controls.tcl FLOW_SDC FUNC_SDC TEST_SDC...
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    if {[llength $argv] < 3} {
        puts "usage: tclsh flow/test_controls.tcl FLOW_SDC FUNC_SDC TEST_SDC..."
        exit 2
    }
    if {[catch {test_controls::failures [lindex $argv 0] [lindex $argv 1] [lrange $argv 2 end]} failures]} {
        puts "FAIL $failures"
        exit 1
    }
    foreach failure $failures {
        puts "FAIL $failure"
    }
    if {[llength $failures]} {
        exit 1
    }
    puts "PASS the test control multicycle of [lindex $argv 0] fits every test mode"
}
