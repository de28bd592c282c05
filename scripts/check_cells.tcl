# ==============================================================================
# check_cells.tcl : hold buffer area and SLVT share of a level
# ==============================================================================

foreach name {CHECK_CELLS_LEVEL CHECK_CELLS_LAYOUT} {
  if { ![info exists ::env($name)] } {
    puts "CELLS FAIL $name is not set"
    exit 2
  }
}
set level  $::env(CHECK_CELLS_LEVEL)
set layout $::env(CHECK_CELLS_LAYOUT)

# The limits may be tightened from the environment, to see each check fail.
set hold_limit [expr { [info exists ::env(CHECK_CELLS_HOLD_LIMIT)] ? $::env(CHECK_CELLS_HOLD_LIMIT) : 7.0 }]
set slvt_limit [expr { [info exists ::env(CHECK_CELLS_SLVT_LIMIT)] ? $::env(CHECK_CELLS_SLVT_LIMIT) : 28.0 }]

proc give_up { reason } {
  puts "CELLS $::level FAIL cannot compute: $reason"
  exit 2
}

proc figure { name value { format %.2f } } {
  puts [format "CELLS %s %-22s $format" $::level $name $value]
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
if { ![file readable $layout] } {
  give_up "$layout is missing"
}
# A DEF needs its LEF views, which CHECK_CELLS_LEFS lists.
if { [file extension $layout] eq ".def" } {
  foreach lef $::env(CHECK_CELLS_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
if { $block eq "NULL" || [$block getName] ne $level } {
  give_up "$layout holds no block named $level"
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
# Fill, decap and tap cells are left out of both counts, as are macros and
# partitions. OpenROAD's hold repair names each buffer it inserts hold<N>.
set cells      0
set cell_area  0.0
set hold_cells 0
set hold_area  0.0
set slvt_cells 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2 }]
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    incr hold_cells
    set hold_area [expr { $hold_area + $area }]
    dict incr hold_masters [$master getName]
  }
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt_cells
  }
}
if { $cells == 0 || $cell_area <= 0.0 } {
  give_up "no standard cells in $layout"
}

set hold_percent [expr { 100.0 * $hold_area / $cell_area }]
set slvt_percent [expr { 100.0 * $slvt_cells / $cells }]
figure cells          $cells %d
figure cell_area_um2  $cell_area
figure hold_buffers   $hold_cells %d
figure hold_area_um2  $hold_area
figure hold_percent   $hold_percent
figure slvt_cells     $slvt_cells %d
figure slvt_percent   $slvt_percent
foreach { name count } [lrange [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] 0 15] {
  puts [format "CELLS %s hold master %-22s %d" $level $name $count]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set failures {}
if { $hold_percent >= $hold_limit } {
  lappend failures [format "hold buffers take %.2f%% of cell area, limit under %.2f%%" $hold_percent $hold_limit]
}
if { $slvt_percent > $slvt_limit } {
  lappend failures [format "SLVT cells are %.2f%% of cells, limit %.2f%%" $slvt_percent $slvt_limit]
}
foreach failure $failures {
  puts "CELLS $level FAIL $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "CELLS $level PASS"
exit 0
