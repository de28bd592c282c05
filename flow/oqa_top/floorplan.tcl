# ==============================================================================
# floorplan.tcl : top partitions, band and pins
# ==============================================================================

# The slices form a 2 x 2 block west of the merge, the northern two upright
# and the southern two mirrored about the x axis, so that every slice has its
# pipe pins on a die edge and its clock and link pins on the band between
# them. The merge stands against the east core edge, centred on the band. The
# west column takes what the outline leaves.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um { value } {
  expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }
}

proc snap { value grid } {
  expr { round($value / $grid) * $grid }
}

set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
proc partitions_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

set slices [partitions_of $block oqa_slice]
set merges [partitions_of $block oqa_merge]
if { [llength $slices] != 4 || [llength $merges] != 1 } {
  utl::error FLW 851 "Top floorplan: [llength $slices] slices and [llength $merges] merge partitions found, 4 and 1 expected."
}
set merge [lindex $merges 0]

set slice_width  [um [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [um [[[lindex $slices 0] getMaster] getHeight]]
set merge_width  [um [[$merge getMaster] getWidth]]
set merge_height [um [[$merge getMaster] getHeight]]

# Channels between partitions carry no rows at this width, only top routing
# on M6 and M7 over them.
set channel 2.16

# The partitions stand back from the north, south and east core edges, so
# that rows between them and the die's pins take the port buffers.
set edge_rows 4.32

set merge_x [expr { $core_right - $edge_rows - $merge_width }]
set merge_y [snap [expr { ($core_bottom + $core_top - $merge_height) / 2 }] 2.16]
place_macro -macro_name [$merge getName] -location [list $merge_x $merge_y] -orientation R0 -exact

set east_x  [expr { $merge_x - $channel - $slice_width }]
set west_x  [expr { $east_x - $channel - $slice_width }]
set north_y [expr { $core_top - $edge_rows - $slice_height }]
set south_y [expr { $core_bottom + $edge_rows }]

set band_height [expr { $north_y - $south_y - $slice_height }]
set west_width  [expr { $west_x - $core_left }]
if { $band_height < 20 || $west_width < 10 } {
  utl::error FLW 852 [format "Top floorplan: band %.1f um and west column %.1f um leave no room." \
    $band_height $west_width]
}

set placements [list \
  [lindex $slices 0] $west_x $north_y R0 \
  [lindex $slices 1] $east_x $north_y R0 \
  [lindex $slices 2] $west_x $south_y MX \
  [lindex $slices 3] $east_x $south_y MX]
foreach {slice x y orientation} $placements {
  place_macro -macro_name [$slice getName] -location [list $x $y] -orientation $orientation -exact
}
foreach inst [concat $slices [list $merge]] {
  $inst setPlacementStatus FIRM
}

utl::info FLW 853 [format "Top floorplan: band %.2f um tall, west column %.2f um wide, channels %.2f um." \
  $band_height $west_width $channel]

# ------------------------------------------------------------------------------
# Command station beside the merge
# ------------------------------------------------------------------------------
# The station's output side loads its 57 data flops from the merge's
# cmd_ready. Placed freely it sat in the west column, and cmd_ready crossed
# the band to 64 enables, 38.0 ps short at placement (run place-12). In the
# band's east end the long wire is on the command inputs, which arrive from
# flops outside and feed one flop each.
set station_region [odb::dbRegion_create $block cmd_station_region]
set dbu [$block getDbUnitsPerMicron]
odb::dbBox_create $station_region \
  [expr { round(($merge_x - $channel - 30.0) * $dbu) }] [expr { round(($south_y + $slice_height) * $dbu) }] \
  [expr { round(($merge_x - $channel) * $dbu) }] [expr { round(($south_y + $slice_height + $band_height) * $dbu) }]
set station_group [odb::dbGroup_create $station_region cmd_station_group]
set station_cells 0
foreach inst [$block getInsts] {
  if { [string match u_cmd_station.* [$inst getName]] } {
    $station_group addInst $inst
    incr station_cells
  }
}
utl::info FLW 856 "Top floorplan: $station_cells command station cells held beside the merge."

# ------------------------------------------------------------------------------
# Pins over partition pins
# ------------------------------------------------------------------------------
# Pipe and AXI ports stand straight across the die edge from the partition
# pin that their net reaches, on the same track. M3 pins of a slice get an M7
# pin above them and M2 pins of the merge an M6 pin beside them, so the top
# keeps its pins on M5 and M7, or M4 and M6.
set track_offset [dict create M4 0.012 M5 0.012 M6 0.016 M7 0.016]
set track_pitch  [dict create M4 0.048 M5 0.048 M6 0.064 M7 0.064]
set top_layer    [dict create M2 M6 M3 M7 M4 M4 M5 M5]

proc partition_pin { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return {}
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
      set box   [$iterm getBBox]
      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      return [list [[$shape getTechLayer] getName] \
        [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return {}
}

set die_left   [um [$die xMin]]
set die_right  [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top    [um [$die yMax]]

set aligned 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match pipe_* $name] && ![string match axi_* $name] } {
    continue
  }
  set pin [partition_pin $bterm]
  if { $pin == {} } {
    utl::error FLW 854 "Top floorplan: port $name reaches no partition pin."
  }
  lassign $pin layer x y
  set layer  [dict get $top_layer $layer]
  set offset [dict get $track_offset $layer]
  set pitch  [dict get $track_pitch $layer]
  set x [um $x]
  set y [um $y]
  if { [string match axi_* $name] } {
    set y [expr { $offset + round(($y - $offset) / $pitch) * $pitch }]
    set x $die_right
  } else {
    set x [expr { $offset + round(($x - $offset) / $pitch) * $pitch }]
    set y [expr { $y > ($die_bottom + $die_top) / 2 ? $die_top : $die_bottom }]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr aligned
}

# ------------------------------------------------------------------------------
# West edge pins
# ------------------------------------------------------------------------------
# The clock pin sits at the band's middle, where the H-tree trunk starts east.
# Command, APB, resets and scan share the band's height around it.
set band_middle [expr { $south_y + $slice_height + $band_height / 2 }]
set clock_y [expr { 0.012 + round(($band_middle - 0.012) / 0.048) * 0.048 }]
place_pin -pin_name clk -layer M4 -location [list $die_left $clock_y] -force_to_die_boundary

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set west_ports [port_names {cmd_* apb_* pclk rst_n presetn scan_* test_mode}]
set_io_pin_constraint -pin_names $west_ports -region [format "left:%.3f-%.3f" \
  [expr { $band_middle - $band_height / 2 + 1 }] [expr { $band_middle + $band_height / 2 - 1 }]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2

utl::info FLW 855 "Top floorplan: $aligned pipe and AXI pins across from their partition pins."
