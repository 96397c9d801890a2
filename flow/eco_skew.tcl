# Later ECO round: flow/eco.tcl with two steps spliced in ahead of its setup repair, so that its
# sizing, hold repair and routing follow as in the earlier rounds.
#
# 1. Capture delays. On run R20 after three rounds, the worst path (-0.139 ns at slow) ran from
#    ready_closed_valid[0], clocked by the register tree at 2.430 ns, to item_end_count1[3], clocked
#    at 2.107 ns: 0.32 ns of the path went to skew, and the paths that item_end_count1 launches had
#    5.6 ns to spare. A fourth round of sizing left it at -0.152 ns. Here each register that captures
#    a path below the aim (0.05 ns) at slow gets an sg13g2_buf_2 at its own clock pin, one a pass and
#    four at most, while the paths it launches keep 0.1 ns of setup and its functional data input
#    keeps 0.05 ns of hold at every corner after a step of 0.15 ns (a buffer gives about 0.1 ns). A
#    clock gate whose enable misses is delayed the same way at its clock input, within the same
#    limits for its own registers. A register on a port path is delayed only while its clock stays
#    no later than the latest port register's, so that the port skew figure cannot widen. The
#    buffer's input (2.5 fF) loads the leaf as the register's clock pin did. Where the capture may
#    not be delayed and the path misses, its launching register is clocked earlier instead: its
#    clock pin moves from its clock buffer's output to that buffer's input (twice at most), while
#    its own captures keep 0.1 ns of setup and its launches 0.05 ns of hold. On run R20 after a
#    first try of this round, five rxc_q registers missed by up to 0.067 ns from ready_seq[4] and
#    u_rx.hold_kind[9], and their clocks stood within 0.05 ns of the latest port register's.
# 2. Capacitance within 2% of the limit. On run R20 sign-off read 300.6 fF on place27504/X (an
#    sg13g2_buf_1, limit 300 fF), while this script's own timing of the same parasitics found no
#    miss, so its drive buffer step passed it over. Each driver of a signal net within 2% of its
#    cell's limit at slow is resized to the next size of its kind that has a larger limit.

set eco_script [file join [file dirname [info script]] eco.tcl]
set handle [open $eco_script]
set eco_text [read $handle]
close $handle
set marker "# Setup is repaired by sizing and pin swaps only"
if {[string first $marker $eco_text] < 0} {
  puts "eco error: no '$marker' in $eco_script"
  exit 1
}

