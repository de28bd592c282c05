# ==============================================================================
# route_post.tcl : clock and timing ECO on the routed design
# ==============================================================================

source $::env(COMMON_DIR)/cts_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [get_property [lindex [get_property [lindex [all_clocks] 0] sources] 0] full_name]
set spef_file $::env(RESULTS_DIR)/5_2_route_eco.spef

# The port budgets take their reference register from the tree as the
# constraints are read, so they are read again on extracted wires, as
# sign-off does. scan_en stays free for hold repair under clk.
proc read_extracted_timing { spef_file } {
  # Extraction stops the run on a short, so while the router leaves any
  # violation, repair works on the global router's estimates, and the stage
  # check counts the violations.
  set violations [llength [violation_nets [ord::get_db_block] $::env(REPORTS_DIR)/5_route_drc.rpt]]
  if { $violations > 0 } {
    puts "route_post: $violations nets in router violations, repair on global-route estimates"
    file delete -force $spef_file
    estimate_parasitics -global_routing
  } else {
    extract_for_timing $spef_file
  }
  set ::clock_tree_built 1
  set ::scan_en_free 1
  source $::env(TIMING_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Nets that the router left in a violation are routed again in the next round.
proc violation_nets { block report } {
  set nets {}
  if { ![file exists $report] } {
    return $nets
  }
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if { ![regexp {^\s*srcs:} $line] } {
      continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend nets $net
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

# Extraction refuses a short, so the router's violations are routed again
# first.
proc reroute_violations { block drc_report passes } {
  set before ""
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set nets [violation_nets $block $drc_report]
    if { [llength $nets] == 0 } {
      return
    }
    # a pass that mended nothing is not repeated
    if { $before ne "" && [llength $nets] >= $before } {
      puts [format "route_post: %d nets still in router violations" [llength $nets]]
      return
    }
    set before [llength $nets]
    puts [format "route_post: pass %d, %d nets in router violations routed again" $pass [llength $nets]]
    global_route -start_incremental
    foreach net $nets {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
  }
}

reroute_violations $block $drc_report 3
read_extracted_timing $spef_file

# ------------------------------------------------------------------------------
# Rounds of repair and routing
# ------------------------------------------------------------------------------
# Rerouting the changed nets moves the slack of their neighbours too, so a
# second round repairs what the first one left.
for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  global_route -start_incremental
  set touched [violation_nets $block $drc_report]
  set moved {}
  puts [format "route_post: round %d, %d nets in router violations" $round [llength $touched]]

  if { $round == 1 && $::env(ECO_CLOCK_TRIM) } {
    source $::env(COMMON_DIR)/eco_clock.tcl
  }
  source $::env(COMMON_DIR)/eco_timing.tcl

  # Repair leaves a hold miss where the same cone is close on setup. A delay
  # buffer at the flop's own data pin mends it when that pin has setup to
  # spare, as on the slices' skid head flops, whose slot comes from a pin.
  set mended 0
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_MEND_HOLD)] {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] || [get_property $pin slack_max] < $::env(ECO_MEND_SETUP) } {
      continue
    }
    set name [get_full_name $pin]
    set inst_name [string range $name 0 [expr { [string last / $name] - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ ""} $inst_name]]]
    }
    if { $inst eq "NULL" } {
      puts "route_post: no instance $inst_name for a hold miss"
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr { [string last / $name] + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch] } {
      continue
    }
    set buffer [insert_buffer -buffer_cell $::env(ECO_MEND_BUFFER) -load_pins [list $pin] \
      -buffer_name hold_mend -net_name hold_mend]
    set buffer [sta::sta_to_db_inst $buffer]
    lappend moved [$buffer getName]
    foreach iterm [$buffer getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        lappend touched [$iterm getNet]
      }
    }
    incr mended
  }
  puts "route_post: $mended hold misses mended at their data pins"

  # Repair can rewire a net without changing a cell, which leaves the net
  # without its detailed wires; those nets are routed again too.
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
      lappend touched $net
    }
  }

  # Only new, resized and moved cells may move now, so other wires stay sound.
  set touched [lsort -unique $touched]
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved [$inst getName]] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach net $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if { [llength $touched] > 0 } {
    detailed_route -output_drc $drc_report -verbose 1
  }

  read_extracted_timing $spef_file
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  puts [format "route_post: round %d, %d nets routed again, setup %.2f ps, hold %.2f ps" \
    $round [llength $touched] $setup_slack $hold_slack]
  if { $setup_slack >= 0.0 && $hold_slack >= 0.0 && [llength [violation_nets $block $drc_report]] == 0 } {
    break
  }
}

# The last setup misses are taken by threshold flavour, which moves no wire.
source $::env(COMMON_DIR)/eco_vt.tcl

# The last round's routing can leave a violation of its own.
reroute_violations $block $drc_report 3

if { $::env(ECO_CLOCK_TRIM) } {
  lassign [latency_range [clock_sinks $block] $port_arrival] earliest latest
  puts [format "route_post: tree %.1f to %.1f ps" $earliest $latest]
}
report_tns
