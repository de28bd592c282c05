# ==============================================================================
# eco.tcl : netlist patch on the routed top
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_base.odb 5_9_base.sdc
source $::env(COMMON_DIR)/cts_procs.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc eco_fail { message } {
  utl::error FLW 870 "ECO: $message"
}

# Instance names of the database escape the brackets of bus bits.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance { name } {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if { $inst eq "NULL" } {
    eco_fail "no instance $name in the base"
  }
  return $inst
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    eco_fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__$pin"]
    $iterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
set patch_file $::env(ECO_PATCH)
set channel [open $patch_file r]
set records {}
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  lappend records $line
}
close $channel

set base_count [llength [$block getInsts]]
set new_cells   {}
set new_flops   {}
set new_nets    [dict create]
set clock_pins  {}
set removed     {}
set port_net    ""

proc patch_net { reference } {
  global new_nets
  set block [ord::get_db_block]
  if { ![regexp {^(\w+):(.*)$} $reference - kind name] } {
    eco_fail "unparsed net $reference"
  }
  switch -- $kind {
    new {
      if { ![dict exists $new_nets $name] } {
        set net [$block findNet $name]
        if { $net ne "NULL" } {
          eco_fail "net $name of the patch is already in the base"
        }
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    reg - cell {
      lassign [split $name /] inst_name pin
      return [output_net [find_instance $inst_name] $pin]
    }
    port {
      set bterm [$block findBTerm $name]
      if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
        eco_fail "no port $name in the base"
      }
      return [$bterm getNet]
    }
    macro {
      regexp {^([^/]+)/(.*)$} $name - inst_name pin
      set iterm [[find_instance $inst_name] findITerm $pin]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        eco_fail "no connected macro pin $name"
      }
      return [$iterm getNet]
    }
  }
  eco_fail "unknown net kind in $reference"
}

# Registers become scan flops of the same drive and flavour, except
# synchronizer stages, which stay plain as in the base.
proc scan_master { master_name inst_name } {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $inst_name] } {
      return $master_name
    }
  }
  if { ![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name - drive flavour] } {
    eco_fail "no scan twin for $master_name"
  }
  return SDFHx${drive}_ASAP7_75t_${flavour}
}

foreach record $records {
  set fields [split $record]
  switch -- [lindex $fields 0] {
    register - cell {
      lassign $fields kind name master_name
      if { $kind eq "register" } {
        set master_name [scan_master $master_name $name]
      }
      set master [$db findMaster $master_name]
      if { $master eq "NULL" } {
        eco_fail "no master $master_name"
      }
      if { [$block findInst [db_name $name]] ne "NULL" } {
        eco_fail "instance $name is already in the base"
      }
      set inst [odb::dbInst_create $block $master [db_name $name]]
      lappend new_cells $inst
      if { $kind eq "register" } {
        lappend new_flops $inst
      }
    }
    pin {
      lassign $fields - name pin reference
      set inst [$block findInst [db_name $name]]
      if { [string match clock:* $reference] } {
        lappend clock_pins [list $inst $pin [string range $reference 6 end]]
        continue
      }
      set iterm [$inst findITerm $pin]
      if { $iterm eq "NULL" } {
        eco_fail "$name has no pin $pin"
      }
      $iterm connect [patch_net $reference]
    }
    endpoint {
      lassign $fields - key reference
      if { ![regexp {^reg:(.*)/(\w+)$} $key - inst_name pin] } {
        eco_fail "unhandled endpoint $key"
      }
      set iterm [[find_instance $inst_name] findITerm $pin]
      $iterm disconnect
      $iterm connect [patch_net $reference]
    }
    port {
      lassign $fields - name reference
      set port_net [patch_net $reference]
      if { [$port_net getName] ne $name } {
        eco_fail "port $name is driven on net [$port_net getName]"
      }
      set bterm [odb::dbBTerm_create $port_net $name]
      $bterm setIoType OUTPUT
      $bterm setSigType SIGNAL
    }
    remove {
      lappend removed [find_instance [lindex $fields 1]]
    }
    default {
      eco_fail "unparsed record $record"
    }
  }
}

