# Repair on global-route parasitics, then antennas

# The stock repair here works in the flow's view, where scan_en and test_mode are free, and spends
# itself on the scan-enable fan-out. Setup is repaired in functional mode, as after the tree, then
# hold with the enables free. Each repair is legalized and its nets routed again before the next
# estimate, since an unplaced buffer stopped the hold repair in pin access (DRT-0073). Antenna
# repair follows the timing repair: after its jumpers, the resizer refused the global-route
# parasitics (EST-0104).
proc legalize_and_reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
}

# Slew, capacitance and fanout first, with margin for the extracted wires
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15 -verbose
legalize_and_reroute

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
if {[catch {repair_timing -setup -setup_margin 0.15 -max_iterations 300 -verbose} message]} {
  puts "Setup repair on global-route parasitics stopped ($message), repeating on placement parasitics"
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.15 -max_iterations 300 -verbose
}
unset_case_analysis [get_ports {scan_en test_mode}]
legalize_and_reroute

estimate_parasitics -global_routing
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose} message]} {
  puts "Hold repair on global-route parasitics stopped ($message), repeating on placement parasitics"
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
legalize_and_reroute

repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_tns
report_wns
report_worst_slack -min
unset_case_analysis [get_ports {scan_en test_mode}]
