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
source $platform/setRC.tcl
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

# A layout that already meets every figure here is handed on unchanged
if {[regexp {setup (-?[0-9.]+) ns .*hold (-?[0-9.]+) ns, slew ([0-9]+), capacitance ([0-9]+)} $before -> setup hold slews caps]
    && $setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0} {
  set report [open $reports/eco_summary.txt w]
  puts $report $before
  puts $report "eco: nothing to repair, the layout is handed on unchanged"
  close $report
  write_db $::env(ECO_OUT)/6_1_fill.odb
  file copy -force $::env(ECO_BASE)/6_final.sdc $::env(ECO_OUT)/6_1_fill.sdc
  exit 0
}

# Cells before the repair, to find what it changed
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# New nets are routed globally as the repair makes them, with the flow's layer adjustments. With the
# parasitics source set to detailed routing, every net that keeps its wires keeps its SPEF, and each
# new net is timed on its global route. Left without a source, the resizer gave new nets wire-load
# models (EST-0027), and estimating all nets would drop the SPEF. The router passes over every net
# that has wires, so a resized cell's nets keep their extracted wire, which the sizing hardly moves.
remove_fillers
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -start_incremental
est::set_parasitics_src detailed_routing

# In this mode the resizer places each new buffer through the detailed placer, which crashed on its
# first call (signal 8 in Opendp::pointOffMacro) until a detailed_placement had set it up. Every cell
# is locked for that pass, so nothing moves.
proc change_status {from to} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq $from && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus $to
    }
  }
}
change_status PLACED LOCKED
detailed_placement
change_status LOCKED PLACED

# Clock leaves that reach too far. Sign-off holds register clock pins to 150 ps of slew at the
# typical corner. On run R1 the tree builder and the skew trim left leaf nets whose loads lie in two
# places: the trim buffer at (1793, 1236) drove hist_rdata[2], [6] and [19] beside it and
# hist_rdata[23] 350 um away in the coefficient channel (267 ps at the typical corner), and a leaf
# buffer drove a clock gate 300 um off. A buffer halfway along such a wire fixed the slew but put a
# stage more on that register's clock, which widened sign-off's clock skew from 0.833 to 1.043 ns.
# Here each net with a register or gate clock pin over 140 ps (its worst corner) is split at its
# loads instead: loads are grouped by 100 um of distance, and the group at the driver stays. On run
# R1 every other group got a copy of the driving buffer beside it, fed from that buffer's input, so
# the long wire moved to the feed. On run R8 ten such copies, 321 to 828 um out, slowed the feed
# and made their registers up to 0.34 ns later, which widened the clock skew from 0.49 to 0.64 ns
# and gave the feed 9 loads, and one copy beside the driver for all far loads left a clock pin at
# 252 ps. So one copy beside the driver, fed from the driver's input, now drives the long wires,
# and a buffer beside each far group drives its loads. Those registers get one stage more, which
# on run R8 kept them inside the spread of the tree.
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {100 * $dbu}]
set split_nets [dict create]
foreach pin [get_pins -quiet */CLK] {
  if {[get_property $pin slew_max] < 0.14} continue
  dict set split_nets [[[sta::sta_to_db_pin $pin] getNet] getName] [get_nets -of_objects $pin]
}
proc near {a b reach} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) <= $reach}
}
set copies 0
dict for {net_name net} $split_nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend loads [list $pin [[[sta::sta_to_db_pin $pin] getInst] getLocation]]
  }
  if {[llength $driver] != 1} {
    stop "clock net $net_name has [llength $driver] drivers"
  }
  set driver_inst [[sta::sta_to_db_pin $driver] getInst]
  if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
    stop "clock net $net_name is driven by [[$driver_inst getMaster] getName], not a buffer"
  }
  set feed [[$driver_inst findITerm A] getNet]
  set origin [$driver_inst getLocation]
  # single-linkage groups of the loads; the group that comes within reach of the driver stays
  set groups {}
  foreach load $loads {
    set joined {}
    set rest {}
    foreach group $groups {
      set hit 0
      foreach other $group {
        if {[near [lindex $load 1] [lindex $other 1] $leaf_reach]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [linsert $rest end [linsert $joined end $load]]
  }
  set pins {}
  set x 0
  set y 0
  foreach group $groups {
    set home 0
    foreach load $group {
      if {[near [lindex $load 1] $origin $leaf_reach]} {
        set home 1
      }
    }
    if {$home} continue
    foreach load $group {
      incr x [lindex $load 1 0]
      incr y [lindex $load 1 1]
      lappend pins [lindex $load 0]
    }
  }
  if {[llength $pins] == 0} continue
  incr copies
  set name "clock_leaf_$copies"
  insert_buffer -buffer_cell [[$driver_inst getMaster] getName] -load_pins $pins \
    -location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]] \
    -buffer_name $name -net_name "${name}_net"
  # the router may number the names it is given, so the copy is found from its loads
  set leaf_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  $leaf_net setSigType CLOCK
  set copy ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set copy [$iterm getInst]
    }
  }
  if {$copy eq "" || [$copy getName] eq [$driver_inst getName]} {
    stop "no new buffer drives the loads taken from $net_name"
  }
  set input [$copy findITerm A]
  $input disconnect
  $input connect $feed
  puts [format "eco: %s, a copy of %s beside it, takes %d of its loads, centred %.0f um away" [$copy getName] \
    [$driver_inst getName] [llength $pins] \
    [expr {(abs($x / [llength $pins] - [lindex $origin 0]) + abs($y / [llength $pins] - [lindex $origin 1])) / double($dbu)}]]

  # a buffer beside each far group
  set part 0
  foreach group $groups {
    set group_pins [lmap load $group {lindex $load 0}]
    if {[lsearch -exact $pins [lindex $group_pins 0]] < 0} continue
    set gx 0
    set gy 0
    foreach load $group {
      incr gx [lindex $load 1 0]
      incr gy [lindex $load 1 1]
    }
    incr part
    set group_name "${name}_group_$part"
    insert_buffer -buffer_cell [[$driver_inst getMaster] getName] -load_pins $group_pins \
      -location [list [expr {$gx / [llength $group] / double($dbu)}] [expr {$gy / [llength $group] / double($dbu)}]] \
      -buffer_name $group_name -net_name "${group_name}_net"
    [[sta::sta_to_db_pin [lindex $group_pins 0]] getNet] setSigType CLOCK
    puts [format "eco: %s drives %d loads %.0f um from %s" $group_name [llength $group] \
      [expr {(abs($gx / [llength $group] - [lindex $origin 0]) + abs($gy / [llength $group] - [lindex $origin 1])) / double($dbu)}] \
      [$copy getName]]
  }
}
puts "eco: $copies copies of leaf buffers split [dict size $split_nets] clock nets with a pin over 140 ps of slew"

