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
        if { $pin ne "" && [get_property $pin is_register_clock] } {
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

proc align_to_straps { block insts layer_name } {
  set lines [strap_lines $block $layer_name]
  set rows [$block getRows]
  set moved 0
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
    for { set index 1 } { $index < [llength $crossing] } { incr index } {
      set left [lindex $crossing [expr { $index - 1 }]]
      set right [lindex $crossing $index]
      if { [lindex $left 3] eq [lindex $right 3] } {
        continue
      }
      set middle [expr { ([lindex $left 0] + [lindex $right 0]) / 2 }]
      set distance [expr { abs($middle - $centre) }]
      if { $index < 2 || $index > [llength $crossing] - 2 } {
        set distance [expr { $distance + 1000 * [$block getDbUnitsPerMicron] }]
      }
      if { $best eq "" || $distance < $best_distance } {
        set best $middle
        set best_distance $distance
      }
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
