# ==============================================================================
# report_clock_latency.tcl : partition clock latency, spread and slew
# ==============================================================================

# Reads one stage (LATENCY_STAGE, such as 4_cts or 6_final) at the one corner
# that CORNERS names, and exits with 1 when a limit of that corner is missed:
# the latency window, port register spread and bank offsets at slow, the
# clock-pin slew at typical. Latencies are late arrivals with the derates,
# counted from the arrival at the clock port.

# The stage's own SDC names the slow library in set_driving_cell, so the
# level's constraints are read afresh instead, as sign-off reads them in
# func mode.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LATENCY_STAGE).odb
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set window_low      270.0
set window_high     320.0
set port_spread     25.0
set bank_lead_least 0.0
set bank_lead_most  20.0
set slew_limit      60.0

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  puts "report_clock_latency: one corner a session, not '$corner'"
  exit 2
}

set_propagated_clock [all_clocks]

# Extracted wires reach the timer only through a SPEF file here.
if { [string index $::env(LATENCY_STAGE) 0] >= 5 } {
  set spef_file $::env(RESULTS_DIR)/$::env(LATENCY_STAGE).spef
  if { ![file exists $spef_file] } {
    set spef_file $::env(RESULTS_DIR)/$::env(LATENCY_STAGE)_latency.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
  }
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set clock_port [get_property [lindex [get_property [all_clocks] sources] 0] full_name]
set port_arrival [get_property [sta::find_pin $clock_port] arrival_max_rise]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc pin_value { name property } {
  set pin [sta::find_pin $name]
  if { $pin eq "" || $pin eq "NULL" } {
    puts "report_clock_latency: no pin $name"
    exit 2
  }
  set value [get_property $pin $property]
  if { ![string is double -strict $value] } {
    puts "report_clock_latency: no $property at $name"
    exit 2
  }
  return $value
}

proc latency { name } {
  return [expr { [pin_value $name arrival_max_rise] - $::port_arrival }]
}

# Registers reached from one pin through logic, forward or backward
proc registers_behind { iterms direction } {
  set registers {}
  set seen [dict create]
  set queue $iterms
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { $direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if { [$master isBlock] || [string match ICG* [$master getName]] } {
        continue
      }
      if { [$master isSequential] } {
        lappend registers $inst
        continue
      }
      foreach next [$inst getITerms] {
        if { $direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal] } {
          lappend queue [$next getNet]
        }
      }
    }
  }
  return $registers
}

proc register_clock_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

proc summary { values } {
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# ------------------------------------------------------------------------------
# Sinks: every register and SRAM clock pin
# ------------------------------------------------------------------------------
set sinks {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin ne "" && [get_property $pin is_clock] } {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  } elseif { [$master isSequential] && ![string match ICG* [$master getName]] } {
    set clock_pin [register_clock_pin $inst]
    if { $clock_pin ne "" } {
      lappend sinks $clock_pin
    }
  }
}
if { [llength $sinks] == 0 } {
  puts "report_clock_latency: no clock sinks"
  exit 2
}

set failures {}
set latencies {}
set slews {}
foreach sink $sinks {
  lappend latencies [latency $sink]
  lappend slews [expr { max([pin_value $sink slew_max_rise], [pin_value $sink slew_max_fall]) }]
}
lassign [summary $latencies] latency_min latency_max latency_mean
set slew_max [tcl::mathfunc::max {*}$slews]

puts ""
puts "Clock latency of $::env(DESIGN_NAME) at $::env(LATENCY_STAGE), corner $corner, from port $clock_port"
puts [format "  %-28s %8d" "clock sinks" [llength $sinks]]
set earliest_sink [lindex $sinks [lsearch -exact $latencies $latency_min]]
set latest_sink [lindex $sinks [lsearch -exact $latencies $latency_max]]
puts [format "  %-28s %8.1f ps  %s" "latency minimum" $latency_min $earliest_sink]
puts [format "  %-28s %8.1f ps  %s" "latency maximum" $latency_max $latest_sink]
puts [format "  %-28s %8.1f ps" "latency mean" $latency_mean]
set slowest_sink [lindex $sinks [lsearch -exact $slews $slew_max]]
puts [format "  %-28s %8.1f ps  %s" "clock-pin slew maximum" $slew_max $slowest_sink]

