# CLOCKS
# The core period is 7.0496 ns (141.85 MHz), or CORE_PERIOD_NS where a
# configuration sets it: 8.4595 ns (118.21 MHz) for the sign-off at the
# clock of release 1.2.
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 7.0496
}
create_clock -name core_clk -period $core_period [get_ports clk_core]
create_clock -name reg_clk -period 50.0 [get_ports clk_reg]
create_clock -name test_clk -period 10.0 [get_ports clk_test]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds the test controls low: the clock muxes pass clk_core
# and clk_reg, resets go through their synchronizers, scan muxes take their
# functional inputs. test_clk then reaches only the divider.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# source input
set_input_delay {*}$core -max 3.8 [get_ports -filter "direction == input" src_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" src_*]
set_output_delay {*}$core -max 3.8 [get_ports src_ready]
set_output_delay {*}$core -min 0.0 [get_ports src_ready]

# region outputs
set_output_delay {*}$core -max 4.2 [get_ports out_*]
set_output_delay {*}$core -min 0.0 [get_ports out_*]

# register port
set_input_delay {*}$register -max 20.0 [get_ports -filter "direction == input" reg_*]
set_input_delay {*}$register -min 0.0 [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$register -max 20.0 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$register -min 0.0 [get_ports -filter "direction == output" reg_*]

# scan chain ends
# The chains carry no data in this mode, and test_mode holds the scan
# outputs low. The ports keep a quarter of the period, the share that the
# shift budget of 10 ns gives them in 40 ns.
set_input_delay {*}$core -max 2.1 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 2.1 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# phase 0 marker
# Low in this mode. It keeps the budget of the test modes against the test
# clock, which runs the divider in every mode.
set test [at_mean_arrival test_clk]
set_output_delay {*}$test -max 5.0 [get_ports scan_phase0]
set_output_delay {*}$test -min 0.0 [get_ports scan_phase0]

# RESETS
# Each reset is asserted asynchronously and released through its domain's
# two-stage synchronizer, so its assertion is bounded by a period of that
# domain and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_reg_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_test_n]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n rst_test_n}]

# REGISTER PORT CROSSINGS
# The request and acknowledge levels cross through two-stage synchronizers,
# and address, write data and read data are held steady until the
# synchronized level is seen. Every path between the two domains is bounded
# by one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
