# Third ECO round: flow/eco.tcl with the delays of gated clock branches spliced in ahead of its
# setup repair, so that its weak-driver buffers, sizing, hold repair and routing follow as in the
# first two rounds.
#
# The clock gates' branches leave the core_clk tree at its root, apart from the register tree's
# trunk and its delay buffers. On run R20 after two rounds, u_rx.hold_data's gated branch
# (_276632__region_3) reached its registers at 2.012 ns at slow, and the register tree reached
# u_rx.hold_kind at 2.438 ns, so the paths between them lost 0.43 ns to skew (-0.281 ns at 94
# endpoints), with no common path for reconvergence pessimism to give back. Here each clock gate
# that clocks the capturing register of a path below zero at slow gets a chain of sg13g2_buf_16 at
# its clock input, as many as its own registers' setup slack as launchers allows, less 0.1 ns, at
# 0.11 ns a buffer and three at most. Hold repair follows in eco.tcl.

set eco_script [file join [file dirname [info script]] eco.tcl]
set handle [open $eco_script]
set eco_text [read $handle]
close $handle
set marker "# Setup is repaired by sizing and pin swaps only"
if {[string first $marker $eco_text] < 0} {
  puts "eco error: no '$marker' in $eco_script"
  exit 1
}

set gate_step {
set gate_master sg13g2_slgcp_1
set delay_cell sg13g2_buf_16
set delay_step 0.11
set delay_most 3
set launch_margin 0.1

# the clock gate above a register's clock pin, through buffers only
proc gate_above {iterm gate_master} {
  set net [$iterm getNet]
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq $gate_master} {
      return $driver
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# clock pins of the registers below a gate, through buffers only
proc registers_below {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set pin [sta::find_pin "[$inst getName]/CLK"]
        if {$pin ne "NULL" && $pin ne ""} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

set gates [dict create]
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_property $path_end endpoint]
  if {[get_property $endpoint is_port]} continue
  set inst [[sta::sta_to_db_pin $endpoint] getInst]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] getName] eq $gate_master} continue
  set gate [gate_above $clock_pin $gate_master]
  if {$gate ne ""} {
    dict set gates [$gate getName] $gate
  }
}
set delayed 0
set chain_cells 0
dict for {gate_name gate} $gates {
  set pins [registers_below $gate]
  if {![llength $pins]} {
    puts "eco: $gate_name clocks no register through buffers, left as it is"
    continue
  }
  set launch [lindex [find_timing_paths -path_delay max -corner slow -from $pins] 0]
  set launch_slack [expr {$launch eq "" ? 1e9 : [get_property $launch slack]}]
  set count [expr {min($delay_most, int(floor(($launch_slack - $launch_margin) / $delay_step)))}]
  if {$count < 1} {
    puts [format "eco: %s left as it is, its %d registers launch at %.3f ns of slack" $gate_name [llength $pins] $launch_slack]
    continue
  }
  set box [$gate getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set clock_input [$gate findITerm CLK]
  incr delayed
  for {set step 1} {$step <= $count} {incr step} {
    set name "eco_gate_delay_${delayed}_$step"
    insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin "$gate_name/CLK"] -location $location \
      -buffer_name $name -net_name "${name}_net"
    [$clock_input getNet] setSigType CLOCK
    incr chain_cells
  }
  puts [format "eco: %s gets %d delay buffers at its clock input, its %d registers launch at %.3f ns of slack" \
    $gate_name $count [llength $pins] $launch_slack]
}
unset_case_analysis [get_ports {scan_en test_mode}]
puts "eco: $chain_cells delay buffers ahead of $delayed clock gates of registers that capture paths below zero"
summary "after the gate delays"

}

uplevel #0 [string map [list $marker "$gate_step\n$marker"] $eco_text]