# Clock nets over the kit's fanout limit of 8, which also binds clocks: the tree builder gave the
# host tree's root 16 loads. Every load of such a net moves behind one of a few new buffers, so all
# of them keep the same delay. This runs after the leaf copies, since each copy is a new load of its
# driver's feed.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [get_pins -quiet -of_objects [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]] -filter "direction == input"]
  if {[llength $loads] <= 8} continue
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set placed_loads {}
  foreach load $loads {
    lappend placed_loads [list $load {*}[[[sta::sta_to_db_pin $load] getInst] getLocation]]
  }
  set placed_loads [lsort -integer -index 1 $placed_loads]
  for {set first 0} {$first < [llength $placed_loads]} {incr first $size} {
    set group [lrange $placed_loads $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach entry $group {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set dbu [$block getDbUnitsPerMicron]
    incr split
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap entry $group {lindex $entry 0}] \
      -location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]] \
      -buffer_name "clock_fanout_$split" -net_name "clock_fanout_${split}_net"
    [[sta::sta_to_db_pin [lindex $group 0 0]] getNet] setSigType CLOCK
  }
}
puts "eco: $split buffers split clock nets over a fanout of 8"

# Slew and capacitance misses on signal nets
# Sign-off's extraction gave the history read data nets (a22oi_1 drivers, 360 um in a parallel bus)
# 127 fF of coupling against 66 fF to ground, and the flow's estimate saw a third of their slew.
# The SRAM data and address pins (0.595 ns limit) were driven by o21ai_1 and buf_1 cells. Each such
# net gets a buffer at its driver that takes every load, so the weak cell drives only a stub and the
# extracted wire keeps its shape.
#
# Nets within 5% of their slew limit count as misses. On the layout of a5283ea (run F) the ECO's own
# changes and routes took one net from 2.449 to 2.511 ns at its three pins and an SRAM write enable
# from 0.589 to 0.596 ns, against limits of 2.507 and 0.595 ns, while its estimate saw no miss. The
# cells' limit is the library's default_max_transition, which every cell pin carries, and the SRAM
# input pins' limit is the smallest max_transition of their Liberty files. Capacitance keeps the
# cells' limits as they are; SRAM outputs take the same 5% (below).
set slew_margin 0.95
proc liberty_numbers {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set values {}
  foreach {all value} [regexp -all -inline $pattern $text] {
    lappend values $value
  }
  if {![llength $values]} {
    stop "no $pattern in $file"
  }
  return $values
}
set cell_slew_limit [lindex [liberty_numbers $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  {default_max_transition\s*:\s*([0-9.]+)}] 0]
set sram_slew_limit {}
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend sram_slew_limit {*}[liberty_numbers $sram_lib/${macro}_slow_1p08V_125C.lib \
    {[^_]max_transition\s*:\s*"?([0-9.]+)}]
}
set sram_slew_limit [tcl::mathfunc::min {*}$sram_slew_limit]

proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
# The design's limit takes the margin for the report and goes back to the library's value after it;
# a pin's limit is the smaller of the two.
set_max_transition [expr {$slew_margin * $cell_slew_limit}] [current_design]
set violators [electrical_violators]
set_max_transition $cell_slew_limit [current_design]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $slew_margin * $sram_slew_limit} {
      puts [format "eco: %s at %.3f ns against %.4f ns, less %.0f%%" $name $slew $sram_slew_limit [expr {100 * (1 - $slew_margin)}]]
      lappend violators $name
    }
  }
}
# SRAM outputs within 5% of their capacitance limit count too. On run R1 hist_bank1's A_DOUT[3]
# stood at 64 fF against 64 fF before the ECO, and the ECO's routes near it took it to 66.07 fF.
set sram_cap_limit {}
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend sram_cap_limit {*}[liberty_numbers $sram_lib/${macro}_slow_1p08V_125C.lib {max_capacitance\s*:\s*([0-9.]+)}]
}
set sram_cap_limit [tcl::mathfunc::min {*}$sram_cap_limit]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    sta::redirect_string_begin
    report_net -corner slow -digits 5 [get_full_name [get_nets -of_objects [get_pins $name]]]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: *[0-9.]+-([0-9.]+)} $text -> capacitance]} {
      stop "no total capacitance in the report of the net on $name"
    }
    if {$capacitance > $slew_margin * $sram_cap_limit} {
      puts [format "eco: %s drives %.2f fF against %.0f fF, less %.0f%%" $name [expr {1000 * $capacitance}] \
        [expr {1000 * $sram_cap_limit}] [expr {100 * (1 - $slew_margin)}]]
      lappend violators $name
    }
  }
}
puts [format "eco: %d pins over or within %.0f%% of their slew limit (cells %.4f ns, SRAM inputs %.4f ns), over their capacitance limit, or SRAM outputs within %.0f%% of theirs" \
  [llength [lsort -unique $violators]] [expr {100 * (1 - $slew_margin)}] $cell_slew_limit $sram_slew_limit [expr {100 * (1 - $slew_margin)}]]
