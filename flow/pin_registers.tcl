# Port registers at their pins: receive and corrected on the west edge, transmit on the north edge

# Held fixed through global placement and released afterwards, so that repair can still size them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# Registers that a port's net reaches directly, or through one buffer or inverter on an output
proc registers_of {bterm} {
  set net [$bterm getNet]
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [$iterm getInst]
      }
    }
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[is_register $driver]} {
      lappend found $driver
    } elseif {[regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      foreach source [$input getITerms] {
        if {[$source isOutputSignal] && [is_register [$source getInst]]} {
          lappend found [$source getInst]
        }
      }
    }
  }
  return $found
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free stretches of each row, taken greedily nearest the wanted spot
set ::port_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::port_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::port_taken [dict create]

proc is_free {row_name x1 x2} {
  if {![dict exists $::port_taken $row_name]} {
    return 1
  }
  foreach span [dict get $::port_taken $row_name] {
    lassign $span left right
    if {$x1 < $right && $x2 > $left} {
      return 0
    }
  }
  return 1
}

proc nearest_start {row left right x width} {
  set site [[$row getSite] getWidth]
  set name $row
  set origin [expr {$left + ($x - $left) / $site * $site}]
  for {set shift 0} {$shift < 60} {incr shift} {
    foreach start [list [expr {$origin + $shift * $site}] [expr {$origin - $shift * $site}]] {
      if {$start >= $left && $start + $width <= $right && [is_free $name $start [expr {$start + $width}]]} {
        return $start
      }
    }
  }
  return ""
}

proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set reach [expr {200 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best {}
  foreach entry $::port_rows {
    lassign $entry row left bottom right top
    if {abs($bottom - $y) > $reach} continue
    set start [nearest_start $row $left $right $x $width]
    if {$start eq ""} continue
    set distance [expr {abs($start - $x) + abs($bottom - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $start $bottom]
    }
  }
  if {$best eq ""} {
    error "No free site for port register [$inst getName]"
  }
  lassign $best distance row start bottom
  $inst setOrient [$row getOrient]
  $inst setLocation $start $bottom
  $inst setPlacementStatus FIRM
  dict lappend ::port_taken $row [list $start [expr {$start + $width}]]
}

set core [$block getCoreArea]
set placed 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[string match rx_* $name] || [string match rxc_* $name]} {
    lassign [pin_center $bterm] x y
    set x [$core xMin]
  } elseif {[string match tx_* $name]} {
    lassign [pin_center $bterm] x y
    set y [expr {[$core yMax] - 1}]
  } else {
    continue
  }
  set registers [registers_of $bterm]
  if {![llength $registers]} {
    puts "Warning: port $name reaches no register directly"
  }
  foreach inst $registers {
    if {[$inst isFixed]} continue
    place_near $inst $x $y
    incr placed
  }
}
puts "Placed $placed port registers at their pins"
