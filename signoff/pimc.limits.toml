# Vieques-PIMC sign-off limits, from the specification's targets.
kind = "block"
kit = "ihp-sg13g2"

# Planned size. The first estimate was about 30,000 cells; the first full synthesis at
# LANES 3, the smallest accepted lane count, gave 56,851 logic cells, and the plan follows it.
cells = 57000

# Core clock 122.88 MHz, host clock 61.44 MHz from the same source, scan shift 25 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Receive input and corrected output, west edge, on core_clk.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rxc_*"
modes = ["func"]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Transmit input, north edge, on core_clk.
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite, south edge, on host_clk.
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Sustained rate: one corrected sample per branch per 64-cycle round.
[[goal]]
figure = "bench_throughput_msps"
min = 15.36

# Later transmit sample to corrected receive sample, without contention.
[[goal]]
figure = "bench_latency_cycles"
max = 24

# Outline fixed at RTL freeze: 1.4:1 at 53% starting utilization, die 2,133.60 x 1,530.90 um.
[[goal]]
figure = "die_area_um2"
max = 3266330

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.35
max = 1.45
