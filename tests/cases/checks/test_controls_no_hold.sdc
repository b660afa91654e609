# A setup multiplier alone moves the hold check three periods late.
create_clock -name core_clk -period 7.0496 [get_ports clk]
set_multicycle_path -setup 4 -from [get_ports {test_mode scan_en}]