# Removed gates go with every buffer that then drives nothing.
set swept {}
set pending {}
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend pending [$iterm getNet]
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
}
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  if { [catch { $net getName }] } {
    continue
  }
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    } elseif { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $loads > 0 } {
    continue
  }
  if { $driver ne "" } {
    if { ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      eco_fail "[$driver getName] drives nothing after the removal"
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && ![[$iterm getNet] isSpecial] } {
        lappend pending [$iterm getNet]
      }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
utl::info FLW 871 "ECO: [llength $new_cells] cells added, [llength $swept] removed ([llength $removed] named by the patch)."

# ------------------------------------------------------------------------------
# Port pin
# ------------------------------------------------------------------------------
# The new pin takes the next free place above the APB group on its edge.
if { $port_net ne "" } {
  set group_top ""
  set group_layer ""
  set group_x ""
  foreach bterm [$block getBTerms] {
    if { ![string match apb_* [$bterm getName]] || [$bterm getNet] eq $port_net } {
      continue
    }
    set box [$bterm getBBox]
    if { $group_top eq "" || [$box yMax] > $group_top } {
      set group_top [$box yMax]
      set pin [lindex [$bterm getBPins] 0]
      set group_layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
      set group_x [$box xMin]
      set pin_width [expr { [$box xMax] - [$box xMin] }]
      set pin_height [expr { [$box yMax] - [$box yMin] }]
    }
  }
  set pitch [[$db getTech] findLayer $group_layer]
  set pitch [$pitch getPitchY]
  # the group's pins stand two tracks apart
  set y [expr { $group_top - $pin_height / 2 + 2 * $pitch }]
  foreach bterm [$block getBTerms] {
    if { [$bterm getNet] eq $port_net } {
      continue
    }
    set box [$bterm getBBox]
    if { [$box xMin] == $group_x && abs(([$box yMin] + [$box yMax]) / 2 - $y) < 2 * $pitch } {
      eco_fail "the track above the APB group is taken by [$bterm getName]"
    }
  }
  place_pin -pin_name [$port_net getName] -layer $group_layer \
    -location [list [expr { double($group_x) / $dbu }] [expr { double($y) / $dbu }]] \
    -pin_size [list [expr { double($pin_width) / $dbu }] [expr { double($pin_height) / $dbu }]] \
    -force_to_die_boundary
  utl::info FLW 872 [format "ECO: pin %s on %s at y %.3f um" [$port_net getName] $group_layer [expr { double($y) / $dbu }]]
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------
# Each new cell starts at the mean place of what it connects to, pins
# included, and ten rounds let cells tied only to new cells follow.
proc net_points { net skip } {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst eq $skip || ([$inst getPlacementStatus] eq "NONE" && ![info exists ::place_x($inst)]) } {
      continue
    }
    if { [info exists ::place_x($inst)] } {
      lappend points [list $::place_x($inst) $::place_y($inst)]
    } else {
      set box [$inst getBBox]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return $points
}

for { set round 0 } { $round < 10 } { incr round } {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend points {*}[net_points $net $inst]
      }
    }
    if { [llength $points] == 0 } {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr { $x + [lindex $point 0] }]
      set y [expr { $y + [lindex $point 1] }]
    }
    set ::place_x($inst) [expr { $x / [llength $points] }]
    set ::place_y($inst) [expr { $y / [llength $points] }]
  }
}
foreach inst $new_cells {
  if { ![info exists ::place_x($inst)] } {
    eco_fail "[$inst getName] has no placed neighbour"
  }
  set x [expr { min(max($::place_x($inst), [$core xMin]), [$core xMax] - 2000) }]
  set y [expr { min(max($::place_y($inst), [$core yMin]), [$core yMax] - 2000) }]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# Clock pins join the leaf net of the nearest register on the same clock,
# found by tracing each leaf net back to its clock port.
proc clock_port_of { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set next [$iterm getNet]
        break
      }
    }
    if { $next eq "" } {
      return ""
    }
    set net $next
  }
  return ""
}

