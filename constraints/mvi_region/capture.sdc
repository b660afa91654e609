# CLOCKS
create_clock -name capture_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks capture_clk]
set_clock_uncertainty -hold 0.05 [get_clocks capture_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Test mode with scan_en 0: the functional paths capture on the aligned test clock phase,
# and rst_n drives the register resets directly.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set test [at_mean_arrival capture_clk]

# every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$test -max 10.0 $inputs
set_input_delay {*}$test -min 0.0 $inputs
set_output_delay {*}$test -max 10.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]
