# SRAM column on the east edge, history, coefficient and accumulator pairs from north to south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "SRAM $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macros sit on whole rows, so that the rows cut around them stay whole
proc on_row {y} {
  set rows [expr {floor(($y - $::row_origin) / 3.78 + 1e-6)}]
  return [expr {$::row_origin + $rows * 3.78}]
}

proc place_sram {inst x y orientation} {
  set y [on_row $y]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
  return $y
}
set ::row_origin $core_bottom

# In each pair the upper macro is R0 and the lower one MX, so both pin edges face the shared channel
set channel 150.0
set gap_least 22.5
set hist_upper [find_sram *hist_bank0*]
set hist_lower [find_sram *hist_bank1*]
set coef_upper [find_sram *coef_bank0*]
set coef_lower [find_sram *coef_bank1*]
set acc_upper [find_sram *acc_bank_i*]
set acc_lower [find_sram *acc_bank_q*]
lassign [size_of $hist_upper] wide_width wide_height
lassign [size_of $acc_upper] acc_width acc_height

set pairs_height [expr {2 * (2 * $wide_height + $channel)}]
set acc_pair_height [expr {2 * $acc_height + $channel}]
set column_height [expr {$pairs_height + $acc_pair_height + 2 * $gap_least}]
set core_height [expr {$core_top - $core_bottom}]
set wide_x [expr {$core_right - $wide_width}]

if {$core_height >= $column_height} {
  # The pairs stay close, since cells between them would reach the channels only around the macros.
  # Spare height goes to both ends of the column, where it joins the logic to the west. Row snapping
  # lowers each macro by up to a row, which the first pass measures and the second takes back.
  set heights [list $wide_height $wide_height $wide_height $wide_height $acc_height $acc_height]
  set spacings [list 0 $channel $gap_least $channel $gap_least $channel]
  set top [expr {$core_top - ($core_height - $column_height) / 2}]
  for {set pass 0} {$pass < 2} {incr pass} {
    set bottoms {}
    set bottom $top
    foreach height $heights spacing $spacings {
      set bottom [on_row [expr {$bottom - $spacing - $height}]]
      lappend bottoms $bottom
    }
    set deficit [expr {$core_bottom - $bottom}]
    if {$deficit > 0} {
      set top [expr {$top + ceil($deficit / 3.78 - 1e-6) * 3.78}]
    }
  }
  if {[lindex $bottoms 0] + $wide_height > $core_top || [lindex $bottoms end] < $core_bottom} {
    error "Column of [format %.1f $column_height] um does not fit the core of [format %.1f $core_height] um"
  }
  set acc_x [expr {$core_right - $acc_width}]
  foreach inst [list $hist_upper $hist_lower $coef_upper $coef_lower $acc_upper $acc_lower] \
      x [list $wide_x $wide_x $wide_x $wide_x $acc_x $acc_x] \
      orientation {R0 MX R0 MX R0 MX} bottom $bottoms {
    place_sram $inst $x $bottom $orientation
  }
} else {
  # A short core takes the accumulators out of the column, side by side along the south edge with their pins up
  set bottom [place_sram $hist_upper $wide_x [expr {$core_top - $wide_height}] R0]
  set bottom [place_sram $hist_lower $wide_x [expr {$bottom - $channel - $wide_height}] MX]
  set bottom [place_sram $coef_upper $wide_x [expr {$bottom - $gap_least - $wide_height}] R0]
  set bottom [place_sram $coef_lower $wide_x [expr {$bottom - $channel - $wide_height}] MX]
  if {$bottom - $gap_least < $core_bottom + $acc_height} {
    error "Core of [format %.1f $core_height] um leaves no room for the accumulators below the column"
  }
  place_sram $acc_lower [expr {$core_right - $acc_width}] $core_bottom MX
  place_sram $acc_upper [expr {$core_right - 2 * $acc_width - $channel}] $core_bottom MX
}

# Halos keep cells off the macro edges
set halo 10.0
set srams [list $hist_upper $hist_lower $coef_upper $coef_lower $acc_upper $acc_lower]
foreach inst $srams {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
# The spare ends of a full column and the gaps between pairs face only macro backs, so they take no
# cells: a cell there could reach the channels only around the macros
if {[[$acc_lower getBBox] yMin] > [$core yMin]} {
  set margin [expr {round($halo * $dbu)}]
  set north [$hist_upper getBBox]
  odb::dbBlockage_create $block [expr {[$north xMin] - $margin}] [$north yMax] [$core xMax] [$core yMax]
  set south [$acc_lower getBBox]
  odb::dbBlockage_create $block [expr {[$south xMin] - $margin}] [$core yMin] [$core xMax] [$south yMin]
}
foreach {upper lower} [list $hist_lower $coef_upper $coef_lower $acc_upper] {
  set top [[$upper getBBox] yMin]
  set bottom [[$lower getBBox] yMax]
  if {$top > $bottom && $top - $bottom < 60 * $dbu} {
    set left [expr {min([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
    odb::dbBlockage_create $block $left $bottom [[$upper getBBox] xMax] $top
  }
}

# Each pair's channel east of its mouth takes mostly the macros' own capture and skid registers. The
# placer counts wire length straight through the macros, so without a limit it filled the far end
# of the coefficient channel with correlator and lane logic whose nets then had to leave through
# the mouth, and global routing overflowed at the coefficient pins.
foreach {upper lower} [list $hist_upper $hist_lower $coef_upper $coef_lower $acc_upper $acc_lower] {
  set top [[$upper getBBox] yMin]
  set bottom [[$lower getBBox] yMax]
  set left [expr {max([[$lower getBBox] xMin], [[$upper getBBox] xMin]) + round(250 * $dbu)}]
  if {$top > $bottom} {
    set channel_limit [odb::dbBlockage_create $block $left $bottom [$core xMax] $top]
    $channel_limit setMaxDensity 30
  }
}

# The mouth of each channel, its first 250 um, carries every net of the pair's pins out to the west.
# With the flight list of 16 (run R4) the placer filled the coefficient mouth to 60 to 85% with
# correlator registers (u_corr.flight_word, 95 of them inside it), whose nets only pass by there.
# Global routing then overflowed on Metal5 at the coefficient pins, the buffers that the ECO put on
# the coefficient outputs were legalized up to 190 um from their pins, and A_DOUT[10] of coef_bank1
# rose to 126 fF. A limit of 45% keeps room there for the pair's own registers and buffers.
foreach {upper lower} [list $hist_upper $hist_lower $coef_upper $coef_lower $acc_upper $acc_lower] {
  set top [[$upper getBBox] yMin]
  set bottom [[$lower getBBox] yMax]
  set left [expr {max([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
  if {$top > $bottom} {
    set mouth_limit [odb::dbBlockage_create $block $left $bottom [expr {$left + round(250 * $dbu)}] $top]
    $mouth_limit setMaxDensity 45
  }
}
