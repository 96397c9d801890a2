# Scan chains stitched by location after global placement, then port buffers, ahead of repair

# execute_dft_plan mixes clocks in a chain and can end one on a synchronizer, so chains are built here:
# chain 7 holds the host_clk registers and chains 0 to 6 split the core_clk registers into balanced bands.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# test enables of scan flops and clock gates
set joined 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL"} continue
  if {[$pin getNet] ne "NULL"} {
    if {[[$pin getNet] getName] eq [$scan_enable getName]} continue
    $pin disconnect
  }
  $pin connect $scan_enable
  incr joined
}
puts "Joined $joined test enables to scan_en"

# The port that a clock pin traces back to, through buffers, inverters and clock gates
proc clock_port {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_*lgcp* $master]} {
        set next [$driver findITerm CLK]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set next [$driver findITerm A]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set flops {core_clk {} host_clk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "Scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend flops $port $inst
}

# A reset synchronizer stays in one piece, first stage ahead, so that no chain ends on its first stage.
# A first stage takes the raw reset on RESET_B (asynchronous assertion) or on D (synchronous assertion),
# and each later stage is the only register that the stage before it feeds.
proc source_net {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  return $net
}

set reset_ports [list [[$block findBTerm core_rst_n] getNet] [[$block findBTerm host_rst_n] getNet]]
set following [dict create]
foreach inst [concat [dict get $flops core_clk] [dict get $flops host_clk]] {
  if {[source_net [net_of $inst RESET_B]] ni $reset_ports && [source_net [net_of $inst D]] ni $reset_ports} continue
  set stage $inst
  for {set depth 0} {$depth < 3} {incr depth} {
    set output [net_of $stage Q]
    if {$output eq "NULL"} break
    set loads {}
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} break
    dict set following $stage [lindex $loads 0]
    set stage [lindex $loads 0]
  }
}

proc units_of {registers following} {
  set later [dict create]
  dict for {first next} $following { dict set later $next 1 }
  set units {}
  foreach inst $registers {
    if {[dict exists $later $inst]} continue
    set unit [list $inst]
    while {[dict exists $following [lindex $unit end]]} {
      lappend unit [dict get $following [lindex $unit end]]
    }
    lappend units $unit
  }
  return $units
}

# A chain walks its band in lanes of four rows, east and west in turn. Links then run mostly
# east-west, which is the only way across an SRAM, since only Metal5 is free over the macros.
proc lanes {units} {
  set lane_height [expr {4 * 3780}]
  set lanes [dict create]
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    dict lappend lanes [expr {$y / $lane_height}] [list $x $unit]
  }
  set order {}
  set eastward 1
  foreach lane [lsort -integer [dict keys $lanes]] {
    set entries [lsort -integer -index 0 [dict get $lanes $lane]]
    if {!$eastward} {
      set entries [lreverse $entries]
    }
    foreach entry $entries {
      lappend order {*}[lindex $entry 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc stitch {chain registers} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set index 0
  foreach inst $registers {
    set input [$inst findITerm SCD]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_$index"]
    }
    set previous [$output getNet]
    incr index
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $previous
}

# core chains: seven bands of about equal length, south to north
set core_units {}
foreach unit [units_of [dict get $flops core_clk] $following] {
  lassign [center [lindex $unit 0]] x y
  lappend core_units [list $y $unit]
}
set core_units [lsort -integer -index 0 $core_units]
set total [llength [dict get $flops core_clk]]
set bands [dict create]
set count 0
foreach entry $core_units {
  set chain [expr {min(6, $count * 7 / $total)}]
  dict lappend bands $chain [lindex $entry 1]
  incr count [llength [lindex $entry 1]]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 7} {incr chain} {
  set order [lanes [dict get $bands $chain]]
  stitch $chain $order
  puts $report "chain $chain core_clk [llength $order]"
}
set order [lanes [units_of [dict get $flops host_clk] $following]]
stitch 7 $order
puts $report "chain 7 host_clk [llength $order]"
close $report

# Unused tie outputs left by the scan ports
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set tie [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set tie $iterm }
  }
  set net [$tie getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}

# Port registers were fixed for the placer only
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    $inst setPlacementStatus PLACED
  }
}

# Every switching port gets a buffer, now that the scan ports are wired
buffer_ports
