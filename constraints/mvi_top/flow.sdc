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
# test_mode and scan_en are left free, so that the flow repairs the shift
# paths and the scan enable tree at the functional period. The sign-off
# modes hold them by case analysis.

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

# test controls
# scan_en is taken by the divider's synchronizer on the test clock. A change
# that meets this budget is taken at the next edge, so that a tester that
# follows scan_phase0 gets the same number of shift edges in every run.
set test [at_mean_arrival test_clk]
set_input_delay {*}$core -max 3.8 [get_ports test_mode]
set_input_delay {*}$core -min 0.0 [get_ports test_mode]
set_input_delay {*}$test -max 5.0 [get_ports scan_en]
set_input_delay {*}$test -min 0.0 [get_ports scan_en]

# phase 0 marker
# Registered on the test clock, and taken by the tester at the next edge of
# clk_test, so it gets half of the 10 ns period.
set_output_delay {*}$test -max 5.0 [get_ports scan_phase0]
set_output_delay {*}$test -min 0.0 [get_ports scan_phase0]

# scan chain ends
# A quarter of the period, the share that the shift budget of 10 ns gives
# the chain ends in 40 ns.
set_input_delay {*}$core -max 2.1 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 2.1 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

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

# TEST MODE
# test_mode is static. Its only data path into the test clock domain ends at
# the phase 0 marker register, which the sign-off modes hold by case analysis.
set_false_path -from [get_ports test_mode] -to [get_clocks test_clk]

# The test controls are timed in function at four core periods (28.2 ns at
# 7.0496 ns), within the 29.75 ns that a 40 ns shift phase leaves after the
# 10 ns input budget and the uncertainty. At one period the repair would
# size the reset bypass and scan enable trees for paths that no sign-off
# mode times at the core period. The hold check stays at the launch edge, so the
# repair does not pad every RESET_B and SCE pin. test_mode is a mode pin,
# held by case analysis in every sign-off mode, and the tree stage stops if
# a mode SDC no longer holds it.
set_multicycle_path -setup 4 -from [get_ports test_mode]
set_multicycle_path -hold 3 -from [get_ports test_mode]

# test_mode also gates each scan output, whose other input comes from
# partition 3 and keeps the chain end budget.
set_false_path -from [get_ports test_mode] -to [get_ports scan_out*]

# The scan registers take scan_shift from the alignment register, which runs
# on test_clk. In function test_mode holds scan_shift low, and in the test
# modes the registers run on the test phases, which the shift and capture
# SDCs time against it. Its paths to the functional clocks exist only here,
# where test_mode is left free, and take the test controls' four periods so
# that the scan enable tree is still bounded in the flow. The alignment
# changes only at a restart while every phase is low, which capture_tb
# asserts, and the own scan enable check judges these paths at one test
# clock cycle against the phases.
set_multicycle_path -setup 4 -from [get_pins u_test_clocking.staggered_reg/CLK] -to [get_clocks {core_clk reg_clk}]
set_multicycle_path -hold 3 -from [get_pins u_test_clocking.staggered_reg/CLK] -to [get_clocks {core_clk reg_clk}]
