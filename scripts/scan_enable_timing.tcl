set failures {}
set notes {}

proc fail {message} {
    lappend ::failures $message
}

proc finish {} {
    foreach note $::notes {
        puts "NOTE $note"
    }
    foreach failure $::failures {
        puts "FAIL $failure"
    }
    exit [expr {[llength $::failures] > 0}]
}

proc setting {name} {
    if {[info exists ::env($name)]} {
        return [string trim $::env($name)]
    }
    return ""
}

# Runs a reading command and fails on each warning or error it prints,
# because OpenSTA only warns about names it can't match and lines it can't
# read.
proc quiet {what command} {
    sta::redirect_string_begin
    set stopped [catch {uplevel #0 $command} error]
    set messages [sta::redirect_string_end]
    if {$stopped} {
        fail "$what stopped: $error"
    }
    set count 0
    foreach line [split $messages "\n"] {
        if {[regexp -nocase {warning|error} $line] && [incr count] <= 5} {
            fail "$what: [string trim $line]"
        }
    }
    if {$count > 5} {
        fail "$what: [expr {$count - 5}] more warnings"
    }
    return [expr {!$stopped && $count == 0}]
}

# INPUTS
set corner [setting SCAN_EN_CORNER]
set sdc [setting SCAN_EN_SDC]
set top_netlist [setting SCAN_EN_TOP_NETLIST]
set region_netlist [setting SCAN_EN_REGION_NETLIST]
set top_spef [setting SCAN_EN_TOP_SPEF]
set region_spef [setting SCAN_EN_REGION_SPEF]
set reports [setting SCAN_EN_REPORTS]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib/${sram}_fast_1p32V_m55C.lib]]
if {![dict exists $corner_libs $corner]} {
    fail "SCAN_EN_CORNER is '$corner', not slow or fast"
    finish
}
set libraries [dict get $corner_libs $corner]

foreach {name path} [list SCAN_EN_SDC $sdc SCAN_EN_TOP_NETLIST $top_netlist SCAN_EN_REGION_NETLIST $region_netlist \
                         SCAN_EN_TOP_SPEF $top_spef SCAN_EN_REGION_SPEF $region_spef] {
    if {$path eq ""} {
        fail "$name is not given"
    } elseif {![file isfile $path]} {
        fail "$name $path does not exist"
    }
}
foreach path $libraries {
    if {![file isfile $path]} {
        fail "Liberty file $path does not exist"
    }
}
if {$reports eq ""} {
    fail "SCAN_EN_REPORTS is not given"
}
if {[llength $failures]} {
    finish
}
set mode [file rootname [file tail $sdc]]
set label $mode/$corner

# DESIGN
foreach path $libraries {
    quiet "reading $path" [list read_liberty $path]
}
quiet "reading $top_netlist" [list read_verilog $top_netlist]
quiet "reading $region_netlist" [list read_verilog $region_netlist]
if {![quiet "linking mvi_top" {link_design mvi_top}]} {
    finish
}
set regions {}
for {set index 0} {$index < 4} {incr index} {
    set instance [get_cells -quiet u_region$index]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "mvi_region"} {
        fail "u_region$index is not an instance of mvi_region"
    } else {
        lappend regions u_region$index
    }
}
set alignment [get_pins -quiet u_test_clocking.staggered_reg/CLK]
if {[llength $alignment] != 1} {
    fail "the netlist has no alignment register u_test_clocking.staggered_reg"
}
if {[llength $failures]} {
    finish
}

# PARASITICS
quiet "reading $top_spef" [list read_spef $top_spef]
foreach instance $regions {
    quiet "reading $region_spef for $instance" [list read_spef -path $instance $region_spef]
}

# CONSTRAINTS
# The mode's SDC is read as it stands, except that the scan_en port and the
# alignment register, which it holds at 1, are left free, and the port keeps
# none of its input delays. Both commands are wrapped while it is read, and
# each freed object must have been met, so that a changed SDC can't leave
# the check timing something else.
set freed [dict create scan_en {case 0 delay 0} u_test_clocking.staggered_reg/Q {case 0 delay 0}]

proc kept_objects {kind objects} {
    set kept {}
    foreach object $objects {
        set name [get_full_name $object]
        if {[dict exists $::freed $name]} {
            dict set ::freed $name $kind [expr {[dict get $::freed $name $kind] + 1}]
        } else {
            lappend kept $object
        }
    }
    return $kept
}

rename set_case_analysis sdc_set_case_analysis
rename set_input_delay sdc_set_input_delay
proc set_case_analysis {value objects} {
    set kept [kept_objects case $objects]
    if {[llength $kept]} {
        sdc_set_case_analysis $value $kept
    }
}
proc set_input_delay {args} {
    set kept [kept_objects delay [lindex $args end]]
    if {[llength $kept]} {
        sdc_set_input_delay {*}[lrange $args 0 end-1] $kept
    }
}

