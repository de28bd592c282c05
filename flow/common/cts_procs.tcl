# ==============================================================================
# cts_procs.tcl : clock sink and lane queries for the tree hooks
# ==============================================================================

# Write-side inputs of each macro, whose registers set the macro's clock
set ::write_pins {
  fakeregfile_128x64 {wen_in waddr_in* wdata_in*}
  fakeram7_128x64    {ce_in we_in addr_in* wd_in*}
}

# Registers that start paths into one macro pin
proc fanin_registers { iterm } {
  set registers {}
  set seen [dict create]
  set queue [list $iterm]
  while { [llength $queue] > 0 } {
    set sink [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$sink getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [$master isSequential] } {
        lappend registers $inst
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend queue $input
        }
      }
    }
  }
  return $registers
}

# Registers that feed the write pins of one macro
proc lane_registers { macro } {
  set patterns [dict get $::write_pins [[$macro getMaster] getName]]
  set lane {}
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if { [string match $pattern $pin_name] } {
        lappend lane {*}[fanin_registers $iterm]
        break
      }
    }
  }
  return [lsort -unique $lane]
}

proc clock_arrival { inst pin } {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

proc clock_slew { inst pin } {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] slew_max_rise]
}

# ------------------------------------------------------------------------------
# Lane branches
# ------------------------------------------------------------------------------
# A bank's lane registers hang on seven to nine leaves of the tree, whose
# arrivals spread by up to 22 ps, more than the bank's whole window. They are
# moved onto a branch of their own: a root fed CTS_LANE_ROOT_LEVELS levels
# above the leaf that holds most of them, and one leaf buffer for each group of registers within
# 15 um of each other in y. The bank's own leg is later hung on that branch.
# A tree leaf left without loads is removed. The lane's mean arrival before
# the move is returned with the new buffers, so that they can be sized back
# to it. Registers behind a clock gate are left where they are.
proc lane_branch { block lane index } {
  estimate_parasitics -placement
  set arrivals {}
  foreach register $lane {
    lappend arrivals [clock_arrival $register CLK]
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]

  # Registers behind a clock gate stay on their gate.
  set free {}
  foreach register $lane {
    if { [ungated_net [[$register findITerm CLK] getNet]] } {
      lappend free $register
    }
  }
  if { [llength $free] == 0 } {
    return [list "" {} $mean]
  }

  set leaves [dict create]
  set placed {}
  foreach register $free {
    dict incr leaves [[[$register findITerm CLK] getNet] getName]
    set box [$register getBBox]
    lappend placed [list $register [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  set majority ""
  set most 0
  dict for {leaf count} $leaves {
    if { $count > $most } {
      set majority $leaf
      set most $count
    }
  }
  set feed [driver_input_net [$block findNet $majority]]
  for { set level 1 } { $level < $::env(CTS_LANE_ROOT_LEVELS) } { incr level } {
    set upper [driver_input_net $feed]
    if { $upper eq "" || [$upper getFirstOutput] eq "NULL" } {
      break
    }
    set feed $upper
  }

  # Groups along y
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { 15 * $dbu }]
  set groups {}
  set group {}
  set group_start 0
  foreach entry [lsort -integer -index 2 $placed] {
    if { [llength $group] > 0 && [lindex $entry 2] - $group_start > $reach } {
      lappend groups $group
      set group {}
    }
    if { [llength $group] == 0 } {
      set group_start [lindex $entry 2]
    }
    lappend group $entry
  }
  lappend groups $group

  # A group over CTS_LANE_LEAF_LOAD registers is cut into equal parts along x,
  # since one leaf for all of them came out late at its largest size.
  set most $::env(CTS_LANE_LEAF_LOAD)
  if { $most > 0 } {
    set cut {}
    foreach group $groups {
      set parts [expr { ([llength $group] + $most - 1) / $most }]
      set ordered [lsort -integer -index 1 $group]
      set size [expr { ([llength $group] + $parts - 1) / $parts }]
      for { set part 0 } { $part < $parts } { incr part } {
        lappend cut [lrange $ordered [expr { $part * $size }] [expr { ($part + 1) * $size - 1 }]]
      }
    }
    set groups $cut
  }

  # A group of fewer than four registers joins its nearer neighbour, since a
  # lightly loaded leaf arrives early whatever its size.
  set merged 1
  while { $merged && [llength $groups] > 1 } {
    set merged 0
    for { set number 0 } { $number < [llength $groups] } { incr number } {
      if { [llength [lindex $groups $number]] >= 4 } {
        continue
      }
      if { $number == 0 } {
        set other 1
      } elseif { $number == [llength $groups] - 1 } {
        set other [expr { $number - 1 }]
      } else {
        set below [lindex $groups [expr { $number - 1 }] end 2]
        set above [lindex $groups [expr { $number + 1 }] 0 2]
        set here  [lindex $groups $number 0 2]
        set other [expr { $here - $below <= $above - $here ? $number - 1 : $number + 1 }]
      }
      set first [expr { min($number, $other) }]
      set joined [concat [lindex $groups $first] [lindex $groups [expr { $first + 1 }]]]
      set groups [lreplace $groups $first [expr { $first + 1 }] $joined]
      set merged 1
      break
    }
  }

  # Root and leaves
  set db [ord::get_db]
  set root [odb::dbInst_create $block [$db findMaster $::env(CTS_LANE_ROOT)] "lane_clock_root_$index"]
  set root_net [odb::dbNet_create $block "lane_clock_root_net_$index"]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $feed
  [$root findITerm Y] connect $root_net

  set leaf_buffers {}
  set sum_x 0
  set sum_y 0
  foreach group $groups {
    set number [llength $leaf_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $::env(CTS_LANE_BUFFERS) end]] \
      "lane_clock_leaf_${index}_$number"]
    set net [odb::dbNet_create $block "lane_clock_leaf_net_${index}_$number"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach entry $group {
      lassign $entry register register_x register_y
      set clock_pin [$register findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
      incr x $register_x
      incr y $register_y
    }
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr sum_x $x
    incr sum_y $y
    lappend leaf_buffers [$buffer getName]
  }
  $root setLocation [expr { $sum_x / [llength $leaf_buffers] }] [expr { $sum_y / [llength $leaf_buffers] }]
  $root setPlacementStatus PLACED

  # Emptied tree leaves
  dict for {leaf count} $leaves {
    set net [$block findNet $leaf]
    if { [llength [$net getITerms]] > 1 } {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    foreach iterm [$driver getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return [list [$root getName] $leaf_buffers $mean]
}

# Clock gate that drives a macro clock pin alone, else ""
proc macro_gate { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  set inst [$driver getInst]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    return ""
  }
  return $inst
}

# Cell that drives a macro's clock leg, past the leg's clock gate
proc macro_leg_driver { iterm } {
  set gate [macro_gate $iterm]
  if { $gate ne "" } {
    set iterm [$gate findITerm CLK]
  }
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
    return ""
  }
  return [[$net getFirstOutput] getInst]
}

# Net on the clock input of the cell that drives a clock net: a buffer's A,
# a clock gate's CLK
proc clock_parent_net { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  set inst [$driver getInst]
  set input [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]]
  if { $input eq "NULL" } {
    return ""
  }
  return [$input getNet]
}

# No clock gate stands between a clock net and the clock port
proc ungated_net { net } {
  while { $net ne "" && $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 1
    }
    if { [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [clock_parent_net $net]
  }
  return 1
}

# Net on the input of the cell that drives a net
proc driver_input_net { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  foreach iterm [[$driver getInst] getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return ""
}

# Register clock pins, clock gates left out, and the macros' clock pins
proc clock_sinks { block } {
  set sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      foreach iterm [$inst getITerms] {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if { $pin ne "" && [get_property $pin is_clock] } {
          lappend sinks [list $inst [[$iterm getMTerm] getName]]
        }
      }
    } elseif { [$master isSequential] && ![string match ICG* [$master getName]] } {
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
          lappend sinks [list $inst [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $sinks
}

# Earliest and latest sink, from the clock port
proc latency_range { sinks port_arrival } {
  set earliest 1e9
  set latest -1e9
  foreach sink $sinks {
    set arrival [clock_arrival {*}$sink]
    set earliest [expr { min($earliest, $arrival) }]
    set latest [expr { max($latest, $arrival) }]
  }
  return [list [expr { $earliest - $port_arrival }] [expr { $latest - $port_arrival }]]
}

# Extracted wires reach the timer only through a SPEF file.
proc extract_for_timing { spef_file } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  read_spef $spef_file
}

# ------------------------------------------------------------------------------
# Clock buffers between a ground and a power strap
# ------------------------------------------------------------------------------
# A clock buffer draws the largest current of any cell, and the thin M1 and M2
# rails drop several millivolts over a micron or two. A strap over a macro
# halo has no rail under it, so a buffer at a row end next to a bank fed from
# the strap 1.6 um away. Each buffer is moved to the nearest place where a
# power and a ground strap both land on its own row, and centred between them.
# A gap at a row end has a strap of each net on one side only, and a bank
# clock buffer there read 0.330% on VDD (run signoff-slice-2), so gaps with
# a further strap of each net beyond them come first.
#
# With spread set, each rail's via stack under a strap serves one clock
# buffer at most: a buffer takes the nearest gap whose two straps no other
# clock buffer uses on its row's two rails. On the slice, a BUFx16f leaf and
# a bank buffer shared one gap beside bank 0, and their 110 uA through the
# single-cut stacks of that rail read 0.326% on VSS (run signoff-slice-5).
# The insts are taken in the order given, so the bank buffers go first.
proc strap_lines { block layer_name } {
  set lines {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne $layer_name } {
          continue
        }
        lappend lines [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin] [$box yMax] [$net getSigType]]
      }
    }
  }
  return [lsort -integer -index 0 $lines]
}

proc align_to_straps { block insts layer_name { spread 0 } } {
  set lines [strap_lines $block $layer_name]
  set rows [$block getRows]
  set moved 0
  set taken [dict create]
  foreach inst $insts {
    if { [$inst getPlacementStatus] ni {PLACED} } {
      continue
    }
    set box [$inst getBBox]
    set width [expr { [$box xMax] - [$box xMin] }]
    set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [$box yMin]

    set row_box ""
    foreach row $rows {
      set candidate [$row getBBox]
      if { [$candidate yMin] == $y } {
        if { [$candidate xMin] <= $centre && $centre <= [$candidate xMax] } {
          set row_box $candidate
          break
        }
      }
    }
    if { $row_box eq "" } {
      continue
    }

    # straps that cross this row inside its span, in x order
    set crossing {}
    foreach line $lines {
      lassign $line x low high type
      if { $low <= $y && $y <= $high && [$row_box xMin] + $width / 2 <= $x && $x <= [$row_box xMax] - $width / 2 } {
        lappend crossing $line
      }
    }

    set best ""
    set best_distance ""
    set best_keys {}
    for { set index 1 } { $index < [llength $crossing] } { incr index } {
      set left [lindex $crossing [expr { $index - 1 }]]
      set right [lindex $crossing $index]
      if { [lindex $left 3] eq [lindex $right 3] } {
        continue
      }
      set keys {}
      foreach rail [list [$row_box yMin] [$row_box yMax]] {
        foreach strap [list [lindex $left 0] [lindex $right 0]] {
          lappend keys "$rail,$strap"
        }
      }
      set middle [expr { ([lindex $left 0] + [lindex $right 0]) / 2 }]
      set distance [expr { abs($middle - $centre) }]
      if { $index < 2 || $index > [llength $crossing] - 2 } {
        set distance [expr { $distance + 1000 * [$block getDbUnitsPerMicron] }]
      }
      if { $spread } {
        foreach key $keys {
          if { [dict exists $taken $key] } {
            set distance [expr { $distance + 100 * [$block getDbUnitsPerMicron] }]
            break
          }
        }
      }
      if { $best eq "" || $distance < $best_distance } {
        set best $middle
        set best_distance $distance
        set best_keys $keys
      }
    }
    foreach key $best_keys {
      dict set taken $key 1
    }
    if { $best eq "" || $best_distance == 0 } {
      continue
    }

    set site_width [[[lindex $rows 0] getSite] getWidth]
    set x [expr { $best - $width / 2 }]
    set x [expr { [$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width }]
    $inst setLocation $x $y
    incr moved
  }
  return $moved
}
