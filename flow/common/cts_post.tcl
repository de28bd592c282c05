# ==============================================================================
# cts_post.tcl : SRAM clocks, root padding and timing repair
# ==============================================================================

set block [ord::get_db_block]
set clock_port [get_property [lindex [get_property [all_clocks] sources] 0] full_name]

# Write-side inputs of each macro, whose registers set the macro's clock
set write_pins {
  fakeregfile_128x64 {wen_in waddr_in* wdata_in*}
  fakeram7_128x64    {ce_in we_in addr_in* wd_in*}
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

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

proc clock_arrival { inst pin } {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------
# Each macro joins the leaf net of the earliest register among those that feed
# its write pins, so that it is clocked with its own lane and a little ahead
# of it. Hold at its write pins then needs no padding there.
set macro_pins [dict create]
foreach entry $::sram_clock_pins {
  dict lappend macro_pins [lindex $entry 0] [lindex $entry 1]
}

estimate_parasitics -placement

set ::sram_lanes [dict create]
dict for {name pins} $macro_pins {
  set macro [$block findInst $name]
  set patterns [dict get $write_pins [[$macro getMaster] getName]]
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
  set lane [lsort -unique $lane]

  set earliest ""
  set earliest_arrival 1e9
  foreach register $lane {
    set arrival [clock_arrival $register CLK]
    if { $arrival < $earliest_arrival } {
      set earliest $register
      set earliest_arrival $arrival
    }
  }
  if { $earliest eq "" } {
    error "cts_post: no register feeds the write pins of $name"
  }

  set leaf_net [[$earliest findITerm CLK] getNet]
  foreach pin $pins {
    [$macro findITerm $pin] connect $leaf_net
  }
  dict set ::sram_lanes $name $lane
  puts [format "cts_post: %s on %s, %d lane registers" $name [$leaf_net getName] [llength $lane]]
}

estimate_parasitics -placement

# A macro pin that lands after its earliest lane register moves up one level,
# to the input of the leaf buffer.
dict for {name pins} $macro_pins {
  set macro [$block findInst $name]
  set lane_arrivals {}
  foreach register [dict get $::sram_lanes $name] {
    lappend lane_arrivals [clock_arrival $register CLK]
  }
  set lane_first [tcl::mathfunc::min {*}$lane_arrivals]
  set macro_arrival [clock_arrival $macro [lindex $pins 0]]
  if { $macro_arrival <= $lane_first } {
    continue
  }
  set leaf_net [[$macro findITerm [lindex $pins 0]] getNet]
  set leaf_driver [$leaf_net getFirstOutput]
  if { $leaf_driver eq "NULL" } {
    continue
  }
  set upper_net ""
  foreach iterm [[$leaf_driver getInst] getITerms] {
    if { [$iterm isInputSignal] } {
      set upper_net [$iterm getNet]
    }
  }
  foreach pin $pins {
    set iterm [$macro findITerm $pin]
    $iterm disconnect
    $iterm connect $upper_net
  }
  puts "cts_post: $name moved up to [$upper_net getName]"
}

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Root padding
# ------------------------------------------------------------------------------
# A shallow tree is padded at its root, so that both partition types share one
# latency window and the top can balance them against the same tap.
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match ICG* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      lappend sinks [list $inst [[$iterm getMTerm] getName]]
    }
  }
}
dict for {name pins} $macro_pins {
  foreach pin $pins {
    lappend sinks [list [$block findInst $name] $pin]
  }
}

proc earliest_sink { sinks } {
  set earliest 1e9
  foreach sink $sinks {
    set arrival [clock_arrival {*}$sink]
    if { $arrival < $earliest } {
      set earliest $arrival
    }
  }
  return $earliest
}

set port_arrival [get_property [sta::find_pin $clock_port] arrival_max_rise]
set pad_target $::env(CTS_ROOT_LATENCY)
set pad_count 0
set latency [expr { [earliest_sink $sinks] - $port_arrival }]
puts [format "cts_post: earliest clock arrival %.1f ps after the port" $latency]
while { $latency < $pad_target && $pad_count < 12 } {
  set port_net [[$block findBTerm $clock_port] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell $::env(CTS_PAD_BUFFER) \
    -buffer_name clock_pad -net_name clock_pad
  incr pad_count
  estimate_parasitics -placement
  set latency [expr { [earliest_sink $sinks] - $port_arrival }]
  puts [format "cts_post: %d root pad buffers, earliest arrival %.1f ps" $pad_count $latency]
}
if { $pad_count > 0 } {
  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which exists only now.
# scan_en stays free, so that shift paths get hold repair under clk.
set ::clock_tree_built 1
set ::scan_en_free 1
source $::env(TIMING_SDC_FILE)

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Hold buffers at a bank's write data pins would lengthen the read-modify-write
# path behind the read. Those nets are kept as they are, so that hold repair
# pads the count, forward and select branches upstream.
set held_nets 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      [$iterm getNet] setDoNotTouch 1
      incr held_nets
    }
  }
}
puts "cts_post: $held_nets bank write data nets kept out of repair"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
