# SRAM clock branch, constraints again on the built tree, then repair at both corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]

# A small buffer at a tap of the register tree feeds one strong driver beside the middle of the
# SRAM column, whose trunk runs up and down beside the column, and one buffer at the mouth of each
# channel drives its macro's clock pins along the channel. Leaves at the pins made the trunk cross
# the macros, where no vertical layer is free, and global routing overflowed there. The driver stays put, so that moving the tap changes only the wire from the tap to it.
set column_left ""
set column_bottom ""
set column_top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$column_left eq "" || [$box xMin] < $column_left} { set column_left [$box xMin] }
  if {$column_bottom eq "" || [$box yMin] < $column_bottom} { set column_bottom [$box yMin] }
  if {$column_top eq "" || [$box yMax] > $column_top} { set column_top [$box yMax] }
}
set root_x [expr {$column_left - 30 * $dbu}]
set root_y [expr {($column_bottom + $column_top) / 2}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_root]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_clock_tap]
$tap_buffer setLocation $root_x $root_y
$tap_buffer setPlacementStatus PLACED
set feed [odb::dbNet_create $block sram_clock_feed]
$feed setSigType CLOCK
set trunk [odb::dbNet_create $block sram_clock_trunk]
$trunk setSigType CLOCK
[$tap_buffer findITerm A] connect $clock_net
[$tap_buffer findITerm X] connect $feed
[$root findITerm A] connect $feed
[$root findITerm X] connect $trunk

