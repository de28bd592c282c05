# ==============================================================================
# pins.tcl : merge pins, links west and AXI east
# ==============================================================================

# The top keeps release 1.1's layout, so the pins are placed where that
# release's LEF has them, and the placement below stands only for a new
# partition.
if { [info exists ::env(PINS_LEF)] && $::env(PINS_LEF) ne "" } {
  source $::env(COMMON_DIR)/pins_from_lef.tcl
  return
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set bottom [expr { double([$die yMin]) / $dbu }]
set top    [expr { double([$die yMax]) / $dbu }]
set middle [expr { ($bottom + $top) / 2 }]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc edge_region { edge center span } {
  format "%s:%.3f-%.3f" $edge [expr { $center - $span / 2 }] [expr { $center + $span / 2 }]
}

# ------------------------------------------------------------------------------
# West edge, toward the band
# ------------------------------------------------------------------------------
# The merge is centred on the band, so every link from the stations enters
# within the band's height. The partial links hold the middle, with command,
# register file, clock and scan on either side.
set_io_pin_constraint -pin_names [port_names part_*] -region [edge_region left $middle 24]
set_io_pin_constraint -pin_names [port_names {cmd_* clk rst_n scan_* test_mode}] \
  -region [edge_region left [expr { $middle + 18 }] 12]
set_io_pin_constraint -pin_names [port_names {cfg_* sts_*}] \
  -region [edge_region left [expr { $middle - 18 }] 12]

# ------------------------------------------------------------------------------
# East edge, AXI4 write between the store and the address table
# ------------------------------------------------------------------------------
set_io_pin_constraint -pin_names [port_names axi_*] -region [edge_region right $middle 18]

place_pins -hor_layers {M2 M4} -ver_layers {M3 M5} -corner_avoidance 2
