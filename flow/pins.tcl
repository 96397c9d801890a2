# Pins by edge: receive and corrected on the west, transmit on the north, host and static controls on the south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc bus {name width {descending 0}} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  if {$descending} {
    set bits [lreverse $bits]
  }
  return $bits
}

proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    if {$a ne ""} { lappend merged $a }
    if {$b ne ""} { lappend merged $b }
  }
  return $merged
}

# Pins go on the tracks of their layer, evenly spread between two points along the edge
proc place_row {names edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_height [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      north { set layer Metal2; set x [expr {round($along / 0.48) * 0.48}]; set y $die_height; set size {0.2 1.0} }
      south { set layer Metal2; set x [expr {round($along / 0.48) * 0.48}]; set y 0.0; set size {0.2 1.0} }
      west { set layer Metal3; set x 0.0; set y [expr {round($along / 0.42) * 0.42}]; set size {1.0 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    incr index
  }
}

# The SRAM column takes the east of the core, so pins stay over the logic
set sram_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_width [expr {max($sram_width, double([$master getWidth]) / $dbu)}]
  }
}
set logic_left [expr {$core_left + 20.0}]
set logic_right [expr {$core_right - $sram_width - 20.0}]
set logic_middle [expr {($logic_left + $logic_right) / 2.0}]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]

# receive and corrected, bit by bit so that each input register sits beside its output register
set receive [concat rx_valid [bus rx_branch 3 1] [bus rx_i 16 1] [bus rx_q 16 1]]
set corrected [concat rxc_valid [bus rxc_branch 3 1] [bus rxc_i 16 1] [bus rxc_q 16 1]]
set west [interleave $receive $corrected]
set west_span [expr {min(10.0 * ([llength $west] - 1), $core_top - $core_bottom - 40.0)}]
place_row [lreverse $west] west [expr {$core_middle - $west_span / 2}] [expr {$core_middle + $west_span / 2}]

# transmit
set north [concat tx_valid [bus tx_branch 3] [bus tx_i 16] [bus tx_q 16]]
set north_span [expr {min(20.0 * ([llength $north] - 1), $logic_right - $logic_left)}]
place_row $north north [expr {$logic_middle - $north_span / 2}] [expr {$logic_middle + $north_span / 2}]

# AXI channels from the west, then the static controls nearest the die's middle
set host [concat \
  s_axi_awvalid s_axi_awready [bus s_axi_awaddr 16] \
  s_axi_wvalid s_axi_wready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bus s_axi_araddr 16] \
  s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] [bus s_axi_rresp 2]]
set static [concat [bus scan_in 8] scan_en test_mode core_rst_n core_clk host_clk host_rst_n [bus scan_out 8]]
set south_step [expr {($logic_right - $logic_left) / ([llength $host] + [llength $static] + 4)}]
set static_left [expr {$logic_right - $south_step * ([llength $static] - 1)}]
place_row $host south $logic_left [expr {$static_left - 5 * $south_step}]
place_row $static south $static_left $logic_right

# Every port must have been named above
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "Port [$bterm getName] has no edge in pins.tcl"
  }
}
