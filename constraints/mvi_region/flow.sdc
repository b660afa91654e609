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
# test_mode and scan_en are left free, so that the flow repairs the shift
# paths and the scan enable tree. The sign-off modes hold them by case
# analysis.

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# source write, timing, configuration, BIST, test controls
set inputs [get_ports -filter "direction == input" {wr_* tim_* cfg_* bist_* test_mode scan_en}]
set_input_delay {*}$core -max 5.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs

# write ready, BIST result, status, region output
set outputs [get_ports {wr_ready bist_fail* sts_* out_*}]
set_output_delay {*}$core -max 5.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# test controls
# Multicycle of as many core periods as fit in the 29.75 ns that a 40 ns
# test clock phase leaves after the 10 ns input budget and 0.25 ns of
# uncertainty of the test modes (4 at 7.0496 ns, 3 at 8.4595 ns). Every
# sign-off mode holds test_mode and scan_en by case analysis, and between
# the test modes they change only with the test clock phases, so no change
# has less time. With one period the repair upsized the reset and scan
# enable trees for paths that no mode times at the core period. The hold
# multiplier of one less keeps the hold check at the launch edge, so that
# hold on these paths is still repaired and no RESET_B or SCE pin is padded
# by the setup multiplier.
set test_cycles [expr {int(floor((40.0 - 10.0 - 0.25) / $core_period))}]
set_multicycle_path -setup $test_cycles -from [get_ports {test_mode scan_en}]
set_multicycle_path -hold [expr {$test_cycles - 1}] -from [get_ports {test_mode scan_en}]

# The own scan enable check times scan_en from the top's alignment register
# to every SCE pin in one 10 ns test clock cycle. Under the multicycle alone
# the repair left a chain of fourteen sg13g2_buf_1 behind the pin, 10 ns to
# the farthest SCE at the tree stage, so the path is bounded at about 3 ns
# after its 5 ns input budget. The bound outranks the multicycle for setup,
# and hold keeps the multicycle's launch edge.
set_max_delay 8.5 -from [get_ports scan_en]

# scan chain ends
# A quarter of the period, the share that the shift budget of 10 ns gives
# the chain ends in 40 ns.
set_input_delay {*}$core -max 2.1 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 2.1 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# RESET
# rst_n is asserted asynchronously and released through the two-stage
# reset synchronizer, so its assertion is bounded and has no hold check.
# This also bounds the test-mode bypass to every register reset.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
