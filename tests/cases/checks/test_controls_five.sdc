# Five core periods (35.2 ns at 7.0496 ns) exceed the 29.75 ns that a test
# clock phase leaves the test controls.
create_clock -name core_clk -period 7.0496 [get_ports clk]
set_multicycle_path -setup 5 -from [get_ports {test_mode scan_en}]
set_multicycle_path -hold 4 -from [get_ports {test_mode scan_en}]
