set sdc $::env(CHECK_SDC)
set failures {}

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(CHECK_ODB)
source $platform/setRC.tcl

# NAMES THAT MATCH NOTHING
# The SDC must read without a single warning: OpenSTA only warns when a
# pattern matches no port, pin, cell, net or clock.
if {[catch {tee -quiet -variable messages [list read_sdc $sdc]} error]} {
    lappend failures "reading $sdc stopped: $error"
}
foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "$sdc: $line"
    }
}

# UNCONSTRAINED ENDPOINTS
tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
foreach line [split [string trim $messages] "\n"] {
    if {$line ne ""} {
        lappend failures "$sdc: $line"
    }
}

# TEST CONTROL MULTICYCLE
# The flow SDC's multicycle on the test controls must fit the mode SDCs
# beside it.
if {[file tail $sdc] eq "flow.sdc"} {
    source $::env(FLOW_DIR)/test_controls.tcl
    set modes [file dirname $sdc]
    if {[catch {test_controls::failures $sdc $modes/func.sdc [list $modes/shift.sdc $modes/capture.sdc]} found]} {
        lappend failures $found
    } else {
        lappend failures {*}$found
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS $sdc reads cleanly and constrains every endpoint"
