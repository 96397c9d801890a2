# Stall path group at one corner, run from the project's root with STALL_CORNER set to slow or fast

proc stop {message} {
  puts "stall error: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting STALL_CORNER ""]
if {$corner ni {slow fast}} {
  stop "STALL_CORNER must be slow or fast"
}
set reports [setting STALL_REPORTS build/stall/$corner]
file mkdir $reports

# Liberty for the corner only, because a session with several corners mixes their delays
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    stop "missing Liberty $library"
  }
  read_liberty $library
}

# layout
set database [setting STALL_DB build/flow/results/ihp-sg13g2/pimc/base/6_final.odb]
if {![file readable $database]} {
  stop "missing database $database"
}
read_db $database

# parasitics
set spef [setting STALL_SPEF ""]
if {$spef ne ""} {
  if {![file readable $spef]} {
    stop "missing parasitics $spef"
  }
  read_spef $spef
  set parasitics "read from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# functional constraints, as sign-off reads them for mode func
# The SDC counts port budgets from the mean clock arrival only when the tree is marked as built,
# so we mark it before reading. Every database this check takes has its clock tree.
set ::clock_tree_built 1
foreach sdc {constraints/pimc_clocks.sdc constraints/pimc_func.sdc constraints/pimc_ports.sdc constraints/pimc_scan.sdc} {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The uncertainty override is a bad input that shows the check failing
set uncertainty [setting STALL_UNCERTAINTY ""]
if {$uncertainty ne ""} {
  set_clock_uncertainty -setup $uncertainty [all_clocks]
  set_clock_uncertainty -hold $uncertainty [all_clocks]
  puts "stall note: clock uncertainty replaced by $uncertainty ns for setup and hold"
}

# group members, against the stall register and its copies in the RTL
set expected {stall_sequencer stall_hist_copy stall_coef_copy stall_lane_copy stall_corr_copy stall_count_copy}
if {![info exists ::stall_registers]} {
  stop "the constraints define no stall_registers list"
}
set registers $::stall_registers
set names [lsort [lmap register $registers {get_full_name $register}]]
set wanted [lsort [lmap name $expected {format {u_sched.%s$_DFF_PN0_} $name}]]
set register_file [open $reports/stall_registers.txt w]
foreach register $registers {
  set name [get_full_name $register]
  set fanout [llength [get_pins -of_objects [get_nets -of_objects [get_pins $name/Q]] -filter "direction == input"]]
  puts $register_file "$name [get_property $register ref_name] fanout $fanout"
}
close $register_file
puts "stall registers: [llength $registers]: [join $names {, }]"
if {$names ne $wanted} {
  stop "the stall group holds [join $names {, }], not the stall register and its copies [join $wanted {, }]"
}

# worst paths and endpoint slacks
foreach side {max min} check {setup hold} {
  report_checks -path_group stall -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/stall_$check.rpt
  report_checks -path_group stall -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 3 > $reports/stall_${check}_endpoints.rpt
}

# Endpoints are counted from every path the group holds, and the worst slack is the first path's
set endpoints {}
foreach side {max min} check {setup hold} {
  set path_ends [find_timing_paths -path_group stall -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    stop "the stall group has no $check path at the $corner corner"
  }
  foreach path_end $path_ends {
    dict set endpoints [get_full_name [$path_end pin]] 1
  }
  set slack($check) [sta::time_sta_ui [[lindex $path_ends 0] slack]]
  if {![string is double -strict $slack($check)] || abs($slack($check)) > 1e6} {
    stop "$check slack '$slack($check)' at the $corner corner is no number"
  }
}

# each register's own endpoints and worst setup slack
set register_file [open $reports/stall_registers.txt a]
foreach register $registers {
  set path_ends [find_timing_paths -from $register -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    stop "[get_full_name $register] starts no path at the $corner corner"
  }
  puts $register_file [format "%s endpoints %d worst setup %.3f ns" [get_full_name $register] [llength $path_ends] \
    [sta::time_sta_ui [[lindex $path_ends 0] slack]]]
}
close $register_file

puts "stall parasitics: $parasitics"
puts [format "stall %s setup %.3f hold %.3f endpoints %d" $corner $slack(setup) $slack(hold) [dict size $endpoints]]
if {$slack(setup) <= 0 || $slack(hold) <= 0} {
  puts "stall FAIL: slack at the $corner corner is not positive"
  exit 1
}
exit 0