set skew_step {
set skew_cell sg13g2_buf_2
set skew_most 4
set skew_aim 0.05
set skew_step_bound 0.15
set launch_margin 0.1
set hold_margin 0.05
set skew_gate_master sg13g2_slgcp_1

# the timing pin of an instance's port; the instance's name as the database stores it finds it
proc skew_pin {inst port} {
  set pin [sta::find_pin "[$inst getName]/$port"]
  if {$pin eq "NULL"} {
    return ""
  }
  return $pin
}

# clock pins of the registers below a clock gate, through buffers only
proc skew_registers_below {gate} {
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
        set pin [skew_pin $inst CLK]
        if {$pin ne ""} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# worst slack of the paths of one kind through given pins, 1e9 with none
proc skew_worst {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# latest clock arrival at a pin, over the corners (the slow one)
proc skew_arrival {clock_pin} {
  return [get_property $clock_pin arrival_max_rise]
}

set_case_analysis 0 [get_ports {scan_en test_mode}]

# registers on port paths and the latest clock among them
set port_registers [dict create]
set port_pins {}
foreach path_end [find_timing_paths -path_delay max -corner slow -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100] {
  set clock [get_property $path_end startpoint_clock]
  if {$clock ne "NULL" && $clock ne ""} {
    lappend port_pins [get_property $path_end startpoint] [get_name $clock]
  }
}
foreach path_end [find_timing_paths -path_delay max -corner slow -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
  set clock [get_property $path_end endpoint_clock]
  if {$clock ne "NULL" && $clock ne ""} {
    lappend port_pins [get_property $path_end endpoint] [get_name $clock]
  }
}
foreach {pin clock} $port_pins {
  if {[get_property $pin is_port]} continue
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set clock_pin [skew_pin $inst CLK]
  if {$clock_pin ne ""} {
    dict set port_registers [get_full_name $clock_pin] [list $clock $clock_pin]
  }
}
set port_latest [dict create]
set port_earliest [dict create]
dict for {name entry} $port_registers {
  lassign $entry clock clock_pin
  set arrival [skew_arrival $clock_pin]
  if {![dict exists $port_latest $clock] || $arrival > [dict get $port_latest $clock]} {
    dict set port_latest $clock $arrival
  }
  if {![dict exists $port_earliest $clock] || $arrival < [dict get $port_earliest $clock]} {
    dict set port_earliest $clock $arrival
  }
}
dict for {clock arrival} $port_latest {
  puts [format "eco: registers on port paths of %s clocked from %.3f to %.3f ns" $clock \
    [dict get $port_earliest $clock] $arrival]
}

# Launch advance: a register's clock pin moves from its clock buffer's output to that buffer's input,
# when the buffer is an sg13g2_buf_* (below a clock gate, so still behind it), the net there keeps
# within the fanout of 8, and the register keeps the margins: its captures lose the buffer's delay
# of setup and its launches lose as much of hold. Both nets lose their wires, so they are routed
# again.
proc skew_advance {start_pin clock note} {
  global skew_advances skew_advance_most launch_margin hold_margin port_registers port_earliest
  set inst [[sta::sta_to_db_pin $start_pin] getInst]
  set clock_pin [skew_pin $inst CLK]
  set data_pin [skew_pin $inst D]
  if {$clock_pin eq "" || $data_pin eq ""} {
    return "$note, its launcher [$inst getName] is no register"
  }
  set name [get_full_name $clock_pin]
  set count [expr {[dict exists $skew_advances $name] ? [dict get $skew_advances $name] : 0}]
  if {$count >= $skew_advance_most} {
    return "$note, $name already advanced $count times"
  }
  set clock_iterm [$inst findITerm CLK]
  set net [$clock_iterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return "$note, the clock of $name comes from no buffer"
  }
  set up_net [[$driver findITerm A] getNet]
  set loads 0
  foreach iterm [$up_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads >= 8} {
    return "$note, the net ahead of [$driver getName] has $loads loads"
  }
  set step [expr {[skew_arrival $clock_pin] - [skew_arrival [skew_pin $driver A]]}]
  set capture [skew_worst -path_delay max -corner slow -to $data_pin]
  set hold [skew_worst -path_delay min -from $clock_pin]
  set text [format "%s, launcher %s (step %.3f ns, capture %.3f ns, hold %.3f ns)" $note $name $step $capture $hold]
  if {$capture - $step < $launch_margin || $hold - $step < $hold_margin} {
    return "$text, no advance"
  }
  if {[dict exists $port_registers $name]} {
    set earliest [dict get $port_earliest [lindex [dict get $port_registers $name] 0]]
    if {[skew_arrival $clock_pin] - $step < $earliest} {
      return "$text, on a port path, no advance"
    }
  }
  foreach changed [list $net $up_net] {
    set wire [$changed getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  $clock_iterm disconnect
  $clock_iterm connect $up_net
  dict set skew_advances $name [expr {$count + 1}]
  return "$text, now ahead of [$driver getName]"
}
set skew_advances [dict create]
set skew_advance_most 2

set skew_count [dict create]
set skew_cells 0
for {set pass 1} {$pass <= $skew_most} {incr pass} {
  set taken 0
  # each search frees the path ends of the one before, so they are read out first
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max $skew_aim] {
    set endpoint [get_property $path_end endpoint]
    if {[get_property $endpoint is_port]} continue
    lappend failing [list $endpoint [get_property $path_end slack] [get_name [get_property $path_end endpoint_clock]] \
      [get_property $path_end startpoint]]
  }
  set advanced {}
  foreach entry $failing {
    lassign $entry endpoint slack clock start_pin
    set endpoint_name [get_full_name $endpoint]
    set inst [[sta::sta_to_db_pin $endpoint] getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] eq "NULL"} continue
    set clock_pin [skew_pin $inst CLK]
    if {$clock_pin eq ""} continue
    if {$master eq $skew_gate_master} {
      set registers [skew_registers_below $inst]
      set data_pins [list [skew_pin $inst GATE]]
      foreach pin $registers {
        set data [skew_pin [[sta::sta_to_db_pin $pin] getInst] D]
        if {$data ne ""} {
          lappend data_pins $data
        }
      }
    } else {
      set registers [list $clock_pin]
      set data_pins {}
      set data [skew_pin $inst D]
      if {$data ne ""} {
        lappend data_pins $data
      }
    }
    set clock_name [get_full_name $clock_pin]
    set count [expr {[dict exists $skew_count $clock_name] ? [dict get $skew_count $clock_name] : 0}]
    if {$count >= $skew_most} continue
    if {![llength $registers]} continue
    set launch [skew_worst -path_delay max -corner slow -from $registers]
    set hold [expr {[llength $data_pins] ? [skew_worst -path_delay min -to $data_pins] : 1e9}]
    set note [format "%s (%.3f ns) at %s: launch %.3f ns, hold %.3f ns" $endpoint_name $slack $clock_name $launch $hold]
    set denied ""
    if {$launch - $skew_step_bound < $launch_margin || $hold - $skew_step_bound < $hold_margin} {
      set denied "no delay"
    }
    set on_ports 0
    foreach pin $registers {
      if {[dict exists $port_registers [get_full_name $pin]]} {
        set on_ports 1
      }
    }
    if {$on_ports && $denied eq ""} {
      set arrival [skew_arrival $clock_pin]
      if {![dict exists $port_latest $clock] || $arrival + $skew_step_bound > [dict get $port_latest $clock]} {
        set denied [format "on a port path and clocked at %.3f ns, no delay" $arrival]
      }
    }
    if {$denied ne ""} {
      # the path's launcher earlier instead, once a pass
      set start_name [get_full_name $start_pin]
      if {$slack < 0 && ![get_property $start_pin is_port] && [lsearch -exact $advanced $start_name] < 0} {
        lappend advanced $start_name
        set text [skew_advance $start_pin $clock "$note, $denied"]
        puts "eco: $text"
        if {[string match "*now ahead of*" $text]} {
          incr taken
        }
      } else {
        puts "eco: $note, $denied"
      }
      continue
    }
    set box [$inst getBBox]
    incr skew_cells
    set name "eco_skew_$skew_cells"
    insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name $name -net_name "${name}_net"
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    dict set skew_count $clock_name [expr {$count + 1}]
    incr taken
    puts "eco: $note, $name at its clock"
  }
  puts "eco: capture delay pass $pass, $taken clock pins delayed or advanced"
  if {!$taken} break
}
unset_case_analysis [get_ports {scan_en test_mode}]
puts "eco: $skew_cells capture delay buffers at [dict size $skew_count] clock pins, [dict size $skew_advances] launchers advanced"
summary "after the capture delays"

# Drivers within 2% of their capacitance limit: each cell's limit from the slow Liberty file
set skew_cap_margin 0.98
set handle [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty_text [read $handle]
close $handle
set cell_cap_limit [dict create]
foreach {all cell_name} [regexp -all -inline {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $liberty_text] {
  set start [string first $all $liberty_text]
  set end [string first "cell (" $liberty_text [expr {$start + 1}]]
  set body [string range $liberty_text $start [expr {$end < 0 ? "end" : $end}]]
  set limits [regexp -all -inline {max_capacitance\s*:\s*([0-9.]+)} $body]
  if {[llength $limits]} {
    dict set cell_cap_limit $cell_name [lindex $limits 1]
  }
}
set_max_capacitance [expr {$skew_cap_margin * 0.3}] [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set text [sta::redirect_string_end]
set_max_capacitance 1000 [current_design]
set resized 0
foreach line [split $text "\n"] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    puts "eco: no pin $pin_name from the capacitance report, left as it is"
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set inst [$db_pin getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $cell_cap_limit $master]} continue
  sta::redirect_string_begin
  report_net -corner slow -digits 5 [get_full_name [get_nets -of_objects $pin]]
  set net_text [sta::redirect_string_end]
  if {![regexp {Total capacitance: *[0-9.]+-([0-9.]+)} $net_text -> capacitance]} {
    stop "no total capacitance in the report of the net on $pin_name"
  }
  set limit [dict get $cell_cap_limit $master]
  if {$capacitance <= $skew_cap_margin * $limit} continue
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} continue
  set larger ""
  foreach step {2 4 8 16} {
    set candidate "$stem[expr {$size * $step}]"
    if {[dict exists $cell_cap_limit $candidate] && [dict get $cell_cap_limit $candidate] > $limit} {
      set larger $candidate
      break
    }
  }
  if {$larger eq ""} {
    puts [format "eco: %s drives %.2f fF against %.0f fF and has no larger size" $pin_name [expr {1000 * $capacitance}] [expr {1000 * $limit}]]
    continue
  }
  replace_cell [get_cells [$inst getName]] $larger
  incr resized
  puts [format "eco: %s drives %.2f fF against %.0f fF, %s now %s" $pin_name [expr {1000 * $capacitance}] \
    [expr {1000 * $limit}] [$inst getName] $larger]
}
puts "eco: $resized drivers within [expr {round(100 * (1 - $skew_cap_margin))}]% of their capacitance limit resized"
summary "after the capacitance step"

}

uplevel #0 [string map [list $marker "$skew_step\n$marker"] $eco_text]
