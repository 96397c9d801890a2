# Functional mode: test and shift controls held low

# test_mode and scan_en are tied low by the system in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
