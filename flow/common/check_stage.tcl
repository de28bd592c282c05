# ==============================================================================
# check_stage.tcl : landing checks on one saved stage
# ==============================================================================

# Prints one 'STAGE_CHECK name value' line per figure. scripts/gate_stage.sh
# holds the figures to zero, or to a row of signoff/pending.

source $::env(SCRIPTS_DIR)/load.tcl

# CHECK_DEF takes a DEF in place of the stage's database, as the checks'
# own tests do with damaged copies.
if { [info exists ::env(CHECK_DEF)] } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  read_sdc $::env(RESULTS_DIR)/$::env(CHECK_STAGE).sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  load_design $::env(CHECK_STAGE).odb $::env(CHECK_STAGE).sdc
}

set block [ord::get_db_block]
set stage $::env(CHECK_STAGE)
set routed [string match "5_*" $stage]
if { [string match "6_*" $stage] } {
  set routed 1
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# A macro must be placed, inside the core, on the manufacturing grid and clear
# of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    puts "macro not placed: [$inst getName]"
    incr illegal
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "macro outside the core: [$inst getName]"
    incr illegal
  }
  set origin [$inst getOrigin]
  if { [lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0 } {
    puts "macro off the manufacturing grid: [$inst getName]"
    incr illegal
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
         && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      puts "macros overlap: [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
      incr illegal
    }
  }
}
puts "STAGE_CHECK illegal_macros $illegal"

# ------------------------------------------------------------------------------
# Placement legality
# ------------------------------------------------------------------------------
set placement_errors 0
if { [catch { check_placement -verbose } message] } {
  puts "check_placement: $message"
  set placement_errors 1
}
puts "STAGE_CHECK placement_errors $placement_errors"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$net isSpecial] } {
      if { $unconnected < 10 } {
        puts "supply pin not on a supply net: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
puts "STAGE_CHECK unconnected_supply_pins $unconnected"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
if { $routed } {
  set unrouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2 } {
      continue
    }
    if { [$net getWire] eq "NULL" } {
      if { $unrouted < 10 } {
        puts "net without wires: [$net getName]"
      }
      incr unrouted
    }
  }
  puts "STAGE_CHECK unrouted_nets $unrouted"

  # The router's own report is empty when it left no violation.
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
  if { [file exists $drc_report] } {
    set channel [open $drc_report r]
    set markers [regexp -all -line {violation type} [read $channel]]
    close $channel
    puts "STAGE_CHECK router_violations $markers"
  } else {
    puts "router report $drc_report is missing"
  }
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} elseif { $routed } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# After the tree the constraints are read again on these parasitics, as
# sign-off reads them: the port budgets take their reference from the built
# tree, which the saved constraints hold only as it stood when written.
if { [string index $stage 0] >= 4 } {
  set ::clock_tree_built 1
  source $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set hold [sta::worst_slack -min -scene $corner]
  puts [format "STAGE_CHECK setup_slack_%s_ps %.1f" $corner $setup]
  puts [format "STAGE_CHECK hold_slack_%s_ps %.1f" $corner $hold]
  puts [format "STAGE_INFO setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts [format "STAGE_INFO hold_tns_%s_ps %.1f" $corner [sta::total_negative_slack -min -scene $corner]]
}
puts [format "STAGE_INFO instances %d" [llength [$block getInsts]]]
puts [format "STAGE_INFO core_area_um2 %.1f" [expr { [$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2) }]]

# ------------------------------------------------------------------------------
# Netlist of the stage
# ------------------------------------------------------------------------------
# The equivalence check proves this netlist against the RTL.
if { ![info exists ::env(CHECK_DEF)] } {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RESULTS_DIR)/$stage.v
}
