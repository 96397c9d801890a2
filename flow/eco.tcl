# ECO on the routed database: repair against sign-off's extracted parasitics, then route the changes

proc stop {message} {
  puts "eco error: $message"
  exit 1
}

foreach name {ECO_BASE ECO_OUT ECO_SPEF ECO_REPORTS FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set reports $::env(ECO_REPORTS)
file mkdir $reports $::env(ECO_OUT)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# corners as sign-off names them, each with its own parasitics
set corners {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C fast fast_1p32V_m40C fast_1p32V_m55C}
define_corners slow typ fast
foreach {corner cell_corner sram_corner} $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -corner $corner $sram_lib/${macro}_$sram_corner.lib
  }
}
set base_db $::env(ECO_BASE)/6_final.odb
if {![file readable $base_db]} {
  stop "missing database $base_db"
}
read_db $base_db
read_sdc $::env(ECO_BASE)/6_final.sdc
# Nets that the repair changes get placement estimates, the others keep their extracted parasitics
source $platform/setRC.tcl
estimate_parasitics -placement
foreach {corner cell_corner sram_corner} $corners {
  set spef $::env(ECO_SPEF)/$cell_corner.spef
  if {![file readable $spef]} {
    stop "missing parasitics $spef"
  }
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

proc summary {label} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set line [format "eco %s: setup %.3f ns (TNS %.1f ns, func), hold %.3f ns, slew %d, capacitance %d" \
    $label $setup $tns $hold $slew $capacitance]
  puts $line
  return $line
}
set before [summary before]

# Cells before the repair, to find what it changed
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.05 -max_iterations 600 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -verbose
set after [summary "after repair, new wires estimated"]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt

# Only new and resized cells may move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net on a new, resized or moved cell are routed again
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Rerouted nets can break antenna rules again, and each round after detailed routing costs a route
repair_antennas -iterations 3
check_placement -verbose

detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
}
if {[check_antennas]} {
  stop "antenna violations remain after three rounds of repair"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set report [open $reports/eco_summary.txt w]
puts $report $before
puts $report $after
puts $report "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
close $report

write_db $::env(ECO_OUT)/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(ECO_OUT)/6_1_fill.sdc
