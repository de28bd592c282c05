# ==============================================================================
# scan_stitch.tcl : scan chains by location and the scan_en tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Port that clocks a net, through clock gates, buffers and inverters.
proc clock_source { net } {
  for { set step 0 } { $step < 64 } { incr step } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return [$net getName]
}

proc item_center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Splits {x y object} items into groups of at most size, halving the longer side.
proc split_by_location { items size } {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set x_span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set y_span [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $x_span >= $y_span ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  concat [split_by_location [lrange $sorted 0 [expr { $half - 1 }]] $size] \
         [split_by_location [lrange $sorted $half end] $size]
}

# Orders flops of one strip in a serpentine of horizontal bands. The
# direction turns at each band that holds a flop, so that skipped bands do not
# make the chain cross the strip twice.
proc serpentine { items band_height upward } {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set band [expr { $y / $band_height }]
    if { !$upward } {
      set band [expr { -$band }]
    }
    lappend keyed [list $band $x $item]
  }
  set ordered {}
  set rank 0
  foreach band [lsort -integer -unique [lmap entry $keyed { lindex $entry 0 }]] {
    set members [lsearch -all -inline -integer -index 0 $keyed $band]
    if { $rank % 2 } {
      set members [lsort -integer -decreasing -index 1 $members]
    } else {
      set members [lsort -integer -index 1 $members]
    }
    foreach entry $members {
      lappend ordered [lindex $entry 2]
    }
    incr rank
  }
  return $ordered
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 811 "Scan stitch: port $name is missing."
  }
  list $bterm [$bterm getNet]
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend flops_by_clock $clock [concat [item_center $inst] [list $inst]]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set dbu          [$block getDbUnitsPerMicron]
set band_height  [expr { 10 * 270 * $dbu / 1000 }]
set core         [$block getCoreArea]
set core_middle  [expr { ([$core yMin] + [$core yMax]) / 2 }]
set core_centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

set chains_by_clock [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] index clock
  dict lappend chains_by_clock $clock $index
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

dict for {clock indexes} $chains_by_clock {
  if { ![dict exists $flops_by_clock $clock] } {
    utl::error FLW 812 "Scan stitch: no scan flop is clocked from $clock."
  }
  set flops [dict get $flops_by_clock $clock]
  dict unset flops_by_clock $clock

  # Chains whose ports sit on a west or east edge run along x: the same
  # strips and bands are cut with x and y exchanged.
  set first_port [lindex [port_net $block "scan_in\[[lindex $indexes 0]\]"] 0]
  set first_box [$first_port getBBox]
  set across [expr { [$first_box xMax] <= [$core xMin] || [$first_box xMin] >= [$core xMax] }]
  if { $across } {
    set flops [lmap item $flops { list [lindex $item 1] [lindex $item 0] [lindex $item 2] }]
  }
  set flops [lsort -integer -index 0 $flops]

  # Strips of equal flop count across the ports' edge, one a chain.
  set count [llength $flops]
  set strips [llength $indexes]
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set first [expr { $strip * $count / $strips }]
    set last  [expr { ($strip + 1) * $count / $strips - 1 }]
    set index [lindex $indexes $strip]

    lassign [port_net $block "scan_in\[$index\]"] in_port in_net
    lassign [port_net $block "scan_out\[$index\]"] out_port old_out_net
    set in_box [$in_port getBBox]
    if { $across } {
      set upward [expr { [$in_box xMin] < $core_centre_x }]
    } else {
      set upward [expr { [$in_box yMin] < $core_middle }]
    }
    # Out through the even bands of the strip and back through the odd ones,
    # so that the chain ends near the edge where it starts and scan_out has a
    # short wire. Halves cut across the strip instead can leave all of one
    # half far from the pins, as happened to the top's chain 22.
    set outward_items {}
    set return_items {}
    foreach item [lrange $flops $first $last] {
      if { ([lindex $item 1] / $band_height) % 2 == 0 } {
        lappend outward_items $item
      } else {
        lappend return_items $item
      }
    }
    set chain [concat \
      [serpentine $outward_items $band_height $upward] \
      [serpentine $return_items $band_height [expr { !$upward }]]]

    # The strip's last band can end far along the edge from scan_out, which
    # left the slice's scan_out[3] 37.8 ps short of its budget at placement,
    # so the flop nearest the pin is moved to the end of the chain.
    set out_box [$out_port getBBox]
    set out_x [expr { ([$out_box xMin] + [$out_box xMax]) / 2 }]
    set out_y [expr { ([$out_box yMin] + [$out_box yMax]) / 2 }]
    set nearest 0
    set nearest_distance ""
    for { set position 0 } { $position < [llength $chain] } { incr position } {
      lassign [item_center [lindex $chain $position 2]] x y
      set distance [expr { abs($x - $out_x) + abs($y - $out_y) }]
      if { $nearest_distance eq "" || $distance < $nearest_distance } {
        set nearest $position
        set nearest_distance $distance
      }
    }
    set chain [concat [lreplace $chain $nearest $nearest] [list [lindex $chain $nearest]]]

    if { $in_net == "NULL" } {
      set in_net [odb::dbNet_create $block "scan_in_${index}_net"]
      $in_port connect $in_net
    }
    set previous $in_net
    foreach item $chain {
      set inst [lindex $item 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]__qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties scan_out low; the tie cell goes once the port is moved.
    # A buffer beside the port drives the wire outside, so the last flop keeps
    # its own load and the port has a known drive in the level's views.
    set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_${index}_buffer"]
    set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $port_net
    set pin_box [$out_port getBBox]
    set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000) }]
    set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000) }]
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
    $out_port disconnect
    $out_port connect $port_net
    if { $old_out_net != "NULL" && [llength [$old_out_net getBTerms]] == 0 } {
      set loads 0
      set ties {}
      foreach iterm [$old_out_net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        } elseif { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
          lappend ties [$iterm getInst]
        }
      }
      if { $loads == 0 } {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_out_net
      } else {
        # Synthesis may share the tie net with other constant pins. It keeps
        # them but loses the port's name, which a netlist would read as the
        # port itself, a second driver of it.
        $old_out_net rename "scan_out_${index}_constant"
      }
    }

    puts $report "chain $index clock $clock length [llength $chain]"
    foreach item $chain {
      puts $report "  [[lindex $item 2] getName]"
    }
    utl::info FLW 813 "Scan chain $index on $clock: [llength $chain] flops."
  }
}
close $report