set leaf_port [dict create]
set clock_sinks {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] >= 0 || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  if { ![dict exists $leaf_port $net] } {
    dict set leaf_port $net [clock_port_of $net]
  }
  set box [$inst getBBox]
  lappend clock_sinks [list [dict get $leaf_port $net] [$box xMin] [$box yMin] $net]
}

set clock_nets {}
foreach item $clock_pins {
  lassign $item inst pin clock_name
  set box [$inst getBBox]
  set best ""
  set best_distance ""
  foreach sink $clock_sinks {
    lassign $sink port x y net
    if { $port ne $clock_name } {
      continue
    }
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    eco_fail "no register on clock $clock_name"
  }
  [$inst findITerm $pin] connect $best
  lappend clock_nets $best
  utl::info FLW 873 [format "ECO: %s on %s, %.1f um from its nearest sink" [$inst getName] [$best getName] \
    [expr { double($best_distance) / $dbu }]]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# New scan flops of a clock join the chain of that clock whose flop lies
# nearest to them, right after that flop, in nearest-neighbour order.
set chains [dict create]
set chain_clock [dict create]
set channel [open $::env(ECO_BASE_REPORTS)/scan_chains.rpt r]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^chain (\d+) clock (\S+) length (\d+)$} $line - index clock_name length] } {
    set current $index
    dict set chain_clock $index $clock_name
    dict set chains $index {}
  } elseif { [regexp {^  (\S+)$} $line - name] } {
    dict lappend chains $current $name
  } elseif { $line ne "" } {
    eco_fail "unparsed chain report line $line"
  }
}
close $channel

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set scan_flops [dict create]
foreach inst $new_flops {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_port [clock_port_of [[$inst findITerm CLK] getNet]]
  dict lappend scan_flops $clock_port $inst
}

