# Clock insertion, skew per clock-gate group, tree and hold-buffer counts, the SRAM clock pins and
# the worst paths between the two clocks at one corner: the figures of doc/integration.rst, Clocks
# Run from the project root: CLOCK_DB (database), CLOCK_SPEF (optional), CLOCK_SDC, CLOCK_CORNER (slow or fast), CLOCK_OUT

proc stop {message} {
  puts "clock_groups error: $message"
  exit 1
}

foreach name {CLOCK_DB CLOCK_SDC CLOCK_CORNER CLOCK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $::env(CLOCK_CORNER)]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $::env(CLOCK_CORNER)]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
if {![file readable $::env(CLOCK_DB)]} {
  stop "missing database $::env(CLOCK_DB)"
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# register clock pins by clock, and by the gate or port that drives their tree
proc tree_root {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      return port
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    if {[string match *lgcp* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

set groups [dict create]
set arrivals [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" *] -filter "direction == input && name == CLK"] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set clock [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend arrivals $clock $arrival
  dict lappend groups [list $clock [tree_root $pin]] $arrival
}
if {![dict size $arrivals]} {
  stop "no register clock pin has a clock"
}

# The port budgets take the arrival midway between the early and the late one, where the derates cancel
proc midway {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
proc range_line {label values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%s: %d pins, min %.3f mean %.3f max %.3f ns" $label [llength $values] [lindex $values 0] $mean [lindex $values end]]
}
set midways [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" *] -filter "direction == input && name == CLK"] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  dict lappend midways [get_name [lindex $clocks 0]] [midway $pin]
}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      lappend sram_pins [midway [get_pins [$inst getName]/$pin]]
    }
  }
}

set out [open $::env(CLOCK_OUT) w]
puts $out "corner $::env(CLOCK_CORNER), parasitics $parasitics"
dict for {clock values} $arrivals {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "clock %s: %d registers, insertion min %.3f mean %.3f max %.3f ns" $clock [llength $values] \
    [lindex $values 0] $mean [lindex $values end]]
}
dict for {clock values} $midways {
  puts $out [range_line "midway $clock registers" $values]
}
if {![llength $sram_pins]} {
  stop "no SRAM clock pin is connected"
}
puts $out [range_line "midway SRAM clock pins" $sram_pins]
set chain [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match host_clock_delay_* [$inst getName]]} continue
  $inst getName
}]]
if {[llength $chain]} {
  set last [lindex [lsort -real -index 1 [lmap name $chain {list $name [midway [get_pins $name/X]]}]] end]
  puts $out [format "host_clk chain: %d buffers, left at %.3f ns (midway, %s)" [llength $chain] [lindex $last 1] [lindex $last 0]]
} else {
  puts $out "host_clk chain: 0 buffers"
}
# Worst paths between the clocks, setup at this corner and hold at this corner
foreach {from to} {host_clk core_clk core_clk host_clk} {
  foreach kind {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
      stop "no $kind path from $from to $to"
    }
    set path [lindex $paths 0]
    puts $out [format "%s to %s, %s: worst slack %.3f ns, %s to %s" $from $to [dict get {max setup min hold} $kind] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set gated 0
set worst_skew 0.0
set worst_group ""
set lines {}
dict for {key values} $groups {
  lassign $key clock root
  set values [lsort -real $values]
  set skew [expr {[lindex $values end] - [lindex $values 0]}]
  if {$root ne "port"} {
    incr gated
  }
  if {$skew > $worst_skew} {
    set worst_skew $skew
    set worst_group $root
  }
  lappend lines [format "group %-48s %-8s %5d registers, %.3f to %.3f ns, skew %.3f ns" $root $clock [llength $values] \
    [lindex $values 0] [lindex $values end] $skew]
}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {kind pattern} {tree_buffers clkbuf* balance_buffers delaybuf* hold_buffers hold* host_chain host_clock_delay_*
      skew_trim skew_trim_* far_clock far_clock_* clock_split clock_split_* clock_fanout clock_fanout_* clock_gates *} {
    if {$kind eq "clock_gates"} {
      if {[string match *lgcp* [[$inst getMaster] getName]]} {
        dict incr counts $kind
      }
    } elseif {[string match $pattern $name]} {
      dict incr counts $kind
    }
  }
}
foreach kind {clock_gates tree_buffers balance_buffers host_chain skew_trim far_clock clock_split clock_fanout hold_buffers} {
  if {![dict exists $counts $kind]} {
    dict set counts $kind 0
  }
  puts $out "$kind [dict get $counts $kind]"
}
puts $out [format "gated groups %d, worst skew in a group %.3f ns (%s)" $gated $worst_skew $worst_group]
foreach line [lsort $lines] {
  puts $out $line
}
close $out
puts "clock_groups: wrote $::env(CLOCK_OUT)"
