# Functional clocks for pimc

# core clock, 122.88 MHz
create_clock -name core_clk -period 8.138 -waveform {0 4.069} [get_ports core_clk]

# host clock, divided by two outside the block with rising edges aligned to core_clk.
# Both clocks come from one source, so host-to-core paths are timed and no clock groups are set.
create_clock -name host_clk -period 16.276 -waveform {0 8.138} [get_ports host_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
