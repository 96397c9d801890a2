# CI check after global placement: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies, read from the database

# Flow settings as ORFS exports them. Some exported values carry their own quotes, so each line is read by pattern.
set vars_file [open $::env(FLOW_VARS)]
foreach line [split [read $vars_file] "\n"] {
  if {[regexp {^set env\(([^)]+)\) "(.*)"$} $line -> name value]} {
    set ::env($name) [subst -nocommands -nobackslashes [string trim $value {"}]]
  }
}
close $vars_file

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Object queries that find nothing are recorded while the SDC is read
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $::unmatched {
  fail "constraint matches nothing: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_report [sta::redirect_string_end]
puts $setup_report

# check_setup also lists endpoints that only a set_max_delay from an unclocked input reaches
# (a synchronous-assert reset synchronizer's D), so each listed pin must also lack a timed path.
set section ""
foreach line [split $setup_report "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set section endpoints
    continue
  }
  if {[regexp {^Warning} $line]} {
    set section ""
    if {[regexp -nocase {no clock|unclocked} $line]} {
      fail "check_setup: [string trim $line]"
    }
    continue
  }
  set pin [string trim $line]
  if {$section ne "endpoints" || $pin eq ""} continue
  if {[string first / $pin] >= 0} {
    set endpoint [checked_get_pins $pin]
  } else {
    set endpoint [checked_get_ports $pin]
  }
  if {![llength [find_timing_paths -to $endpoint -path_delay max]]} {
    fail "unconstrained endpoint $pin"
  } else {
    puts "note: $pin is timed only by a path delay exception"
  }
}

# macros: placed, fixed, inside the core, on the grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macros in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid at $x $y"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# supplies: every supply pin on a net of its kind, and each supply net a connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "supply net $net is missing"
    continue
  }
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  error "[llength $failures] placement check failures"
}
puts "Placement checks passed: [llength $macros] macros, supplies connected, constraints matched and complete"
