# CLOCKS
# The port name lacks its last letter.
create_clock -name core_clk -period 8.4595 [get_ports clk_cor]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
