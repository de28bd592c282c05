# ==============================================================================
# macros.tcl : lane banks in one row across the slice
# ==============================================================================

# Bank k stands in lane column k. Even banks are MY with their pin edge east,
# odd banks R0 with their pin edge west, so neighbouring banks stand back to
# back and each pair of lanes shares the channel between their pin edges. The
# outer banks are flush with the core edge, so no short row is left beside
# them without a tap.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr { double([$core xMin]) / $dbu }]
set core_right  [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]

proc snap { value grid } {
  expr { round($value / $grid) * $grid }
}

# ------------------------------------------------------------------------------
# Banks in lane order
# ------------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
set lanes [llength $banks]
if { $lanes < 3 || $lanes > 8 } {
  utl::error FLW 821 "Slice macros: $lanes lane banks found, 3 to 8 expected."
}

set bank_master [[lindex $banks 0 1] getMaster]
set bank_width  [expr { double([$bank_master getWidth]) / $dbu }]
set bank_height [expr { double([$bank_master getHeight]) / $dbu }]

# ------------------------------------------------------------------------------
# Row height
# ------------------------------------------------------------------------------
# The row stands on the inner edge of the core. The tracker and the close
# engine then sit above it beside the skid buffers and popcounts, so the
# reuse wait's lookups of the pending and ended bits never cross the row.
# Nets to the inner edge's pins pass over the banks on M5, since the banks
# block only M1 to M4.
set row_y $core_bottom

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set column_width [expr { ($core_right - $core_left) / $lanes }]

for { set lane 0 } { $lane < $lanes } { incr lane } {
  set name [lindex $banks $lane 0]
  if { $lane % 2 == 0 } {
    set x [expr { $core_left + $lane * $column_width }]
    if { $lane > 0 } {
      set x [snap $x 0.432]
    }
    set orientation MY
  } else {
    set boundary [expr { $core_left + ($lane + 1) * $column_width }]
    if { $lane < $lanes - 1 } {
      set boundary [snap $boundary 0.432]
    }
    set x [expr { $boundary - $bank_width }]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $row_y] -orientation $orientation -exact
  [lindex $banks $lane 1] setPlacementStatus FIRM
}
