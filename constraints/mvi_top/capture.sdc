# CLOCKS
create_clock -name test_clk -period 10.0 [get_ports clk_test]

# Four 40 ns phases, all rising at 0 ns. Each is generated on its phase
# register in the test clocking unit, which feeds the clock mux of its
# partition and, for phase 0, those of the top's own registers.
create_generated_clock -name capture_clk0 -source [get_ports clk_test] -edges {1 5 9} \
    [get_pins {u_test_clocking.phase_q\[0\]_reg/Q}] ;# partition 0
create_generated_clock -name capture_clk1 -source [get_ports clk_test] -edges {1 5 9} \
    [get_pins {u_test_clocking.phase_q\[1\]_reg/Q}] ;# partition 1
create_generated_clock -name capture_clk2 -source [get_ports clk_test] -edges {1 5 9} \
    [get_pins {u_test_clocking.phase_q\[2\]_reg/Q}] ;# partition 2
create_generated_clock -name capture_clk3 -source [get_ports clk_test] -edges {1 5 9} \
    [get_pins {u_test_clocking.phase_q\[3\]_reg/Q}] ;# partition 3
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Test mode with scan_en 0: functional paths capture on the test clock phases, and the
# core and register resets drive their registers directly.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The scan registers and the partitions take their enable from the
# alignment register of the test clocking, which follows scan_en.
set_case_analysis 0 [get_pins u_test_clocking.staggered_reg/Q]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
# The references are kept in phase_reference: sign-off's power step sets a
# scalar named clock after reading this file, and stopped with "can't set
# clock: variable is array" while they were kept in clock (make signoff at
# 37a5cbc, shift workload of the top).
for {set phase 0} {$phase < 4} {incr phase} {
    set phase_reference($phase) [at_mean_arrival capture_clk$phase]
}

# inputs, on phase 0 like the top's registers
set inputs [get_ports -filter "direction == input" {rst_* test_mode scan_en scan_in* src_* reg_*}]
set_input_delay {*}$phase_reference(0) -max 10.0 $inputs
set_input_delay {*}$phase_reference(0) -min 0.0 $inputs

# outputs of the top's registers and of partition 0
set outputs [get_ports {src_ready reg_rdata* reg_ack out_hsync out_vsync}]
set_output_delay {*}$phase_reference(0) -max 10.0 $outputs
set_output_delay {*}$phase_reference(0) -min 0.0 $outputs

# region outputs, each on its partition's phase
for {set phase 0} {$phase < 4} {incr phase} {
    set outputs [get_ports "out_rgb$phase* out_de$phase"]
    set_output_delay {*}$phase_reference($phase) -max 10.0 $outputs
    set_output_delay {*}$phase_reference($phase) -min 0.0 $outputs
}

# scan outputs, from partition 3
set_output_delay {*}$phase_reference(3) -max 10.0 [get_ports scan_out*]
set_output_delay {*}$phase_reference(3) -min 0.0 [get_ports scan_out*]

# phase 0 marker
# Registered on the test clock, and taken by the tester at the next edge of
# clk_test, so it gets half of the 10 ns period.
set test [at_mean_arrival test_clk]
set_output_delay {*}$test -max 5.0 [get_ports scan_phase0]
set_output_delay {*}$test -min 0.0 [get_ports scan_phase0]

# TEST CLOCK RESET
# rst_test_n is released through the divider's own synchronizer, which is
# not bypassed in test mode, so its assertion is bounded and has no hold
# check. The bound counts from the port, so it holds the 10 ns input budget
# and 10 ns inside the top.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_test_n]
set_false_path -hold -from [get_ports rst_test_n]