if { $corner eq "slow" } {
  if { $latency_min < $window_low || $latency_max > $window_high } {
    lappend failures [format "latency %.1f to %.1f ps outside %.0f to %.0f ps" \
      $latency_min $latency_max $window_low $window_high]
  }
}
if { $corner eq "typical" && $slew_max > $slew_limit } {
  lappend failures [format "clock-pin slew %.1f ps at %s over %.0f ps" $slew_max $slowest_sink $slew_limit]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Ports held by case analysis carry no timed path.
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sig_type [$bterm getSigType]
  if { $name eq $clock_port || $sig_type eq "POWER" || $sig_type eq "GROUND" } {
    continue
  }
  if { [sta::pin_case_logic_value [sta::find_pin $name]] in {0 1} } {
    continue
  }
  set direction [expr { [$bterm getIoType] eq "INPUT" ? "forward" : "backward" }]
  lappend port_registers {*}[registers_behind [list [$bterm getNet]] $direction]
}
set port_registers [lsort -unique $port_registers]
if { [llength $port_registers] == 0 } {
  puts "report_clock_latency: no port registers"
  exit 2
}

set port_latencies {}
set port_names {}
foreach register $port_registers {
  lappend port_names [register_clock_pin $register]
  lappend port_latencies [latency [lindex $port_names end]]
}
lassign [summary $port_latencies] port_min port_max port_mean
set port_deviation [expr { max($port_max - $port_mean, $port_mean - $port_min) }]

puts ""
puts [format "  %-28s %8d" "port registers" [llength $port_registers]]
puts [format "  %-28s %8.1f ps" "port register mean" $port_mean]
puts [format "  %-28s %8.1f ps" "port register minimum" $port_min]
puts [format "  %-28s %8.1f ps" "port register maximum" $port_max]
puts [format "  %-28s %8.1f ps" "largest offset from mean" $port_deviation]

if { $corner eq "slow" && $port_deviation > $port_spread } {
  set index [lsearch -exact $port_latencies [expr { $port_max - $port_mean > $port_mean - $port_min ? $port_max : $port_min }]]
  lappend failures [format "port register %s %.1f ps from the mean, over %.0f ps" \
    [lindex $port_names $index] $port_deviation $port_spread]
}

# ------------------------------------------------------------------------------
# Banks against their own lanes
# ------------------------------------------------------------------------------
# A bank's lane is the set of registers that feed its write pins.
puts ""
puts [format "  %-40s %9s %9s %9s %9s" "bank" "clock" "lane min" "lane max" "advance"]
set banks 0
foreach macro $macros {
  set write_nets {}
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { [string match wdata_in* $pin_name] || [string match waddr_in* $pin_name] || $pin_name eq "wen_in" } {
      lappend write_nets [$iterm getNet]
    }
  }
  if { [llength $write_nets] == 0 } {
    continue
  }
  incr banks
  set lane_latencies {}
  foreach register [registers_behind $write_nets backward] {
    lappend lane_latencies [latency [register_clock_pin $register]]
  }
  if { [llength $lane_latencies] == 0 } {
    lappend failures "[$macro getName]: no lane registers"
    continue
  }
  # Each port has a clock leg of its own behind its gate, so both count.
  set bank_latencies {}
  foreach pin {wclk rclk} {
    lappend bank_latencies [latency "[$macro getName]/$pin"]
  }
  set bank_min [tcl::mathfunc::min {*}$bank_latencies]
  set bank_max [tcl::mathfunc::max {*}$bank_latencies]
  set lane_min [tcl::mathfunc::min {*}$lane_latencies]
  set lane_max [tcl::mathfunc::max {*}$lane_latencies]
  set lead_least [expr { $lane_min - $bank_max }]
  set lead_most  [expr { $lane_max - $bank_min }]
  puts [format "  %-40s %9.1f %9.1f %9.1f %4.1f..%-4.1f" [$macro getName] $bank_max \
    $lane_min $lane_max $lead_least $lead_most]
  if { $corner eq "slow" && ($lead_least < $bank_lead_least || $lead_most > $bank_lead_most) } {
    lappend failures [format "%s is ahead of its lane by %.1f to %.1f ps, not %.0f to %.0f ps" \
      [$macro getName] $lead_least $lead_most $bank_lead_least $bank_lead_most]
  }
}
puts [format "  %-28s %8d" "banks" $banks]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts ""
foreach failure $failures {
  puts "CLOCK_LATENCY FAIL $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "CLOCK_LATENCY PASS at $corner"
exit 0
