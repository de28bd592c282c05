# ==============================================================================
# cts_post.tcl : SRAM clocks and timing repair
# ==============================================================================

set block [ord::get_db_block]
set clock_port [get_property [lindex [get_property [all_clocks] sources] 0] full_name]

source $::env(COMMON_DIR)/cts_procs.tcl

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------
# Each macro gets a clock buffer of its own, near its clock pins, fed from one
# to three levels above the leaf buffer of the earliest register that feeds
# its write pins. The level and the size are picked to put the macro near the
# middle of its allowed advance over that lane, so that hold at the write pins
# needs no padding there. The two clock pins load 50 fF, so a buffer on the
# leaf's own parent net comes out 10 to 25 ps after the lane.
set macro_pins [dict create]
foreach entry $::sram_clock_pins {
  dict lappend macro_pins [lindex $entry 0] [lindex $entry 1]
}

estimate_parasitics -placement

set bank_buffer_sizes $::env(CTS_BANK_BUFFERS)
set ::sram_lanes [dict create]
dict for {name pins} $macro_pins {
  set macro [$block findInst $name]
  set lane [lane_registers $macro]
  if { [llength $lane] == 0 } {
    error "cts_post: no register feeds the write pins of $name"
  }

  lassign [lane_branch $block $lane [llength [dict keys $::sram_lanes]]] lane_root lane_leaves lane_mean
  set ::lane_means($name) $lane_mean

  set earliest ""
  set earliest_arrival 1e9
  foreach register $lane {
    set arrival [clock_arrival $register CLK]
    if { $arrival < $earliest_arrival } {
      set earliest $register
      set earliest_arrival $arrival
    }
  }

  set parent_net [driver_input_net [[$earliest findITerm CLK] getNet]]
  set feeds [list $parent_net]
  while { [llength $feeds] < 4 } {
    set upper_net [driver_input_net [lindex $feeds end]]
    if { $upper_net eq "" || [$upper_net getFirstOutput] eq "NULL" } {
      break
    }
    lappend feeds $upper_net
  }

  set load_pins {}
  foreach pin $pins {
    [$macro findITerm $pin] connect $parent_net
    lappend load_pins [sta::find_pin "$name/$pin"]
  }
  # Midway between the clock pins, 1 um outside the pin edge
  set dbu [$block getDbUnitsPerMicron]
  set pin_x {}
  set pin_y {}
  foreach pin $pins {
    set pin_box [[$macro findITerm $pin] getBBox]
    lappend pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
    lappend pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]
  }
  set macro_box [$macro getBBox]
  set macro_middle [expr { ([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu }]
  set edge_x [expr { [tcl::mathop::+ {*}$pin_x] / [llength $pin_x] }]
  set outward [expr { $edge_x < $macro_middle ? -1.0 : 1.0 }]
  set location [list [expr { $edge_x + $outward }] \
    [expr { [tcl::mathop::+ {*}$pin_y] / [llength $pin_y] }]]
  set buffer [insert_buffer -buffer_cell [lindex $bank_buffer_sizes 0] -load_pins $load_pins \
    -location $location -buffer_name bank_clock -net_name bank_clock]

  # A lead buffer ahead of the bank buffer sets the leg's delay in steps of a
  # few ps, while the bank buffer keeps the edge at the macro sharp.
  set lead_location [list [expr { [lindex $location 0] + $outward }] [lindex $location 1]]
  set lead [insert_buffer -buffer_cell [lindex $::env(CTS_LANE_BUFFERS) 0] \
    -load_pins [list [sta::find_pin "[get_full_name $buffer]/A"]] \
    -location $lead_location -buffer_name bank_clock_lead -net_name bank_clock_lead]
  dict set ::sram_lanes $name [list $lane [[sta::sta_to_db_inst $buffer] getName] $feeds $lane_leaves \
    [[sta::sta_to_db_inst $lead] getName]]
}

# The bank buffers start inside the macro halo, so they are legalized onto a
# row before they are centred between straps.
detailed_placement

# The bank buffers stand first, since they must stay by their macro's clock
# pins when the rails' stacks are shared out (CTS_CLOCK_SPREAD).
set bank_buffers {}
set clock_buffers {}
foreach inst [$block getInsts] {
  if { [string match bank_clock* [$inst getName]] && ![string match bank_clock_lead* [$inst getName]] } {
    lappend bank_buffers $inst
  } elseif { [string match clkbuf_* [$inst getName]] || [string match bank_clock* [$inst getName]]
       || [string match lane_clock* [$inst getName]] } {
    lappend clock_buffers $inst
  }
}
set clock_buffers [concat $bank_buffers $clock_buffers]
set aligned [align_to_straps $block $clock_buffers $::env(CTS_STRAP_LAYER) $::env(CTS_CLOCK_SPREAD)]
puts "cts_post: $aligned of [llength $clock_buffers] clock buffers centred between straps"

detailed_placement
estimate_parasitics -placement

set lead_low  $::env(CTS_BANK_LEAD_LOW)
set lead_high $::env(CTS_BANK_LEAD_HIGH)
set bank_slew $::env(CTS_BANK_SLEW)
dict for {name entry} $::sram_lanes {
  lassign $entry lane buffer_name feeds lane_leaf_names lead_name
  set pins [dict get $macro_pins $name]
  set macro [$block findInst $name]
  set buffer [$block findInst $buffer_name]

  # Lane leaves sized back to the lane's arrival before the move
  foreach leaf_name $lane_leaf_names {
    set leaf [$block findInst $leaf_name]
    set registers {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if { [$iterm getInst] ne $leaf } {
        lappend registers [$iterm getInst]
      }
    }
    set best_size ""
    set best_error 1e9
    foreach size $::env(CTS_LANE_BUFFERS) {
      $leaf swapMaster [[ord::get_db] findMaster $size]
      set arrivals {}
      set slew 0.0
      foreach register $registers {
        lappend arrivals [clock_arrival $register CLK]
        set slew [expr { max($slew, [clock_slew $register CLK]) }]
      }
      set error [expr { abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::lane_means($name)) }]
      if { $slew > $bank_slew } {
        set error [expr { $error + 1000.0 }]
      }
      if { $error < $best_error } {
        set best_size $size
        set best_error $error
      }
    }
    $leaf swapMaster [[ord::get_db] findMaster $best_size]
  }

  set lead [$block findInst $lead_name]
  set lead_input [$lead findITerm A]

  set lane_arrivals {}
  foreach register $lane {
    lappend lane_arrivals [clock_arrival $register CLK]
  }
  set lane_first [tcl::mathfunc::min {*}$lane_arrivals]
  set lane_last  [tcl::mathfunc::max {*}$lane_arrivals]
  set aim [expr { ($lane_first - $lead_low + $lane_last - $lead_high) / 2.0 }]

  # A choice with a slower edge at the macro than CTS_BANK_SLEW serves only
  # where no other does.
  set best {}
  set best_error 1e9
  foreach feed $feeds {
    $lead_input disconnect
    $lead_input connect $feed
    estimate_parasitics -placement
    foreach lead_size $::env(CTS_LANE_BUFFERS) {
      $lead swapMaster [[ord::get_db] findMaster $lead_size]
      foreach size $bank_buffer_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        set pin [sta::find_pin "$name/[lindex $pins 0]"]
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        set error [expr { abs($arrival - $aim) }]
        if { $slew > $bank_slew } {
          set error [expr { $error + 1000.0 }]
        }
        if { $error < $best_error } {
          set best [list $feed $lead_size $size]
          set best_error $error
        }
      }
    }
  }
  lassign $best feed lead_size size
  $lead_input disconnect
  $lead_input connect $feed
  $lead swapMaster [[ord::get_db] findMaster $lead_size]
  $buffer swapMaster [[ord::get_db] findMaster $size]
  estimate_parasitics -placement
  set arrival [clock_arrival $macro [lindex $pins 0]]
  puts [format "cts_post: %s by %s after %s from %s, lane %.1f to %.1f ps, macro %.1f ps" \
    $name $size $lead_size [$feed getName] $lane_first $lane_last $arrival]
}

detailed_placement
estimate_parasitics -placement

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
