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
