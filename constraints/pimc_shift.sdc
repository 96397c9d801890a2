# Scan shift mode at 25 MHz on both clocks

create_clock -name core_clk -period 40.0 -waveform {0 20.0} [get_ports core_clk]
create_clock -name host_clk -period 40.0 -waveform {0 20.0} [get_ports host_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester holds test_mode and scan_en high for the whole shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
