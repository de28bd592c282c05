# ==============================================================================
# outline.tcl : die and core from cell and macro area
# ==============================================================================

# initialize_floorplan -utilization leaves macros out of the area, which puts
# a partition with eight banks near 93% once they are placed. The outline is
# sized here instead, on cells, memories and partitions alike, or taken from
# PINS_LEF, and handed to the floorplan step as DIE_AREA and CORE_AREA.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Area of the netlist
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The aspect ratio is the die's height over its width. Heights step by 2.16 um,
# which holds whole rows and M4 tracks, and widths by 0.432 um, which holds
# whole sites and M5 tracks.
set utilization [expr { $::env(OUTLINE_UTILIZATION) / 100.0 }]
set aspect      $::env(OUTLINE_ASPECT_RATIO)
set margin      $::env(OUTLINE_MARGIN)

set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set ratio     [expr { 1.0 / $aspect }]
set b         [expr { 2.0 * $margin * ($ratio + 1.0) }]
set c         [expr { 4.0 * $margin * $margin - $core_area }]
set height    [expr { ($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio) }]

set height [expr { round($height / 2.16) * 2.16 }]
set width  [expr { round($ratio * $height / 0.432) * 0.432 }]

# Under the kept top, a partition keeps the outline of the LEF that its pins
# come from, since the top was laid out around that outline.
if { [info exists ::env(PINS_LEF)] && $::env(PINS_LEF) ne "" } {
  set lef [open $::env(PINS_LEF)]
  set text [read $lef]
  close $lef
  if { ![regexp "MACRO $::env(DESIGN_NAME)\\s.*?SIZE (\\S+) BY (\\S+) ;" $text -> width height] } {
    utl::error FLW 832 "No SIZE of $::env(DESIGN_NAME) in $::env(PINS_LEF)."
  }
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $width - $margin }] [expr { $height - $margin }]]

set core_result [expr { ($width - 2 * $margin) * ($height - 2 * $margin) }]
utl::info FLW 831 [format "Outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, %.1f%% of the core." \
  $cell_area $macro_area $width $height [expr { 100.0 * ($cell_area + $macro_area) / $core_result }]]
