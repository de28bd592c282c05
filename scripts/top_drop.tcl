# ==============================================================================
# top_drop.tcl : top supply drop with partition straps in pieces
# ==============================================================================

# Static drop of the top's VDD and VSS from the bump feed points down to every
# cell and partition pin. The analysis puts an instance's current at one node
# and ties that node to the middle of each of its pin rectangles, so with the
# partitions' supply straps cut into pieces (split_supply_pins.py) the current
# enters each strap next to its via stacks. The drop along a strap between a
# row and its nearest stack is left out. The top's own cells take the power
# that the sign-off power report gives them.
#
#   DROP_DEF          routed top DEF
#   DROP_LEFS         partition LEFs with cut supply pins
#   DROP_SOURCES      [power] table of feed points (signoff/oqa_top.power.toml)
#   DROP_CELL_POWER   instances.tsv of a top power report
#   DROP_BLOCK_POWER  master and watts pairs of the partitions
#   DROP_LIMIT        largest drop in percent of the supply
#   DROP_OUTPUT       folder for the voltage files
#   DROP_SCALE        optional LAYER:FACTOR list (M8:0.01,M9:0.01) that
#                     multiplies those layers' resistance, for probes only

foreach variable {DROP_DEF DROP_LEFS DROP_SOURCES DROP_CELL_POWER DROP_BLOCK_POWER DROP_LIMIT DROP_OUTPUT} {
  if { ![info exists ::env($variable)] } {
    puts "TOP_DROP FAIL $variable is not set"
    exit 1
  }
}
set supply_volts 0.7
set limit $::env(DROP_LIMIT)
file mkdir $::env(DROP_OUTPUT)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(DROP_LEFS) {
  read_lef $lef
}
read_def $::env(DROP_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Resistance
# ------------------------------------------------------------------------------
# Ohms a square from the platform's ohms a micron at each layer's minimum
# width, and ohms a cut. M8 and M9 have no value there and take M7's.
set sheet_ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401}
set cut_ohms   {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set scale [dict create]
if { [info exists ::env(DROP_SCALE)] && $::env(DROP_SCALE) ne "" } {
  foreach pair [split $::env(DROP_SCALE) ","] {
    if { ![regexp {^(M[1-9]|V[1-8]):([0-9.]+)$} $pair -> layer factor] } {
      puts "TOP_DROP FAIL DROP_SCALE entry '$pair' is not LAYER:FACTOR"
      exit 1
    }
    dict set scale $layer $factor
  }
  puts "TOP_DROP resistance scaled: $::env(DROP_SCALE)"
}
foreach {layer ohms} [concat $sheet_ohms $cut_ohms] {
  if { [dict exists $scale $layer] } {
    set ohms [expr { $ohms * [dict get $scale $layer] }]
  }
  [$tech findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Power of every instance
# ------------------------------------------------------------------------------
set watts [dict create]
set input [open $::env(DROP_CELL_POWER)]
gets $input header
if { [lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w" } {
  puts "TOP_DROP FAIL $::env(DROP_CELL_POWER) is not a power report of instances"
  exit 1
}
while { [gets $input line] >= 0 } {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $input

# Cells that the report leaves out, such as physical cells, count as none.
set max_unpowered [expr { [info exists ::env(DROP_MAX_UNPOWERED)] ? $::env(DROP_MAX_UNPOWERED) : 0 }]
set block_watts $::env(DROP_BLOCK_POWER)
set scene [sta::cmd_scene]
set total 0.0
set unpowered 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $block_watts $master] } {
    set power [dict get $block_watts $master]
  } elseif { [dict exists $watts $name] } {
    set power [dict get $watts $name]
  } else {
    set power 0.0
    if { ![string match {FILLER*} $master] && ![string match {TAPCELL*} $master] && ![string match {DECAP*} $master] } {
      incr unpowered
    }
  }
  psm::set_inst_power $inst $scene $power
  set total [expr { $total + $power }]
}
if { $unpowered > $max_unpowered } {
  puts "TOP_DROP FAIL $unpowered instances have no power in $::env(DROP_CELL_POWER)"
  exit 1
}
puts [format "TOP_DROP power %.1f mW, %d instances without a power figure" [expr { 1000 * $total }] $unpowered]

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------
# Each point feeds 1.6 x 2.0 um of its M9 strap, so the points of one pad
# cover the strap across the pad.
set text [read [open $::env(DROP_SOURCES)]]
set status 0
foreach net_name {VDD VSS} {
  if { ![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $text -> body] } {
    puts "TOP_DROP FAIL no sources.$net_name in $::env(DROP_SOURCES)"
    exit 1
  }
  set points [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $body]
  if { [llength $points] == 0 } {
    puts "TOP_DROP FAIL sources.$net_name holds no M9 point"
    exit 1
  }

  set net [$block findNet $net_name]
  foreach other [$block getNets] {
    if { [$other getSigType] eq "POWER" } {
      set_pdnsim_net_voltage -net [$other getName] -voltage $supply_volts
    } elseif { [$other getSigType] eq "GROUND" } {
      set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
  }

  # Existing pins would feed the net as well, so they become wires.
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if { $bterm eq "" } {
    set bterm [odb::dbBTerm_create $net ${net_name}_bumps]
  }
  set bpin [odb::dbBPin_create $bterm]
  set m9 [$tech findLayer M9]
  foreach {all x y} $points {
    odb::dbBox_create $bpin $m9 [expr { round(($x - 0.8) * $dbu) }] [expr { round(($y - 1.0) * $dbu) }] \
      [expr { round(($x + 0.8) * $dbu) }] [expr { round(($y + 1.0) * $dbu) }]
  }
  $bpin setPlacementStatus FIRM

  set voltage_file $::env(DROP_OUTPUT)/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $voltage_file

  # Worst instance voltage from the file, as a share of the supply
  set worst 0.0
  set worst_at ""
  set input [open $voltage_file]
  gets $input header
  while { [gets $input line] >= 0 } {
    lassign [split $line ","] inst terminal layer x y volts
    set drop [expr { $net_name eq "VDD" ? $supply_volts - $volts : $volts }]
    if { $drop > $worst } {
      set worst $drop
      set worst_at "$inst ($x, $y)"
    }
  }
  close $input
  if { $worst_at eq "" } {
    puts "TOP_DROP FAIL $net_name: no instance voltage in $voltage_file"
    exit 1
  }
  set percent [expr { 100.0 * $worst / $supply_volts }]
  set verdict [expr { $percent <= $limit ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    set status 1
  }
  puts [format "TOP_DROP %s %s %.3f%% (%.1f mV) at %s, limit %.1f%%, %d feed points" \
    $verdict $net_name $percent [expr { 1000 * $worst }] $worst_at $limit [expr { [llength $points] / 3 }]]
}
exit $status
