# MODE
# test_mode is left free here, so the tree stage must stop.
set_case_analysis 1 [get_ports scan_en]
