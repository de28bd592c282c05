# ==============================================================================
# report_taps.tcl : H-tree tap arrivals and spread at SS and FF
# ==============================================================================

# Run by the flow's make with TAPS_STAGE naming a saved stage (4_cts,
# 5_route, 6_final). Exits 1 when the taps' arrivals spread by more than
# spread_limit at either corner, or when taps or corners are missing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TAPS_STAGE).odb $::env(TAPS_STAGE).sdc

set spread_limit 15.0
set corners      {slow fast}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set_propagated_clock [all_clocks]
# Extracted wires reach timing only through a SPEF.
if { [string index $::env(TAPS_STAGE) 0] >= 5 } {
  set spef $::env(OBJECTS_DIR)/$::env(TAPS_STAGE)_taps.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set taps [lsort -dictionary [lmap cell [get_cells -quiet htree_tap_*] { get_full_name $cell }]]
if { [llength $taps] < 2 } {
  puts "TAPS FAIL: [llength $taps] tap buffers (htree_tap_*) in $::env(TAPS_STAGE)"
  exit 1
}

# Late arrival of the rising edge, read from report_arrival at one corner.
# A line that does not parse fails the check.
set failed 0
set arrivals [dict create]
foreach corner $corners {
  if { [lsearch -exact [lmap scene [get_scenes *] { get_name $scene }] $corner] < 0 } {
    puts "TAPS FAIL: corner $corner is not loaded"
    exit 1
  }
  foreach tap $taps {
    with_output_to_variable text { report_arrival -scene $corner -digits 2 $tap/Y }
    if { ![regexp {\(\S+ \^\) r \S+:([0-9.eE+-]+)} $text -> late] } {
      puts "TAPS FAIL: no rising arrival at $tap/Y in $corner: $text"
      exit 1
    }
    dict set arrivals $tap $corner $late
  }
}
puts [format "%-24s %10s %10s" tap "slow (ps)" "fast (ps)"]
foreach tap $taps {
  puts [format "%-24s %10.1f %10.1f" $tap {*}[dict values [dict get $arrivals $tap]]]
}

# ------------------------------------------------------------------------------
# Spread
# ------------------------------------------------------------------------------
foreach corner $corners {
  set values [lmap tap $taps { dict get $arrivals $tap $corner }]
  set spread [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
  set verdict pass
  if { $spread > $spread_limit } {
    set verdict FAIL
    set failed 1
  }
  puts [format "TAPS %-4s %-5s spread %6.1f ps, limit %.1f ps" $verdict $corner $spread $spread_limit]
}
exit $failed
