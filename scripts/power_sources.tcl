# ==============================================================================
# power_sources.tcl : bump feed points for the top's drop analysis
# ==============================================================================

# Run in openroad or the router on the top's DEF or database:
#   SOURCES_DESIGN=build/.../6_final.def SOURCES_LEFS="slice.lef merge.lef" \
#     SOURCES_OUTPUT=build/oqa_top/power_sources.toml \
#     openroad -exit -no_splash scripts/power_sources.tcl
# The output is the [power] sources table of the top's sign-off configuration.
# Each rail has its bumps on a square grid, the ground grid offset by half a
# pitch in both directions, and each bump feeds the M9 straps of its own net
# wherever they cross its pad, at points a fixed step apart along each strap.

set pitch    40.0
set pad_size 16.0
set step     2.0
set origins  [dict create VDD {20.0 20.0} VSS {40.0 40.0}]

foreach variable {SOURCES_DESIGN SOURCES_OUTPUT} {
  if { ![info exists ::env($variable)] } {
    puts "power_sources: $variable is not set."
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set design $::env(SOURCES_DESIGN)
if { [file extension $design] == ".odb" } {
  read_db $design
} else {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  if { [info exists ::env(SOURCES_LEFS)] } {
    foreach lef $::env(SOURCES_LEFS) {
      read_lef $lef
    }
  }
  read_def $design
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [expr { double([$die xMax]) / $dbu }]
set die_y [expr { double([$die yMax]) / $dbu }]

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------
set output [open $::env(SOURCES_OUTPUT) w]
puts $output "# Written by scripts/power_sources.tcl from [file tail $design]: bumps every\
$pitch um per rail, $pad_size um pads, points every $step um on M9."
puts $output "\[power\]"

dict for {net_name origin} $origins {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    puts "power_sources: net $net_name is missing."
    exit 1
  }

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == "M9" } {
        lappend straps [list \
          [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] \
          [expr { double([$box yMin]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
      }
    }
  }
  if { [llength $straps] == 0 } {
    puts "power_sources: $net_name has no M9 straps."
    exit 1
  }

  set points {}
  set bumps 0
  lassign $origin x0 y0
  for { set cx $x0 } { $cx < $die_x } { set cx [expr { $cx + $pitch }] } {
    for { set cy $y0 } { $cy < $die_y } { set cy [expr { $cy + $pitch }] } {
      set pad_x1 [expr { $cx - $pad_size / 2 }]
      set pad_x2 [expr { $cx + $pad_size / 2 }]
      set pad_y1 [expr { max($cy - $pad_size / 2, 0.0) }]
      set pad_y2 [expr { min($cy + $pad_size / 2, $die_y) }]
      set fed 0
      foreach strap $straps {
        lassign $strap x1 x2 y1 y2
        set middle [expr { ($x1 + $x2) / 2 }]
        if { $middle < $pad_x1 || $middle > $pad_x2 } {
          continue
        }
        for { set y [expr { max($pad_y1, $y1) + $step / 2 }] } { $y < min($pad_y2, $y2) } { set y [expr { $y + $step }] } {
          lappend points [format {["M9", %.3f, %.3f]} $middle $y]
          set fed 1
        }
      }
      incr bumps $fed
    }
  }
  puts $output "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "power_sources: $net_name $bumps bumps, [llength $points] points"
}
close $output