dict for {clock_name flops} $scan_flops {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [centre $inst] fx fy
    set x [expr { $x + $fx }]
    set y [expr { $y + $fy }]
  }
  set x [expr { $x / [llength $flops] }]
  set y [expr { $y / [llength $flops] }]

  set best ""
  dict for {index names} $chains {
    if { [dict get $chain_clock $index] ne $clock_name } {
      continue
    }
    for { set position 0 } { $position < [llength $names] } { incr position } {
      lassign [centre [$block findInst [lindex $names $position]]] fx fy
      set distance [expr { abs($fx - $x) + abs($fy - $y) }]
      if { $best eq "" || $distance < [lindex $best 2] } {
        set best [list $index $position $distance]
      }
    }
  }
  if { $best eq "" } {
    eco_fail "no chain on clock $clock_name"
  }
  lassign $best index position
  set names [dict get $chains $index]
  set anchor [$block findInst [lindex $names $position]]

  # the pin that the anchor's output feeds in the chain
  set anchor_net [[$anchor findITerm QN] getNet]
  if { $position + 1 < [llength $names] } {
    set next_iterm [[$block findInst [lindex $names [expr { $position + 1 }]]] findITerm SI]
  } else {
    set next_iterm [[$block findInst "scan_out_${index}_buffer"] findITerm A]
  }
  # Hold repair may have buffered the link, so the new flops go after those
  # buffers, right at the next pin.
  set net [$next_iterm getNet]
  for { set depth 0 } { $depth < 16 && $net ne $anchor_net } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $net ne $anchor_net } {
    eco_fail "chain $index does not run from [$anchor getName] as its report says"
  }
  set anchor_net [$next_iterm getNet]
  set enable_net [[$anchor findITerm SE] getNet]

  # nearest-neighbour order from the anchor
  set order {}
  set left $flops
  lassign [centre $anchor] cx cy
  while { [llength $left] > 0 } {
    set pick 0
    set pick_distance ""
    for { set k 0 } { $k < [llength $left] } { incr k } {
      lassign [centre [lindex $left $k]] fx fy
      set distance [expr { abs($fx - $cx) + abs($fy - $cy) }]
      if { $pick_distance eq "" || $distance < $pick_distance } {
        set pick $k
        set pick_distance $distance
      }
    }
    set inst [lindex $left $pick]
    set left [lreplace $left $pick $pick]
    lappend order $inst
    lassign [centre $inst] cx cy
  }

  set previous $anchor_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable_net
    set previous [output_net $inst QN]
  }
  $next_iterm disconnect
  $next_iterm connect $previous
  dict set chains $index [linsert $names [expr { $position + 1 }] {*}[lmap inst $order { $inst getName }]]
  utl::info FLW 874 "ECO: [llength $order] flops on $clock_name join chain $index after [$anchor getName]."
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {index names} $chains {
  puts $report "chain $index clock [dict get $chain_clock $index] length [llength $names]"
  foreach name $names {
    puts $report "  $name"
  }
}
close $report

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# Fill cells within reach of the new cells make room, and only the new cells
# move. Every other cell is locked for the legalizer.
set reach [expr { 4 * $dbu }]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set fillers_removed 0
foreach inst $new_cells {
  lassign [centre $inst] x y
  foreach other [$block getInsts] {
    if { ![[$other getMaster] isFiller] && ![string match DECAP* [[$other getMaster] getName]] } {
      continue
    }
    if { ![string match FILLER_* [$other getName]] } {
      continue
    }
    lassign [centre $other] fx fy
    if { abs($fx - $x) < $reach && abs($fy - $y) < $row_height } {
      odb::dbInst_destroy $other
      incr fillers_removed
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

set moved_most 0
foreach inst $new_cells {
  lassign [centre $inst] x y
  set moved_most [expr { max($moved_most, abs($x - $::place_x($inst)) + abs($y - $::place_y($inst))) }]
}
utl::info FLW 875 [format "ECO: %d fill cells made room, new cells moved up to %.1f um by legalization" \
  $fillers_removed [expr { double($moved_most) / $dbu }]]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Every net of a new cell and every net that lost a pin is routed again.
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [lsearch -exact $clock_nets $net] < 0 } {
      lappend touched $net
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
    lappend touched $net
  }
}
lappend touched {*}$clock_nets
set touched [lsort -unique $touched]

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
global_route -start_incremental
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1
utl::info FLW 876 "ECO: [llength $touched] nets routed again."

write_db $::env(RESULTS_DIR)/5_9_patched.odb

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Repair may size and buffer only the new cells and the nets that the patch
# touched: every other cell and net of the base is held, so that nothing
# outside the change moves. Setup and hold are read on extracted wires, with
# the constraints read again as the routed flow reads them.
set spef_file $::env(RESULTS_DIR)/5_9_eco.spef
proc eco_timing { spef_file } {
  extract_for_timing $spef_file
  set ::clock_tree_built 1
  set ::scan_en_free 1
  source $::env(TIMING_SDC_FILE)
  set_propagated_clock [all_clocks]
}

set held_insts {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] < 0 && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [lsearch -exact $touched $net] < 0 && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

eco_timing $spef_file
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
utl::info FLW 877 [format "ECO: after routing, setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  if { [sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0 } {
    break
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  set moved {}
  set rerouted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if { [dict exists $before $name] && [dict get $before $name] eq $now } {
      continue
    }
    lappend moved $inst
    if { [lsearch -exact $new_cells $inst] < 0 } {
      lappend new_cells $inst
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        lappend rerouted [$iterm getNet]
      }
    }
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
      lappend rerouted $net
    }
  }
  set rerouted [lsort -unique $rerouted]

  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $rerouted {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  lappend touched {*}$rerouted
  set touched [lsort -unique $touched]

  eco_timing $spef_file
  utl::info FLW 878 [format "ECO: round %d, %d cells changed, %d nets routed again, setup %.2f ps, hold %.2f ps" \
    $round [llength $moved] [llength $rerouted] [sta::worst_slack -max] [sta::worst_slack -min]]
}

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
set antenna_rounds 0
while { [check_antennas] > 0 && $antenna_rounds < 3 } {
  incr antenna_rounds
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
}

# ------------------------------------------------------------------------------
# Fill and results
# ------------------------------------------------------------------------------
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
puts $report "added [llength $new_cells]"
foreach inst $new_cells {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
puts $report "removed [llength $swept]"
foreach name $swept {
  puts $report "  $name"
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
