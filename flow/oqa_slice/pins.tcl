# ==============================================================================
# pins.tcl : slice pins, pipes outside and links inside
# ==============================================================================

# The top keeps release 1.1's layout, so the pins are placed where that
# release's LEF has them, and the placement below stands only for a new
# partition.
if { [info exists ::env(PINS_LEF)] && $::env(PINS_LEF) ne "" } {
  source $::env(COMMON_DIR)/pins_from_lef.tcl
  return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set left  [expr { double([$die xMin]) / $dbu }]
set right [expr { double([$die xMax]) / $dbu }]
set width [expr { $right - $left }]

proc port_names { pattern } {
  lmap port [get_ports $pattern] { get_full_name $port }
}

# ------------------------------------------------------------------------------
# Pipe links on the outer edge, one lane column each
# ------------------------------------------------------------------------------
# Each pipe's pins are spread evenly over its column in port order, M5 and M3
# in turn, so that same-layer neighbours stand eight tracks or more apart.
set pipes        8
set column_width [expr { $width / $pipes }]
set edge_gap     0.5
set top_edge     [expr { double([$die yMax]) / $dbu }]
set track_offset [dict create M3 0.009 M5 0.012]
set track_pitch  [dict create M3 0.036 M5 0.048]

for { set pipe 0 } { $pipe < $pipes } { incr pipe } {
  set names [list "pipe_valid\[$pipe\]" "pipe_ready\[$pipe\]"]
  for { set bit 0 } { $bit < 7 } { incr bit } {
    lappend names "pipe_slot\[[expr { 7 * $pipe + $bit }]\]"
  }
  for { set bit 0 } { $bit < 64 } { incr bit } {
    lappend names "pipe_mask\[[expr { 64 * $pipe + $bit }]\]"
  }
  for { set bit 0 } { $bit < 2 } { incr bit } {
    lappend names "pipe_marker\[[expr { 2 * $pipe + $bit }]\]"
  }

  set begin [expr { $left + $pipe * $column_width + $edge_gap }]
  set step  [expr { ($column_width - 2 * $edge_gap) / [llength $names] }]
  set index 0
  foreach name $names {
    set layer [expr { $index % 2 ? "M3" : "M5" }]
    set offset [dict get $track_offset $layer]
    set pitch  [dict get $track_pitch $layer]
    set x [expr { $begin + ($index + 0.5) * $step }]
    set x [expr { $offset + round(($x - $offset) / $pitch) * $pitch }]
    place_pin -pin_name $name -layer $layer -location [list $x $top_edge] -force_to_die_boundary
    incr index
  }
}

# ------------------------------------------------------------------------------
# Inner edge toward the band
# ------------------------------------------------------------------------------
# Clock and reset sit at the middle under the tap and the partial link on the
# east half toward the merge. Scan and test pins take the west end, nearest
# the top's scan pins on the die's west edge, because their paths must still
# meet 30% of the core clock in functional mode. The error pulses fill the
# west half between them.
set middle [expr { $left + $width / 2 }]

proc bottom_region { begin end } {
  format "bottom:%.3f-%.3f" $begin $end
}

set_io_pin_constraint -pin_names {clk rst_n} \
  -region [bottom_region [expr { $middle - 3 }] [expr { $middle + 3 }]]

set_io_pin_constraint -pin_names [port_names part_*] \
  -region [bottom_region [expr { $middle + 5 }] [expr { $right - 4 }]]

set_io_pin_constraint -pin_names [concat scan_en test_mode [port_names scan_in*] [port_names scan_out*]] \
  -region [bottom_region [expr { $left + 4 }] [expr { $left + 12 }]]

set_io_pin_constraint -pin_names [port_names err_*] \
  -region [bottom_region [expr { $left + 14 }] [expr { $middle - 5 }]]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Pins on every other M5 track left the top's router with M6 landings too
# close at their ends (ten violations along the slices' inner edges), so the
# placed pins stand four tracks apart.
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2 -min_distance 4 -min_distance_in_tracks