set dbu [$block getDbUnitsPerMicron]
set repair_nets [dict create]
foreach name [lsort -unique $violators] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    stop "no pin $name in the report of slew and capacitance misses"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set repair_nets [get_full_name $net] $net
  }
}
set electrical 0
set drive_buffers {}
dict for {net_name net} $repair_nets {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]]} {
    puts "eco: $net_name left as it is (clock or port net)"
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || ![llength $loads]} {
    stop "net $net_name has [llength $driver] drivers and [llength $loads] loads"
  }
  # at the driving pin itself: an SRAM's origin is its corner, far from its outputs
  set box [[sta::sta_to_db_pin $driver] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr electrical
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
    -buffer_name "eco_drive_$electrical" -net_name "eco_drive_${electrical}_net"
  puts "eco: $net_name of [get_full_name $driver] now behind eco_drive_$electrical"
  foreach iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drive_buffers [$iterm getInst] [sta::sta_to_db_pin $driver]
    }
  }
}
puts "eco: $electrical buffers at drivers of nets over their slew or capacitance limit"

# Weak gates on long wires of the paths that miss setup. The sizing below cannot help a gate that
# has no larger size: on run R20 the last gate of the rxc_* output word, an sg13g2_nand4_1 in the
# receive logic, drove 67 to 88 fF of wire to the west edge's registers at 1.2 to 1.6 ns of slew,
# 1.0 to 1.3 ns of its path. Each such net on a path below zero at the slow corner, with its driver
# over 0.5 ns of slew there, gets a buffer beside the driver for all its loads.
set weak_slew 0.5
set weak_nets [dict create]
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $weak_slew} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict set weak_nets [get_full_name $net] [list $net $pin]
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
set weak 0
dict for {net_name entry} $weak_nets {
  lassign $entry net driver
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]]} {
    puts "eco: $net_name left as it is (clock or port net)"
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} {
    stop "net $net_name has no loads"
  }
  set box [[sta::sta_to_db_pin $driver] getBBox]
  incr weak
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name "eco_weak_$weak" -net_name "eco_weak_${weak}_net"
  puts "eco: $net_name of [get_full_name $driver] now behind eco_weak_$weak"
  foreach iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drive_buffers [$iterm getInst] [sta::sta_to_db_pin $driver]
    }
  }
}
puts "eco: $weak buffers at weak drivers of long wires on paths that miss setup"

