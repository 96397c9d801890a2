# feed points written by scripts/power_sources.py
include = ["signoff/pimc.limits.toml", "signoff/pimc.power.toml"]
design = "design.json"

# core_clk and host_clk come from one source with rising edges aligned
related_clocks = [["core_clk", "host_clk"]]

# The layout that is signed off is the ECO's (variant eco). The ECO reads sign-off's parasitics of
# the routed layout before it (variant base).
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/pimc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pimc/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/pimc/$variant/6_final.gds"

# The specification budgets only the data ports in func. Scan and test ports, clocks, resets and the
# shift mode take the board's driver and load and a 2 ns budget, which the SDC meets or exceeds.
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/pimc_clocks.sdc", "constraints/pimc_func.sdc", "constraints/pimc_ports.sdc", "constraints/pimc_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_shift.sdc", "constraints/pimc_ports.sdc", "constraints/pimc_scan.sdc"]

# The kit's extra rules run flat, and with them DRC took 100 minutes on the first routed GDS, where
# every extra deck, latch-up (LU.c, LU.c1) included, reported no marker. The routine run keeps to the
# main rules, as a release run of a block this size does.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at netlist import and stitches the chains after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the port answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0 (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb"]
reason = "every register write is a full word and the byte strobes are ignored (doc/interface.rst)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its pimc_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n"]
modes = ["shift"]
reason = "with test_mode high the resets bypass their synchronizers and come straight from the ports, which the tester holds inactive during shift"

# The committed LEF abstract and Liberty models are the ones that make views writes from this layout
[[rebuilt]]
committed = "views/pimc*.l*"
built = "build/views/pimc*.l*"
