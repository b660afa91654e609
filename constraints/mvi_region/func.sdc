# CLOCKS
# The core period is 7.0496 ns (141.85 MHz), or CORE_PERIOD_NS where a
# configuration sets it: 8.4595 ns (118.21 MHz) for the sign-off at the
# clock of release 1.2.
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 7.0496
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds the test controls low: functional clock, reset
# through the synchronizer, scan muxes on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# source write, timing, configuration, BIST
set inputs [get_ports -filter "direction == input" {wr_* tim_* cfg_* bist_*}]
set_input_delay {*}$core -max 5.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs

# write ready, BIST result, status, region output
set outputs [get_ports {wr_ready bist_fail* sts_* out_*}]
set_output_delay {*}$core -max 5.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# scan chain ends
# The chains carry no data in this mode. They get a quarter of the period,
# the share that the shift budget of 10 ns gives them in 40 ns.
set_input_delay {*}$core -max 2.1 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 2.1 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# RESET
# rst_n is asserted asynchronously and released through the two-stage
# reset synchronizer, so its assertion is bounded and has no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