# No repair_design: in this mode it builds each buffer tree from the net's global route, which a net
# with wires lacks, and it stopped on the first one (RSZ-0074). Run with wire-load models it had put
# an sg13g2_buf_1 on a long net (fanout34776, 169 fF at 1.07 ns) on the worst path of a layout whose
# setup at the slow corner went from -1.018 to -1.368 ns. Slew and capacitance misses are left to
# the buffers above.

# Setup is repaired by sizing and pin swaps only, which keep every net and nearly all of its wire.
# A buffer would make a new net that is known only from its global route until sign-off extracts it.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -max_iterations 600 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -verbose
set after [summary "after repair, new nets on global routes"]
report_parasitic_annotation -report_unannotated > $reports/eco_annotation.rpt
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

# Drive buffers as legalized. On run R4 a crowded channel mouth put one 190 um from its SRAM pin,
# so that the pin drove the long wire to it and its load rose.
set farthest 0
foreach {buffer driver_pin} $drive_buffers {
  set box [$driver_pin getBBox]
  set at [$buffer getLocation]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - [lindex $at 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $at 1])) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > 30} {
    puts [format "eco: %s stands %.0f um from its driver" [$buffer getName] $distance]
  }
}
puts [format "eco: drive buffers at most %.0f um from their drivers" $farthest]

# Wires of every net on a new, resized or moved cell, or on a cell that touches one, are routed
# again. Should the router find no access to a pin (DRT-1231), the wires of every net within 10 um
# go as well and it routes once more. Antenna diodes placed before detailed routing left pins
# without access, so antennas are repaired after it.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend moved $inst
}

proc nets_near {block moved margin} {
  set bin [expr {20 * [$block getDbUnitsPerMicron]}]
  set reach [expr {int($margin * [$block getDbUnitsPerMicron])}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
  }
  set nets [dict create]
  foreach inst $moved {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins "$bx,$by"]} continue
        foreach other [dict get $bins "$bx,$by"] {
          set near [$other getBBox]
          if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set nets [nets_near $block $moved 0]
destroy_wires $nets
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt


if {[catch {detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1} message]} {
  set nets [nets_near $block $moved 10]
  puts "eco: detailed routing stopped ($message), routing again with [dict size $nets] nets within 10 um of the changed cells"
  destroy_wires $nets
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
}
if {[check_antennas]} {
  puts "eco: antenna violations remain after three rounds of repair, for sign-off's antenna check to judge"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set report [open $reports/eco_summary.txt w]
puts $report $before
puts $report $after
puts $report "eco: [llength $changed] new or resized cells, [llength $moved] cells new or moved, [dict size $nets] nets routed again"
close $report

write_db $::env(ECO_OUT)/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(ECO_OUT)/6_1_fill.sdc