set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set read [quiet "reading $sdc" [list read_sdc $sdc]]
rename set_case_analysis ""
rename set_input_delay ""
rename sdc_set_case_analysis set_case_analysis
rename sdc_set_input_delay set_input_delay
if {!$read} {
    finish
}
foreach {name expected} {scan_en {case delay} u_test_clocking.staggered_reg/Q {case}} {
    foreach kind $expected {
        if {[dict get $freed $name $kind] == 0} {
            fail "$sdc sets no [expr {$kind eq "case" ? "case analysis" : "input delay"}] on $name"
        }
    }
}
if {[llength $failures]} {
    finish
}
set_propagated_clock [all_clocks]

# Tester timing of the specification: scan_en is sampled at every clk_test
# edge, and a change made after one edge that settles within 5 ns is taken
# at the next.
set test_edge [at_mean_arrival test_clk]
set_input_delay {*}$test_edge -max 5.0 [get_ports scan_en]
set_input_delay {*}$test_edge -min 0.0 [get_ports scan_en]

# SCAN FLOPS
# Every scan flop of both levels must be an endpoint of the alignment.
set scan_pins {}
foreach pin [get_pins -hierarchical */SCE] {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet [get_full_name $cell]/SCD]]} {
        dict set scan_pins [get_full_name $pin] 1
    }
}
if {![dict size $scan_pins]} {
    fail "the netlists have no scan flop"
    finish
}

proc endpoint_class {name} {
    if {[dict exists $::scan_pins $name]} {
        return "scan flop"
    }
    if {[string match */SCE $name]} {
        return "clock gate"
    }
    if {[string match *u_macro/* $name]} {
        return "macro"
    }
    return "other"
}

# Judges the worst path to each capture clock, and returns the endpoints.
# Clocks named in credit get that many ns added to their slack.
proc judge {check source from all {credit {}}} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set count [expr {$all ? 100000 : 1}]
    set paths [find_timing_paths -from $from -path_delay $side -group_path_count $count \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $paths]} {
        fail "$check $::label from the $source: no constrained path"
        return {}
    }
    set reached {}
    set classes {}
    set worst {}
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        dict set reached $endpoint 1
        dict incr classes [endpoint_class $endpoint]
        set clock [get_full_name [get_property $path endpoint_clock]]
        if {[dict exists $credit $clock]} {
            set slack [expr {$slack + [dict get $credit $clock]}]
        }
        if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $slack $endpoint]
        }
    }
    if {$all} {
        set counts {}
        dict for {class number} $classes {
            lappend counts "$number $class"
        }
        lappend ::notes "$check $::label from the $source: [llength $paths] endpoints ([join $counts {, }])"
    }
    dict for {clock entry} $worst {
        lassign $entry slack endpoint
        set line [format "%s %s from the %s to %s: %+.3f ns at %s" $check $::label $source $clock $slack $endpoint]
        if {$slack < 0.0} {
            fail $line
        } else {
            puts "PASS $line"
        }
    }
    return $reached
}

# SINGLE CYCLE
# Setup from the alignment register is judged at one test clock cycle,
# tighter than the sequencer needs, so it takes no exception.
judge setup "scan_en port" [get_ports scan_en] 1
judge hold "scan_en port" [get_ports scan_en] 1
set reached [judge setup "alignment register" $alignment 1]
set missing {}
foreach pin [dict keys $scan_pins] {
    if {![dict exists $reached $pin]} {
        lappend missing $pin
    }
}
if {[llength $missing]} {
    fail "$label: [llength $missing] of [dict size $scan_pins] scan flops have no path from the alignment register: [lrange $missing 0 4]"
} else {
    puts "PASS $label: all [dict size $scan_pins] scan flops are reached from the alignment register"
}

# ALIGNMENT HOLD
# The alignment register changes only at a decision of the sequencer, and no
# phase rises at the test clock edge before it, at its own edge or at the
# edge after (capture_tb asserts this). The phase edge at the launch, which
# single-cycle hold checks against, therefore never follows a change, so
# hold to the phase clocks is judged against the phase edge one test clock
# cycle earlier. That is the single-cycle slack plus the test clock period,
# which is added here: with the same exception as a multicycle path, OpenSTA
# had not finished the search after 15 minutes.
set phase_clocks [get_clocks -quiet {shift_clk* capture_clk*}]
if {![llength $phase_clocks]} {
    fail "$sdc defines no phase clock"
    finish
}
set period [get_property [get_clocks test_clk] period]
set credit {}
foreach clock $phase_clocks {
    dict set credit [get_full_name $clock] $period
}
lappend notes [format "hold from the alignment register to the phase clocks is judged a test clock cycle (%.3f ns) before the launch" $period]
judge hold "alignment register" $alignment 1 $credit

# REPORTS
file mkdir $reports
set path $reports/scan_enable_${mode}_$corner.txt
sta::redirect_file_begin $path
report_checks -from [get_ports scan_en] -path_delay min_max -digits 3
report_checks -from $alignment -path_delay min_max -group_path_count 2 -fields {slew cap input_pins} -digits 3
sta::redirect_file_end
lappend notes "paths in $path"

finish
