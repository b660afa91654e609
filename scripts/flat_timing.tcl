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
set corner [setting FLAT_CORNER]
set sdc [setting FLAT_SDC]
set top_netlist [setting FLAT_TOP_NETLIST]
set region_netlist [setting FLAT_REGION_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set region_spef [setting FLAT_REGION_SPEF]
set parasitics [setting FLAT_PARASITICS]
set reports [setting FLAT_REPORTS]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib/${sram}_fast_1p32V_m55C.lib]]
if {![dict exists $corner_libs $corner]} {
    fail "FLAT_CORNER is '$corner', not slow or fast"
    finish
}
set libraries [dict get $corner_libs $corner]

# Both SPEF files are needed. Without them wires have no delay, which is
# allowed only by FLAT_PARASITICS=none for trying the script on netlists
# from before routing.
set files [list FLAT_SDC $sdc FLAT_TOP_NETLIST $top_netlist FLAT_REGION_NETLIST $region_netlist]
if {$parasitics eq "none"} {
    lappend notes "FLAT_PARASITICS is none: wires have no delay, so these are not sign-off figures"
} elseif {$parasitics ne ""} {
    fail "FLAT_PARASITICS is '$parasitics', not none or empty"
} else {
    lappend files FLAT_TOP_SPEF $top_spef FLAT_REGION_SPEF $region_spef
}
foreach {name path} $files {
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
if {[llength $failures]} {
    finish
}

# PARASITICS
# Each copy of the partition takes the partition's SPEF under its own
# instance name. Every driver with a load must then carry parasitics.
if {$parasitics ne "none"} {
    quiet "reading $top_spef" [list read_spef $top_spef]
    foreach instance $regions {
        quiet "reading $region_spef for $instance" [list read_spef -path $instance $region_spef]
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation]
    if {[llength $counts] != 6} {
        fail "report_parasitic_annotation gave no count of unannotated drivers"
        finish
    }
    set bare {}
    set loadless 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            fail "report_parasitic_annotation names '$name', which is no pin or port"
            continue
        }
        set net [$pin net]
        if {$net eq "NULL" && [$pin is_top_level_port]} {
            set net [[$pin term] net]
        }
        set loads 0
        if {$net ne "NULL"} {
            set pins [$net connected_pin_iterator]
            while {[$pins has_next]} {
                incr loads [[$pins next] is_load]
            }
            $pins finish
        }
        if {$loads} {
            lappend bare $name
        } else {
            incr loadless
        }
    }
    if {[llength $bare]} {
        fail "[llength $bare] drivers with loads have no or partial parasitics: [lrange $bare 0 4]"
    } else {
        puts "PASS parasitics on every driver with a load ($loadless without a load left out)"
    }
}

# CONSTRAINTS
# The top's SDC is read as after the clock tree, so clocks are propagated
# and the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {![quiet "reading $sdc" [list read_sdc $sdc]]} {
    finish
}
set_propagated_clock [all_clocks]

# SLACK
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "$check $label: no constrained path"
        continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set line [format "%s %s %+.3f ns at %s" $check $label $slack $endpoint]
    if {$slack < 0.0} {
        fail $line
    } else {
        puts "PASS $line"
    }
}

# REPORTS
if {$reports ne ""} {
    file mkdir $reports
    set path $reports/flat_${mode}_$corner.txt
    sta::redirect_file_begin $path
    report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 3
    report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 3
    sta::redirect_file_end
    lappend notes "paths in $path"
}

finish
