# SRAM clock pins leave the register tree before it is built

# The macros take their clock from a short branch of their own after the tree, about a register
# tree's insertion delay ahead of their channel flops. Their inputs need 0.8 to 1.0 ns of hold at
# the slow corner, and the read path gains the same time.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::pimc_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ne "A_CLK" && $pin ne "B_CLK"} continue
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/$pin has no clock"
    }
    if {[[$iterm getNet] getName] ne [$clock_net getName]} {
      error "[$inst getName]/$pin is on [[$iterm getNet] getName], not on the core_clk port"
    }
    lappend ::pimc_sram_clock_pins [list [$inst getName] $pin]
    $iterm disconnect
  }
}
puts "Took [llength $::pimc_sram_clock_pins] SRAM clock pins off the register tree"

# Clock gates by region
# Synthesis gives each shared enable one gate wherever its registers lie, and one enable can reach
# registers across half the die. A gate whose registers spread beyond a region is cloned, each
# clone takes the registers of one region and sits at their centroid, so that no gated subtree is
# deep and the enables of the clones are the same net.
set gate_max_sinks 64
set gate_max_span [expr {300 * [$block getDbUnitsPerMicron]}]

proc sink_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_region {sinks max_sinks max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_center $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 8 || ([llength $sinks] <= $max_sinks && $width + $height <= $max_span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap sink $sinks {list $sink [lindex [sink_center $sink] $axis]}]]
  set half [expr {[llength $ordered] / 2}]
  set low [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $ordered $half end] {lindex $entry 0}]
  return [concat [split_region $low $max_sinks $max_span] [split_region $high $max_sinks $max_span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} continue
  set regions [split_region $sinks $gate_max_sinks $gate_max_span]
  set index 0
  foreach region $regions {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region_$index"]
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_region_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $region {
        $sink disconnect
        $sink connect $net
      }
      incr clones
    }
    set x 0
    set y 0
    foreach sink $region {
      lassign [sink_center $sink] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $clone setLocation [expr {$x / [llength $region]}] [expr {$y / [llength $region]}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
global_connect
detailed_placement
puts "Clock gates: [llength $gates] from synthesis, $clones clones by region, each at its registers' centroid"
