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
# Where a clock gate stands in front of each macro pin, every gate drives a
# buffer of its own by its pin and has a lead of its own, which hangs on the
# feed net, up to five levels above the leaf, since the gate adds its delay
# to the leg.
# An entry names the macro, its clock pin, and the pin that joins the tree:
# the macro pin itself, or the clock pin of the gate in front of it.
set macro_pins [dict create]
set leg_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry macro_name pin_name leg_inst leg_pin
  dict lappend macro_pins $macro_name $pin_name
  dict lappend leg_pins $macro_name [list $leg_inst $leg_pin]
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

  # The legs hang on the tree above the earliest lane register, and never
  # on a net behind a clock gate.
  set free {}
  foreach register $lane {
    if { [ungated_net [[$register findITerm CLK] getNet]] } {
      lappend free $register
    }
  }
  set earliest ""
  set earliest_arrival 1e9
  foreach register [expr { [llength $free] > 0 ? $free : $lane }] {
    set arrival [clock_arrival $register CLK]
    if { $arrival < $earliest_arrival } {
      set earliest $register
      set earliest_arrival $arrival
    }
  }

  set levels [expr { [lindex [dict get $leg_pins $name] 0 1] eq "CLK" ? 6 : 4 }]
  set feeds {}
  set net [clock_parent_net [[$earliest findITerm CLK] getNet]]
  while { $net ne "" && [llength $feeds] < $levels } {
    if { [$net getFirstOutput] eq "NULL" } {
      break
    }
    if { [ungated_net $net] } {
      lappend feeds $net
    }
    set net [clock_parent_net $net]
  }
  if { [llength $feeds] == 0 } {
    error "cts_post: no ungated clock net above the lane of $name"
  }
  set parent_net [lindex $feeds 0]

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

  set gate_names {}
  foreach leg [dict get $leg_pins $name] {
    lassign $leg leg_inst leg_pin
    [[$block findInst $leg_inst] findITerm $leg_pin] connect $parent_net
    if { $leg_pin eq "CLK" } {
      lappend gate_names $leg_inst
    }
  }

  if { [llength $gate_names] > 0 } {
    # A gated port's clock gate drives one buffer by the macro pin, which
    # keeps the edge there sharp: an ICGx1 gave 290 ps of slew on the pin's
    # 25 fF. The gates hang on the feed net directly.
    # Each gate stands 1 um beyond its buffer, and a lead buffer 1 um beyond
    # the gate, so that the two legs of a bank differ only by their pins'
    # places. The lead sets the leg's delay in steps of a few ps, as on an
    # ungated leg.
    set buffer_names {}
    set lead_names {}
    foreach gate_name $gate_names pin $pins {
      set pin_box [[$macro findITerm $pin] getBBox]
      set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]
      set buffer [insert_buffer -buffer_cell [lindex $bank_buffer_sizes 0] \
        -load_pins [list [sta::find_pin "$name/$pin"]] \
        -location [list [expr { $edge_x + $outward }] $pin_y] -buffer_name bank_clock -net_name bank_clock]
      lappend buffer_names [[sta::sta_to_db_inst $buffer] getName]
      [$block findInst $gate_name] setLocation [expr { round(($edge_x + 2.0 * $outward) * $dbu) }] \
        [expr { round($pin_y * $dbu) }]
      set lead [insert_buffer -buffer_cell [lindex $::env(CTS_LANE_BUFFERS) 0] \
        -load_pins [list [sta::find_pin "$gate_name/CLK"]] \
        -location [list [expr { $edge_x + 3.0 * $outward }] $pin_y] \
        -buffer_name bank_clock_lead -net_name bank_clock_lead]
      lappend lead_names [[sta::sta_to_db_inst $lead] getName]
    }
    dict set ::sram_lanes $name [list $lane $buffer_names $feeds $lane_leaves $lead_names $gate_names]
    continue
  }

  set load_pins {}
  foreach leg [dict get $leg_pins $name] {
    lassign $leg leg_inst leg_pin
    lappend load_pins [sta::find_pin "$leg_inst/$leg_pin"]
  }
  set buffer [insert_buffer -buffer_cell [lindex $bank_buffer_sizes 0] -load_pins $load_pins \
    -location $location -buffer_name bank_clock -net_name bank_clock]

  # A lead buffer ahead of the bank buffer sets the leg's delay in steps of a
  # few ps, while the bank buffer keeps the edge at the macro sharp.
  set lead_location [list [expr { [lindex $location 0] + $outward }] [lindex $location 1]]
  set lead [insert_buffer -buffer_cell [lindex $::env(CTS_LANE_BUFFERS) 0] \
    -load_pins [list [sta::find_pin "[get_full_name $buffer]/A"]] \
    -location $lead_location -buffer_name bank_clock_lead -net_name bank_clock_lead]
  dict set ::sram_lanes $name [list $lane [list [[sta::sta_to_db_inst $buffer] getName]] $feeds $lane_leaves \
    [[sta::sta_to_db_inst $lead] getName] {}]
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
  lassign $entry lane buffer_names feeds lane_leaf_names lead_names gate_names
  set pins [dict get $macro_pins $name]
  set macro [$block findInst $name]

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

  set lane_arrivals {}
  foreach register $lane {
    lappend lane_arrivals [clock_arrival $register CLK]
  }
  set lane_first [tcl::mathfunc::min {*}$lane_arrivals]
  set lane_last  [tcl::mathfunc::max {*}$lane_arrivals]
  set aim [expr { ($lane_first - $lead_low + $lane_last - $lead_high) / 2.0 }]

  # Each gated port takes its own feed, gate and buffer. A choice with a
  # slower edge at the macro than CTS_BANK_SLEW serves only where no other
  # does.
  if { [llength $gate_names] > 0 } {
    foreach gate_name $gate_names buffer_name $buffer_names lead_name $lead_names pin_name $pins {
      set gate [$block findInst $gate_name]
      set buffer [$block findInst $buffer_name]
      set lead [$block findInst $lead_name]
      set lead_input [$lead findITerm A]
      regexp {^ICGx[0-9]+_ASAP7_75t_([A-Z]+)$} [[$gate getMaster] getName] -> flavour
      set pin [sta::find_pin "$name/$pin_name"]
      set best {}
      set best_error 1e9
      foreach feed $feeds {
        $lead_input disconnect
        $lead_input connect $feed
        estimate_parasitics -placement
        foreach lead_size $::env(CTS_LANE_BUFFERS) {
          $lead swapMaster [[ord::get_db] findMaster $lead_size]
          foreach strength {1 2 3} {
            $gate swapMaster [[ord::get_db] findMaster ICGx${strength}_ASAP7_75t_$flavour]
            foreach size $bank_buffer_sizes {
              $buffer swapMaster [[ord::get_db] findMaster $size]
              set error [expr { abs([get_property $pin arrival_max_rise] - $aim) }]
              if { [get_property $pin slew_max_rise] > $bank_slew } {
                set error [expr { $error + 1000.0 }]
              }
              if { $error < $best_error } {
                set best [list $feed $lead_size ICGx${strength}_ASAP7_75t_$flavour $size]
                set best_error $error
              }
            }
          }
        }
      }
      lassign $best feed lead_size gate_size size
      $lead_input disconnect
      $lead_input connect $feed
      $lead swapMaster [[ord::get_db] findMaster $lead_size]
      $gate swapMaster [[ord::get_db] findMaster $gate_size]
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      puts [format "cts_post: %s/%s by %s after %s after %s from %s, lane %.1f to %.1f ps, macro %.1f ps" \
        $name $pin_name $size $gate_size $lead_size [$feed getName] $lane_first $lane_last \
        [clock_arrival $macro $pin_name]]
    }
    continue
  }

  set lead [$block findInst [lindex $lead_names 0]]
  set lead_input [$lead findITerm A]
  set buffer [$block findInst [lindex $buffer_names 0]]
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
