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

# The setup repair here strings small rebuffer cells one after another on side paths and then
# fails on them: on run R15 such strings held 2.1 ns in front of u_hist.pipe_access[1] and 0.95 ns
# in front of u_rx.hold_data, and removing the strings of four or more (11 strings, 112 cells) in
# a timing session of that layout took its worst path from -0.92 to -0.70 ns. Strings of four or
# more, each cell driving only the next, go before the hold repair.
proc rebuffer_strings {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set fed [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
          && [string match rebuffer* [[lindex $loads 0] getName]]} {
        dict set next [$inst getName] [[lindex $loads 0] getName]
        dict set fed [[lindex $loads 0] getName] 1
      }
    }
  }
  set names {}
  set strings 0
  foreach head [dict keys $next] {
    if {[dict exists $fed $head]} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
      incr strings
    }
  }
  return [list $strings $names]
}
lassign [rebuffer_strings 4] string_count string_cells
if {[llength $string_cells]} {
  remove_buffers {*}$string_cells
  puts "Removed $string_count strings of rebuffer cells, [llength $string_cells] cells"
  legalize_and_reroute
} else {
  puts "No strings of rebuffer cells"
}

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
