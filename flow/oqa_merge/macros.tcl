# ==============================================================================
# macros.tcl : store and address table beside the AXI logic
# ==============================================================================

# Both memories stand R0 against the east core edge, their pin edges facing
# west into the logic. The address table sits above the AXI pins and the
# merged-count store below them, leaving the AXI output logic between them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_right  [expr { double([$core xMax]) / $dbu }]
set core_middle [expr { double([$core yMin] + [$core yMax]) / 2 / $dbu }]

proc snap { value grid } {
  expr { round($value / $grid) * $grid }
}

proc find_memory { block master_name } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      return $inst
    }
  }
  utl::error FLW 841 "Merge macros: no instance of $master_name."
}

set table [find_memory $block fakeram7_128x64]
set store [find_memory $block fakeregfile_128x64]

set axi_gap 12.96

set table_width [expr { double([[$table getMaster] getWidth]) / $dbu }]
set table_y     [snap [expr { $core_middle + $axi_gap / 2 }] 2.16]
place_macro -macro_name [$table getName] -orientation R0 -exact \
  -location [list [expr { $core_right - $table_width }] $table_y]
$table setPlacementStatus FIRM

set store_width  [expr { double([[$store getMaster] getWidth]) / $dbu }]
set store_height [expr { double([[$store getMaster] getHeight]) / $dbu }]
set store_y      [snap [expr { $core_middle - $axi_gap / 2 - $store_height }] 2.16]
place_macro -macro_name [$store getName] -orientation R0 -exact \
  -location [list [expr { $core_right - $store_width }] $store_y]
$store setPlacementStatus FIRM