# The port buffers need their supplies.
global_connect

dict for {clock flops} $flops_by_clock {
  utl::error FLW 814 "Scan stitch: [llength $flops] scan flops on $clock belong to no chain."
}

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------
# Timing-driven placement may already have buffered scan_en. Every net of the
# tree below the port, buffers and inverters included, is held to at most
# tree_fanout loads, and a net with more gets a level of buffers, each at the
# centre of the loads that it takes.
set tree_cell   BUFx4f_ASAP7_75t_R
set tree_fanout 24
set added       0
set tree_nets   0

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

set pending [list [[$block findBTerm scan_en] getNet]]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  incr tree_nets

  while { [llength [net_loads $net]] > $tree_fanout } {
    set items {}
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      lappend items [concat [item_center $inst] [list "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
    foreach group [split_by_location $items $tree_fanout] {
      set x 0
      set y 0
      set pins {}
      foreach item $group {
        set x [expr { $x + [lindex $item 0] }]
        set y [expr { $y + [lindex $item 1] }]
        lappend pins [sta::find_pin [lindex $item 2]]
      }
      set x [expr { double($x) / [llength $group] / $dbu }]
      set y [expr { double($y) / [llength $group] / $dbu }]
      insert_buffer -buffer_cell $tree_cell -load_pins $pins -location [list $x $y] \
        -buffer_name scan_en_tree -net_name scan_en_tree
      incr added
    }
  }

  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
utl::info FLW 815 "scan_en tree: $tree_nets nets, $added buffers added, at most $tree_fanout loads a net."

# ------------------------------------------------------------------------------
# test_mode pin buffer
# ------------------------------------------------------------------------------
# The top keeps release 1.1's driver on each partition's test_mode pin, which
# was sized for a pin of a few fF. Where TEST_MODE_PIN_BUFFER names a cell,
# one buffer at the pin takes every load of the port, so that clock gates
# spread over the partition do not load the top's wire.
if { [info exists ::env(TEST_MODE_PIN_BUFFER)] && $::env(TEST_MODE_PIN_BUFFER) ne "" } {
  set test_mode_pin [$block findBTerm test_mode]
  set test_mode_box [$test_mode_pin getBBox]
  set x [expr { ([$test_mode_box xMin] + [$test_mode_box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$test_mode_box yMin] + [$test_mode_box yMax]) / 2.0 / $dbu }]
  set loads [llength [net_loads [$test_mode_pin getNet]]]
  insert_buffer -net [[$test_mode_pin getNet] getName] -buffer_cell $::env(TEST_MODE_PIN_BUFFER) \
    -location [list $x $y] -buffer_name test_mode_pin -net_name test_mode_pin
  global_connect
  utl::info FLW 816 [format "test_mode: one %s at its pin (%.3f, %.3f) takes its %d loads." \
    $::env(TEST_MODE_PIN_BUFFER) $x $y $loads]
}
