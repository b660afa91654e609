# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib

# DESIGN
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN)
read_sdc $::env(SHIFT_SDC)

# Generated clocks get their waveforms only once the timer has seen them.
sta::redirect_string_begin
report_clock_properties
sta::redirect_string_end

# CLOCKS AT THE REGISTERS
set handle [open $::env(PHASES_OUT) w]
foreach clock [all_clocks] {
    set waveform [$clock waveform]
    puts $handle "clock [get_name $clock] [get_property $clock period] [expr {[lindex $waveform 0] * 1e9}]"
}
foreach pin [all_registers -clock_pins] {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    puts $handle "pin [get_full_name $pin] [join $names { }]"
}
puts $handle end
close $handle
