# ==============================================================================
# route_post.tcl : clock and timing ECO on the routed design
# ==============================================================================

source $::env(COMMON_DIR)/cts_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [get_property [lindex [get_property [all_clocks] sources] 0] full_name]
set spef_file $::env(RESULTS_DIR)/5_2_route_eco.spef

# The port budgets take their reference register from the tree as the
# constraints are read, so they are read again on extracted wires, as
# sign-off does. scan_en stays free for hold repair under clk.
proc read_extracted_timing { spef_file } {
  extract_for_timing $spef_file
  set ::clock_tree_built 1
  set ::scan_en_free 1
  source $::env(TIMING_SDC_FILE)
  set_propagated_clock [all_clocks]
}

read_extracted_timing $spef_file

# ------------------------------------------------------------------------------
# Rounds of repair and routing
# ------------------------------------------------------------------------------
# Rerouting the changed nets moves the slack of their neighbours too, so a
# second round repairs what the first one left.
for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  global_route -start_incremental
  set touched {}
  set moved {}

  if { $round == 1 } {
    source $::env(COMMON_DIR)/eco_clock.tcl
  }
  source $::env(COMMON_DIR)/eco_timing.tcl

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
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1
  }

  read_extracted_timing $spef_file
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  puts [format "route_post: round %d, %d nets routed again, setup %.2f ps, hold %.2f ps" \
    $round [llength $touched] $setup_slack $hold_slack]
  if { $setup_slack >= 0.0 && $hold_slack >= 0.0 } {
    break
  }
}

lassign [latency_range [clock_sinks $block] $port_arrival] earliest latest
puts [format "route_post: tree %.1f to %.1f ps" $earliest $latest]
report_tns
