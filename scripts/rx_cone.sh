#!/bin/bash
# Logic-only estimate of the receive side's cones at the slow corner:
#   scripts/rx_cone.sh [COMMIT]
# Synthesises pimc_rx alone (the checkout's, or COMMIT's) with Yosys and ABC's area script against
# the 8.138 ns clock, as the flow does, and reports with OpenSTA the worst slack from each family
# of start points to the rxc_* output registers and to the entries' registers. No placement, wires
# or clock tree: the figures are unplaced estimates for comparing two RTL versions, not layout
# timing. Inputs arrive 0.45 ns after the edge, about a register's clock-to-output.
set -euo pipefail
cd "$(dirname "$0")/.."
commit=${1:-}
out=${RX_CONE_OUT:-build/rx_cone/${commit:-checkout}}
mkdir -p "$out"
if [ -n "$commit" ]; then
  git show "$commit:rtl/pimc_rx.sv" > "$out/pimc_rx.sv"
else
  cp rtl/pimc_rx.sv "$out/pimc_rx.sv"
fi
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
test -s "$lib"
cat > "$out/synth.ys" <<YS
read_slang $out/pimc_rx.sv
hierarchy -check -top pimc_rx
synth -flatten -top pimc_rx -noabc -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
splitnets
rename -wire t:*DFF*
dfflibmap -liberty $lib
opt
abc -script $FLOW_HOME/scripts/abc_area.script -liberty $lib -D 8138
opt_clean -purge
write_verilog -noattr $out/pimc_rx_gates.v
YS
yosys -q -l "$out/synth.log" "$out/synth.ys" > /dev/null
cat > "$out/sta.tcl" <<TCL
read_liberty $lib
read_verilog $out/pimc_rx_gates.v
link_design pimc_rx
create_clock -name clk -period 8.138 [get_ports clk]
set_input_delay 0.45 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
foreach f {ready_valid ready_seq ready_closed_valid est_take rx_take hold_kind item_} {
  set from [concat [get_ports -quiet \${f}*] [get_pins -quiet -hier \${f}*/CLK]]
  if {![llength \$from]} { puts "RX_CONE FAIL: no start points \$f"; exit 1 }
  foreach to {rxc_ hold_data hold_kind} {
    set path [lindex [find_timing_paths -from \$from -to [get_pins -hier \${to}*/D] -path_delay max] 0]
    if {\$path eq ""} { puts "RX_CONE FAIL: no path \$f to \$to"; exit 1 }
    puts [format "%-20s %-10s %7.3f" \$f \$to [get_property \$path slack]]
  }
}
TCL
sta -no_splash -exit "$out/sta.tcl" > "$out/sta.log" 2>&1
if grep -q "RX_CONE FAIL\|Error" "$out/sta.log" || [ "$(grep -cE '^[a-z_]+ +[a-z_]+ +-?[0-9]+\.[0-9]+$' "$out/sta.log")" -ne 21 ]; then
  cat "$out/sta.log"; echo "RX_CONE FAIL: see $out/sta.log"; exit 1
fi
echo "start                to         slack (ns, unplaced estimate)"
grep -E '^[a-z_]+ +[a-z_]+ +-?[0-9]+\.[0-9]+$' "$out/sta.log"
