# Global-route capacity by layer, and antenna diodes at the SRAM pins

# Metal2 holds most pin access, so it keeps the most room. Detailed routing took half the time of a flat 0.2.
# The coefficient channel's mouth is the crowded spot on Metal3 and Metal5. With 0.15 on the upper layers
# 12 of its tiles stayed one track over, and with the correlator's larger pass queue 0.1 left 62 Metal5
# and 7 Metal3 overflows, although Metal4 and Metal5 carry under a quarter of their capacity over the
# die. Metal3 at 0.45 routed, but the repair's buffers there then stopped the incremental route
# (GRT-0232, which asked for 0.17). The flight list of 16 brings the history words into the channel's
# mouth, where 0.2 left five tiles one track over on Metal5, so Metal3 keeps 0.15.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0

# The tree builder gives its nets double spacing. With the flight list of 16 the incremental route
# after hold repair then stopped at GRT-0183 (heap underflow in the 3D maze router) on a net at the
# coefficient channel's mouth, where the router had already dropped the rule on clock nets, and a
# full route after that failure stopped at GRT-0172. The rule is taken off every net, so that the
# clock nets keep their width and take the layer's own spacing.
set spaced_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr spaced_nets
  }
}
puts "Took the double-spacing rule off $spaced_nets nets"

# The SRAM abstracts carry no antenna values, so check_antennas can't see a long net into a macro
# input or from a macro output to a gate. Every such net gets a diode beside its macro pin or gate.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {block master iterm index} {
  set box [$iterm getBBox]
  set diode [odb::dbInst_create $block $master "sram_antenna_$index"]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    if {[$iterm isInputSignal]} {
      add_diode $block $diode_master $iterm [incr diodes]
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getInst] isBlock]} continue
      add_diode $block $diode_master $load [incr diodes]
    }
  }
}
puts "Placed $diodes antenna diodes at SRAM pins and the gates they drive"
global_connect

# The accumulator pair's channel is full, so legalization may have to reach further there
if {[catch {detailed_placement} message]} {
  puts "Legalization with the default reach failed ($message), trying a wider one"
  detailed_placement -max_displacement {1000 200}
}
check_placement -verbose
