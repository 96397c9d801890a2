# SRAM column on the east edge: history pair at the north, coefficients in the middle, accumulators at the south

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
proc place_sram {inst x y orientation {rounding floor}} {
  set rows [expr {($y - $::row_origin) / 3.78}]
  set rows [expr {$rounding eq "floor" ? floor($rows + 1e-6) : ceil($rows - 1e-6)}]
  set y [expr {$::row_origin + $rows * 3.78}]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
  return $y
}
set ::row_origin $core_bottom

# In each pair the upper macro is R0 and the lower one MX, so both pin edges face the shared channel
set channel 90.0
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

set hist_bottom [place_sram $hist_upper $wide_x [expr {$core_top - $wide_height}] R0]
set hist_bottom [place_sram $hist_lower $wide_x [expr {$hist_bottom - $channel - $wide_height}] MX]

if {$core_height >= $column_height} {
  # Accumulators from the south edge up, coefficients midway in what is left
  set acc_x [expr {$core_right - $acc_width}]
  place_sram $acc_lower $acc_x $core_bottom MX
  set acc_top [expr {[place_sram $acc_upper $acc_x [expr {$core_bottom + $acc_height + $channel}] R0 ceil] + $acc_height}]
  set coef_top [expr {($hist_bottom + $acc_top + 2 * $wide_height + $channel) / 2}]
  set coef_bottom [place_sram $coef_upper $wide_x [expr {$coef_top - $wide_height}] R0]
  place_sram $coef_lower $wide_x [expr {$coef_bottom - $channel - $wide_height}] MX
} else {
  # A short core takes the accumulators out of the column, side by side along the south edge with their pins up
  set coef_bottom [place_sram $coef_upper $wide_x [expr {$hist_bottom - $gap_least - $wide_height}] R0]
  set coef_bottom [place_sram $coef_lower $wide_x [expr {$coef_bottom - $channel - $wide_height}] MX]
  if {$coef_bottom - $gap_least < $core_bottom + $acc_height} {
    error "Core of [format %.1f $core_height] um leaves no room for the accumulators below the column"
  }
  place_sram $acc_lower [expr {$core_right - $acc_width}] $core_bottom MX
  place_sram $acc_upper [expr {$core_right - 2 * $acc_width - $channel}] $core_bottom MX
}

# Halos keep cells off the macro edges, and the gaps between pairs face only macro backs, so they take no cells
set halo 10.0
set srams [list $hist_upper $hist_lower $coef_upper $coef_lower $acc_upper $acc_lower]
foreach inst $srams {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
foreach {upper lower} [list $hist_lower $coef_upper $coef_lower $acc_upper] {
  set top [[$upper getBBox] yMin]
  set bottom [[$lower getBBox] yMax]
  if {$top > $bottom && $top - $bottom < 60 * $dbu} {
    set left [expr {min([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
    odb::dbBlockage_create $block $left $bottom [[$upper getBBox] xMax] $top
  }
}