set branches [dict create]
foreach entry $::pimc_sram_clock_pins {
  lassign $entry name pin
  dict lappend branches $name $pin
}
set leaves {}
dict for {name pins} $branches {
  set macro [$block findInst $name]
  set leaf_name "sram_clock_leaf_[regsub -all {[^A-Za-z0-9]+} $name _]"
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $leaf_name]
  lappend leaves $leaf_name
  set net [odb::dbNet_create $block "${leaf_name}_net"]
  $net setSigType CLOCK
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }
  set macro_box [$macro getBBox]
  set y [expr {[$macro getOrient] eq "MX" ? [$macro_box yMax] + 4 * $dbu : [$macro_box yMin] - 8 * $dbu}]
  $leaf setLocation [expr {$column_left - 15 * $dbu}] $y
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $trunk
  [$leaf findITerm X] connect $net
}
global_connect

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(PIMC_FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Far clock sinks and wide clock nets
# The tree builder hangs a few registers straight on a branch net or a leaf whose other loads lie
# hundreds of um away: on run R8 four such nets reached registers 613 to 826 um from their driver,
# whose clock pins then saw 209 ps of slew at the typical corner against the limit of 150. Each
# register or clock gate more than 250 um from the driver of its clock net gets a buffer at the
# centroid of its far neighbours (those within 100 um of it), fed by the same net, so that the long
# wire ends on one buffer input. The skew trim below then sees the new leaves as any other. The
# host_clk root drove 16 loads on R8 against Liberty's fanout limit of 8, so a clock net with more
# than 8 loads is split next, each group of at most 8 loads along the net's longer side getting a
# buffer at its centroid; the host_clk balance below counts the added stage.
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set far_reach [expr {250 * $dbu}]
set far_group_reach [expr {100 * $dbu}]
set far_sinks [dict create]
set sink_pins [concat \
  [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" *] -filter "direction == input && name == CLK"] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "direction == input && name == CLK"]]
foreach pin $sink_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set driver [clock_net_driver $net]
  if {$driver eq ""} continue
  lassign [iterm_center $driver] driver_x driver_y
  lassign [iterm_center $iterm] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_reach} continue
  dict lappend far_sinks [$net getName] [list $pin $x $y]
}
set far_count 0
set far_buffers 0
dict for {net_name sinks} $far_sinks {
  set sinks [lsort -integer -index 1 $sinks]
  while {[llength $sinks]} {
    lassign [lindex $sinks 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign $sink pin x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $far_group_reach && [llength $group] < 8} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set pins [lmap sink $group {lindex $sink 0}]
    incr far_buffers
    incr far_count [llength $pins]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [expr {$sum_x / double([llength $group]) / $dbu}] [expr {$sum_y / double([llength $group]) / $dbu}]] \
      -buffer_name "far_clock_$far_buffers" -net_name "far_clock_${far_buffers}_net"
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  }
}
puts "Far clock sinks: $far_count registers and clock gates over 250 um from their clock driver, $far_buffers buffers"
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [clock_net_driver $net]
  if {$driver eq ""} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [list $iterm] [iterm_center $iterm]]
    }
  }
  if {[llength $loads] <= 8} continue
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  puts "Clock net [$net getName]: [llength $loads] loads split into $groups groups"
  for {set start 0} {$start < [llength $loads]} {incr start $size} {
    set group [lrange $loads $start [expr {$start + $size - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load iterm x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    incr split_buffers
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -location [list [expr {$sum_x / double([llength $group]) / $dbu}] [expr {$sum_y / double([llength $group]) / $dbu}]] \
      -buffer_name "clock_split_$split_buffers" -net_name "clock_split_${split_buffers}_net"
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  }
}
puts "Wide clock nets: $split_buffers buffers"
detailed_placement
estimate_parasitics -placement

# Skew trim
# The tree builder leaves the core_clk registers spread over 0.43 ns at the slow corner, and the
# paths between early and late leaves lose that spread as setup or as hold. Each leaf net whose
# registers arrive more than 0.08 ns before the mean gets a chain of tree buffers in front of those
# registers, towards the mean, at the centroid of those registers: at the first register's place,
# run R12's chain for u_coef.pipe_address ended 296 um from three of its registers. Two passes,
# since each buffer's delay depends on its load.
proc leaf_arrivals {clock_name} {
  set leaves [dict create]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" *] -filter "direction == input && name == CLK"] {
    set clock_names {}
    foreach clock [get_property $pin clocks] {
      lappend clock_names [get_name $clock]
    }
    if {[lsearch -exact $clock_names $clock_name] < 0} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend leaves $net [list $pin [get_property $pin arrival_max_rise]]
  }
  return $leaves
}
set trim_count 0
set trim_step 0.09
for {set pass 0} {$pass < 2} {incr pass} {
  set trim_leaves [leaf_arrivals core_clk]
  set all {}
  dict for {net entries} $trim_leaves {
    lappend all {*}[lmap entry $entries {lindex $entry 1}]
  }
  set all [lsort -real $all]
  if {$pass == 0} {
    set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  }
  puts [format "Skew trim, pass %d: core_clk registers %.3f to %.3f ns, target %.3f ns" $pass [lindex $all 0] [lindex $all end] $target]
  foreach net [dict keys $trim_leaves] {
    set pins [lmap entry [dict get $trim_leaves $net] {lindex $entry 0}]
    set values [lmap entry [dict get $trim_leaves $net] {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$mean > $target - 0.08} continue
    set stages [expr {int(($target - $mean) / $trim_step + 0.3)}]
    if {$stages < 1} continue
    set location {0 0}
    foreach pin $pins {
      lassign [iterm_center [sta::sta_to_db_pin $pin]] x y
      set location [list [expr {[lindex $location 0] + $x / double([llength $pins])}] [expr {[lindex $location 1] + $y / double([llength $pins])}]]
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr trim_count
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name "skew_trim_$trim_count" -net_name "skew_trim_${trim_count}_net"
      [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
set all {}
dict for {net entries} [leaf_arrivals core_clk] {
  lappend all {*}[lmap entry $entries {lindex $entry 1}]
}
set all [lsort -real $all]
puts [format "Skew trim: %d tree buffers added, core_clk registers now %.3f to %.3f ns" $trim_count [lindex $all 0] [lindex $all end]]

# Late clock for the corrected receive outputs
# The output registers rxc_* take their word through the receive pairing, the entries' step and
# the output arbitration, the deepest logic of the block (-0.61 ns at slow on run R15), while
# their port paths had 1.8 ns to spare against the west-edge budget. Their clock is set
# late_offset after the trim's target with a chain of tree buffers at each of their leaf nets,
# which moves that time from the port paths to the paths into them. Nothing on the die reads them.
# Sign-off holds port registers within 0.5 ns of the mean arrival: 0.5 ns here put them 0.58 ns
# after it at slow on run R17, so 0.3 ns leaves about 0.1 ns of that limit.
set late_offset 0.3
set late_leaves [dict create]
foreach pin [get_pins -of_objects [get_cells {rxc_*}] -filter "direction == input && name == CLK"] {
  dict lappend late_leaves [get_full_name [get_nets -of_objects $pin]] [list $pin [get_property $pin arrival_max_rise]]
}
if {[dict size $late_leaves] == 0} {
  error "No rxc_* registers found for the late clock"
}
set late_count 0
dict for {net entries} $late_leaves {
  set pins [lmap entry $entries {lindex $entry 0}]
  set values [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set stages [expr {int(($target + $late_offset - $mean) / $trim_step + 0.5)}]
  set location {0 0}
  foreach pin $pins {
    lassign [iterm_center [sta::sta_to_db_pin $pin]] x y
    set location [list [expr {[lindex $location 0] + $x / double([llength $pins])}] [expr {[lindex $location 1] + $y / double([llength $pins])}]]
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr late_count
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name "late_clock_$late_count" -net_name "late_clock_${late_count}_net"
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  }
}
detailed_placement
estimate_parasitics -placement
set late {}
foreach pin [get_pins -of_objects [get_cells {rxc_*}] -filter "direction == input && name == CLK"] {
  lappend late [get_property $pin arrival_max_rise]
}
set late [lsort -real $late]
puts [format "Late clock: %d tree buffers added, %d rxc_* registers at %.3f to %.3f ns, target %.3f ns" \
  $late_count [llength $late] [lindex $late 0] [lindex $late end] [expr {$target + $late_offset}]]

# Mean arrival at the core_clk registers, slow corner
set total 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" *] -filter "direction == input && name == CLK"] {
  set clock_names {}
  foreach clock [get_property $pin clocks] {
    lappend clock_names [get_name $clock]
  }
  if {[lsearch -exact $clock_names core_clk] < 0} continue
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_arrival [expr {$total / $count}]

# Taps are the outputs of the ungated tree's buffers near the driver, from the port down to the first clock gates
set taps {}
set queue [list $clock_net]
set reach [expr {700 * $dbu}]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sram_clock_* [$inst getName]]
        || [string match skew_trim_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} continue
    lappend queue [$output getNet]
    lassign [$inst getLocation] x y
    if {abs($x - $root_x) + abs($y - $root_y) > $reach} continue
    lappend taps [list [$inst getName] [get_property [get_pins [$inst getName]/X] arrival_max_rise] [$output getNet]]
  }
}

# The macros' inputs need 0.8 to 1.0 ns of hold at the slow corner against about 0.4 ns of flop
# clock-to-output, so the SRAM clock pins are set 0.8 ns ahead of the registers' mean arrival.
# The tap is chosen three times, since its wire to the driver adds to the branch's delay.
set advance 0.8
set tap_name core_clk
for {set pass 0} {$pass < 3} {incr pass} {
  set leaf_arrival 0.0
  foreach leaf $leaves {
    set leaf_arrival [expr {$leaf_arrival + [get_property [get_pins $leaf/X] arrival_max_rise] / [llength $leaves]}]
  }
  set branch_delay [expr {$leaf_arrival - [get_property [get_pins sram_clock_tap/A] arrival_max_rise]}]
  set wanted [expr {$register_arrival - $advance - $branch_delay}]
  set best ""
  foreach tap $taps {
    lassign $tap name arrival net
    if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} {
      set best $tap
    }
  }
  if {$best eq ""} {
    error "No buffer of the core_clk tree lies within reach of the SRAM clock driver"
  }
  lassign $best tap_name arrival net
  puts [format "SRAM clock tap, pass %d: branch %.3f ns, tap wanted at %.3f ns, %s at %.3f ns" $pass $branch_delay $wanted $tap_name $arrival]
  [$tap_buffer findITerm A] disconnect
  [$tap_buffer findITerm A] connect $net
  set tap_box [[$block findInst $tap_name] getBBox]
  $tap_buffer setLocation [$tap_box xMax] [$tap_box yMin]
  $tap_buffer setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
}
set sram_arrival 0.0
foreach entry $::pimc_sram_clock_pins {
  lassign $entry name pin
  set sram_arrival [expr {$sram_arrival + [get_property [get_pins $name/$pin] arrival_max_rise] / [llength $::pimc_sram_clock_pins]}]
}
puts [format "SRAM clock branch: %d leaves, tap %s, registers at %.3f ns, SRAM clock pins at %.3f ns (slow), advance %.3f ns" \
  [llength $leaves] $tap_name $register_arrival $sram_arrival \
  [expr {$register_arrival - $sram_arrival}]]
report_clock_latency -clock core_clk > $::env(REPORTS_DIR)/cts_latency.rpt

# host_clk shares its source and edges with core_clk, and paths between them are timed, but the tree
# builder balances each clock on its own. A chain of the tree's own buffers at the host_clk pin
# brings the host registers to the core registers' mean arrival, so that neither direction loses
# the difference (3.2 ns at the slow corner) as setup or as hold.
proc mean_register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" *] -filter "direction == input && name == CLK"] {
    set clock_names {}
    foreach clock [get_property $pin clocks] {
      lappend clock_names [get_name $clock]
    }
    if {[lsearch -exact $clock_names $clock_name] < 0} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set host_pin_box [[lindex [[$block findBTerm host_clk] getBPins] 0] getBBox]
set chain_x [expr {([$host_pin_box xMin] + [$host_pin_box xMax]) / 2}]
set chain_y [expr {[[$block getCoreArea] yMin] + 10 * $dbu}]
set chain_end [[$block findBTerm host_clk] getNet]
set stages 0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_mean [mean_register_arrival core_clk]
  set host_mean [mean_register_arrival host_clk]
  set gap [expr {$core_mean - $host_mean}]
  set step [expr {$stages ? ($host_mean - $host_start) / $stages : 0.1}]
  if {!$stages} {
    set host_start $host_mean
  }
  set more [expr {int(round($gap / $step))}]
  puts [format "host_clk balance, pass %d: core_clk registers at %.3f ns, host_clk at %.3f ns, %d stages, %d more" \
    $pass $core_mean $host_mean $stages $more]
  if {$more <= 0} break
  set loads {}
  foreach iterm [$chain_end getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  for {set index 0} {$index < $more} {incr index} {
    incr stages
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "host_clock_delay_$stages"]
    $buffer setLocation $chain_x $chain_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "host_clock_delay_${stages}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $chain_end
    [$buffer findITerm X] connect $net
    set chain_end $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $chain_end
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Setup repair at placement strung chains of small buffers on side paths, up to 2.8 ns of them
# on one clock-gate enable, so they go before the repair here
set chains {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    lappend chains [$inst getName]
  }
}
if {[llength $chains]} {
  remove_buffers {*}$chains
  puts "Removed [llength $chains] buffers of earlier setup repair"
}
estimate_parasitics -placement

# The cloned clock gates share their enables, so those nets are longer now
repair_design -slew_margin 15 -cap_margin 15 -verbose
estimate_parasitics -placement

# Setup in functional mode, as at placement, then hold with the enables free so that shift paths
# get their hold buffers too. The setup repair stops after 400 moves, since on the first trees
# it stayed at -0.41 ns from the 60th move to past the 1,200th. Both corners are loaded, so hold is repaired at slow and fast at once.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.2 -max_iterations 400 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Hold buffers crowd the SRAM channels, so legalization may move cells farther than its default
if {[catch {detailed_placement} message]} {
  puts "Legalization with the default reach failed ($message), trying a wider one"
  detailed_placement -max_displacement {600 120}
}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
