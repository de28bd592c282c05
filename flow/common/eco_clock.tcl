# ==============================================================================
# eco_clock.tcl : routed clock tree trimmed on extracted wires
# ==============================================================================

# A pad step at the root is about 25 ps and the window is 50 ps wide, so the
# padding and the macros' advance over their lanes are set on extracted wires.
# Sourced by route_post.tcl, which routes the changed nets. Decisions keep 2 ps
# inside the 270 to 320 ps window, since the final routing of the changed nets
# moved the tree by up to 1.7 ps.

set window_low  272.0
set window_high 318.0
set window_middle [expr { ($window_low + $window_high) / 2.0 }]
set lead_low  0.0
set lead_high 20.0
set bank_slew $::env(CTS_BANK_SLEW)
set bank_buffer_sizes $::env(CTS_BANK_BUFFERS)

set port_arrival [get_property [sta::find_pin $clock_port] arrival_max_rise]
set sinks [clock_sinks $block]

lassign [latency_range $sinks $port_arrival] earliest latest
puts [format "eco_clock: routed tree %.1f to %.1f ps" $earliest $latest]

# ------------------------------------------------------------------------------
# Root padding
# ------------------------------------------------------------------------------
# Pad buffers go beside the root buffer, so that the port's routed wire still
# reaches nearly the same place and the extracted wires hold for each step. A
# pad is added while it brings the tree nearer the middle of the window and
# keeps it under the top, and the last one is then sized to centre the tree.
# The pads come first and set the tree's middle, and the leaves below then
# narrow it in steps of a few ps.
# A tree that starts below the window, or lies below its middle, gets a first
# pad even where a whole step would not fit, since a smaller cell may, and
# the pads are taken out again if no size improves on the tree without them.
lassign [latency_range $sinks $port_arrival] earliest latest
set port_net [[$block findBTerm $clock_port] getNet]
set unpadded_error [expr { abs(($earliest + $latest) / 2.0 - $window_middle) }]
set pads {}
set pad_step 25.0
while { (($latest + $pad_step <= $window_high
          && abs(($earliest + $latest) / 2.0 + $pad_step - $window_middle)
             < abs(($earliest + $latest) / 2.0 - $window_middle))
         || ([llength $pads] == 0 && ($earliest < $window_low
                                      || ($earliest + $latest) / 2.0 < $window_middle - 2.0)))
        && [llength $pads] < 12 } {
  set root_pin [lindex [$port_net getITerms] 0]
  set root_box [[$root_pin getInst] getBBox]
  set location [list [expr { [$root_box xMin] / double($dbu) }] [expr { [$root_box yMin] / double($dbu) }]]
  set pad [insert_buffer -net [$port_net getName] -buffer_cell $::env(CTS_PAD_BUFFER) \
    -location $location -buffer_name clock_pad_routed -net_name clock_pad_routed]
  lappend pads [sta::sta_to_db_inst $pad]
  set previous $earliest
  lassign [latency_range $sinks $port_arrival] earliest latest
  set pad_step [expr { $earliest - $previous }]
  puts [format "eco_clock: %d pad buffers, tree %.1f to %.1f ps" [llength $pads] $earliest $latest]
}

# One pad step is about 25 ps, so the first pads of the chain are then
# resized, one size for the first k of them, to centre the tree.
if { [llength $pads] > 0 } {
  set pad_cell $::env(CTS_PAD_BUFFER)
  set best [list $pad_cell 0]
  set best_error 1e9
  foreach size $bank_buffer_sizes {
    for { set count 1 } { $count <= [llength $pads] } { incr count } {
      foreach pad $pads {
        $pad swapMaster [[ord::get_db] findMaster $pad_cell]
      }
      foreach pad [lrange $pads 0 [expr { $count - 1 }]] {
        $pad swapMaster [[ord::get_db] findMaster $size]
      }
      lassign [latency_range $sinks $port_arrival] earliest latest
      set error [expr { abs(($earliest + $latest) / 2.0 - $window_middle) }]
      if { $error < $best_error } {
        set best [list $size $count]
        set best_error $error
      }
    }
  }
  lassign $best size count
  foreach pad $pads {
    $pad swapMaster [[ord::get_db] findMaster $pad_cell]
  }
  foreach pad [lrange $pads 0 [expr { $count - 1 }]] {
    $pad swapMaster [[ord::get_db] findMaster $size]
  }

  # Pads that improve nothing come out: each pad's loads return to its input.
  if { $best_error >= $unpadded_error } {
    foreach pad [lreverse $pads] {
      set input_net [[$pad findITerm A] getNet]
      set output_net [[$pad findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if { [$iterm getInst] ne $pad } {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      [$pad findITerm A] disconnect
      [$pad findITerm Y] disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output_net
    }
    set pads {}
    set count 0
    set size none
  }
  lassign [latency_range $sinks $port_arrival] earliest latest
  puts [format "eco_clock: first %d pads %s, tree %.1f to %.1f ps" $count $size $earliest $latest]

  foreach pad $pads {
    lappend moved [$pad getName]
    foreach iterm [$pad getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        lappend touched [$iterm getNet]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# A gated branch runs two levels below its gate, and the tree builder balances
# it only coarsely, so each gate is sized toward the middle of the window by
# the mean arrival of every register behind it.
foreach gate [$block getInsts] {
  set gate_master [[$gate getMaster] getName]
  if { ![regexp {^ICGx[0-9]+_ASAP7_75t_([A-Z]+)$} $gate_master -> flavour] } {
    continue
  }
  set drives_macro 0
  set clock_pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      if { [[$inst getMaster] isBlock] } {
        set drives_macro 1
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin ne "" && [get_property $pin is_register_clock] } {
        lappend clock_pins $pin
      }
    }
  }
  # A macro's gate belongs to its leg, which is set below.
  if { $drives_macro || [llength $clock_pins] == 0 } {
    continue
  }
  set best $gate_master
  set best_error 1e9
  foreach strength {1 2 3 4 5} {
    set size ICGx${strength}_ASAP7_75t_$flavour
    $gate swapMaster [[ord::get_db] findMaster $size]
    set sum 0.0
    set slew 0.0
    foreach pin $clock_pins {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
      set slew [expr { max($slew, [get_property $pin slew_max_rise]) }]
    }
    set error [expr { abs($sum / [llength $clock_pins] - $window_middle - $port_arrival) }]
    if { $slew > $bank_slew } {
      set error [expr { $error + 1000.0 }]
    }
    if { $error < $best_error } {
      set best $size
      set best_error $error
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $best]
  if { $best ne $gate_master } {
    lappend moved [$gate getName]
    foreach iterm [$gate getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        lappend touched [$iterm getNet]
      }
    }
  }
}
lassign [latency_range $sinks $port_arrival] earliest latest
puts [format "eco_clock: clock gates sized, tree %.1f to %.1f ps" $earliest $latest]

# ------------------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------------------
# Each leaf buffer of the lane branches is sized so that its registers arrive
# nearest the middle of the window, which narrows each lane ahead of its bank
# and centres the lanes in steps finer than a root pad. The tree's own leaves
# are sized the same way only where ECO_CLOCK_TREE_LEAVES is set: in the slice
# they moved the skid flops 33 ps from the port budgets' reference register at
# FF, and input paths missed hold.
set tree_mean [expr { $window_middle + $port_arrival }]
foreach leaf [$block getInsts] {
  if { ![string match lane_clock_leaf* [$leaf getName]]
       && !($::env(ECO_CLOCK_TREE_LEAVES) && [string match clkbuf_leaf_* [$leaf getName]]) } {
    continue
  }
  set clock_pins {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if { [$iterm getInst] eq $leaf } {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin ne "" && [get_property $pin is_register_clock] } {
      lappend clock_pins $pin
    }
  }
  if { [llength $clock_pins] == 0 } {
    continue
  }
  set first_size [[$leaf getMaster] getName]
  set best $first_size
  set best_error 1e9
  foreach size $::env(CTS_LANE_BUFFERS) {
    $leaf swapMaster [[ord::get_db] findMaster $size]
    set arrivals {}
    set slew 0.0
    foreach pin $clock_pins {
      lappend arrivals [get_property $pin arrival_max_rise]
      set slew [expr { max($slew, [get_property $pin slew_max_rise]) }]
    }
    set error [expr { abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $tree_mean) }]
    if { $slew > $bank_slew } {
      set error [expr { $error + 1000.0 }]
    }
    if { $error < $best_error } {
      set best $size
      set best_error $error
    }
  }
  $leaf swapMaster [[ord::get_db] findMaster $best]
  if { $best ne $first_size } {
    lappend moved [$leaf getName]
    foreach iterm [$leaf getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        lappend touched [$iterm getNet]
      }
    }
  }
}
lassign [latency_range $sinks $port_arrival] earliest latest
puts [format "eco_clock: leaves sized to %.1f ps, tree %.1f to %.1f ps" \
  [expr { $tree_mean - $port_arrival }] $earliest $latest]

# ------------------------------------------------------------------------------
# Leaves outside the window
# ------------------------------------------------------------------------------
# Where the tree's own leaves are not sized toward the middle, a leaf whose
# registers reach past either edge of the window is still sized, to the size
# that brings them inside with the least change of their mean arrival. The
# other leaves keep the tree builder's sizes, and with them the port budgets'
# reference register. The slice's tree came out at 269.2 ps on the one leaf of
# two error-port flops and four lane flops (route-34).
foreach leaf [$block getInsts] {
  if { $::env(ECO_CLOCK_TREE_LEAVES) || ![string match clkbuf_leaf_* [$leaf getName]] } {
    continue
  }
  set clock_pins {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if { [$iterm getInst] eq $leaf } {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin ne "" && [get_property $pin is_register_clock] } {
      lappend clock_pins $pin
    }
  }
  if { [llength $clock_pins] == 0 } {
    continue
  }
  set outside 0.0
  set first_sum 0.0
  foreach pin $clock_pins {
    set arrival [expr { [get_property $pin arrival_max_rise] - $port_arrival }]
    set outside [expr { $outside + max(0.0, $window_low - $arrival) + max(0.0, $arrival - $window_high) }]
    set first_sum [expr { $first_sum + $arrival }]
  }
  if { $outside == 0.0 } {
    continue
  }
  set first_mean [expr { $first_sum / [llength $clock_pins] }]
  set first_size [[$leaf getMaster] getName]
  set best $first_size
  set best_error 1e9
  foreach size $::env(CTS_LANE_BUFFERS) {
    $leaf swapMaster [[ord::get_db] findMaster $size]
    set outside 0.0
    set sum 0.0
    set slew 0.0
    foreach pin $clock_pins {
      set arrival [expr { [get_property $pin arrival_max_rise] - $port_arrival }]
      set outside [expr { $outside + max(0.0, $window_low - $arrival) + max(0.0, $arrival - $window_high) }]
      set sum [expr { $sum + $arrival }]
      set slew [expr { max($slew, [get_property $pin slew_max_rise]) }]
    }
    set error [expr { 1000.0 * $outside + abs($sum / [llength $clock_pins] - $first_mean) }]
    if { $slew > $bank_slew } {
      set error [expr { $error + 1e6 }]
    }
    if { $error < $best_error } {
      set best $size
      set best_error $error
    }
  }
  $leaf swapMaster [[ord::get_db] findMaster $best]
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] - $port_arrival }]
  }
  puts [format "eco_clock: leaf %s of %d registers by %s (was %s), mean %.1f to %.1f ps" \
    [$leaf getName] [llength $clock_pins] $best $first_size $first_mean [expr { $sum / [llength $clock_pins] }]]
  if { $best ne $first_size } {
    lappend moved [$leaf getName]
    foreach iterm [$leaf getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        lappend touched [$iterm getNet]
      }
    }
  }
}
lassign [latency_range $sinks $port_arrival] earliest latest
puts [format "eco_clock: leaves outside the window sized, tree %.1f to %.1f ps" $earliest $latest]

# ------------------------------------------------------------------------------
# Macro clock buffers
# ------------------------------------------------------------------------------
# Only the size changes, so the extracted wires still hold for each trial.
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  # One leg for each clock buffer: a gated port has a buffer of its own.
  set legs [dict create]
  foreach iterm [$macro getITerms] {
    set pin [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"]
    if { $pin ne "" && [get_property $pin is_clock] } {
      set leg_buffer [macro_leg_driver $iterm]
      if { $leg_buffer ne "" && ![dict exists $legs [$leg_buffer getName]] } {
        dict set legs [$leg_buffer getName] [[$iterm getMTerm] getName]
      }
    }
  }
  dict for {buffer_name clock_pin} $legs {
    set clock_pins [list $clock_pin]
    set buffer [$block findInst $buffer_name]
    if { ![string match bank_clock* [$buffer getName]] } {
      continue
    }

    set lane_arrivals {}
    foreach register [lane_registers $macro] {
      lappend lane_arrivals [clock_arrival $register CLK]
    }
    set lane_first [tcl::mathfunc::min {*}$lane_arrivals]
    set lane_last  [tcl::mathfunc::max {*}$lane_arrivals]
    set aim [expr { ($lane_first - $lead_low + $lane_last - $lead_high) / 2.0 }]

    # The lead buffer ahead of the bank buffer is sized with it, and on a
    # gated port so is the clock gate between them.
    set gate ""
    set lead [[[$buffer findITerm A] getNet] getFirstOutput]
    set lead [expr { $lead eq "NULL" ? "" : [$lead getInst] }]
    if { $lead ne "" && [string match ICG* [[$lead getMaster] getName]] } {
      set gate $lead
      set lead [[[$gate findITerm CLK] getNet] getFirstOutput]
      set lead [expr { $lead eq "NULL" ? "" : [$lead getInst] }]
    }
    if { $lead ne "" && ![string match bank_clock_lead* [$lead getName]] } {
      set lead ""
    }
    set lead_sizes [expr { $lead eq "" ? {{}} : $::env(CTS_LANE_BUFFERS) }]
    set gate_sizes {{}}
    if { $gate ne "" && [regexp {^ICGx[0-9]+_ASAP7_75t_([A-Z]+)$} [[$gate getMaster] getName] -> flavour] } {
      set gate_sizes {}
      foreach strength {1 2 3 4 5} {
        lappend gate_sizes ICGx${strength}_ASAP7_75t_$flavour
      }
    }
    set first [list [expr { $lead eq "" ? "" : [[$lead getMaster] getName] }] \
      [expr { $gate eq "" ? "" : [[$gate getMaster] getName] }] [[$buffer getMaster] getName]]
    set best $first
    set best_error 1e9
    foreach lead_size $lead_sizes {
      if { $lead ne "" } {
        $lead swapMaster [[ord::get_db] findMaster $lead_size]
      }
      foreach gate_size $gate_sizes {
        if { $gate ne "" } {
          $gate swapMaster [[ord::get_db] findMaster $gate_size]
        }
        foreach size $bank_buffer_sizes {
          $buffer swapMaster [[ord::get_db] findMaster $size]
          set error [expr { abs([clock_arrival $macro $clock_pin] - $aim) }]
          if { [clock_slew $macro $clock_pin] > $bank_slew } {
            set error [expr { $error + 1000.0 }]
          }
          if { $error < $best_error } {
            set best [list $lead_size $gate_size $size]
            set best_error $error
          }
        }
      }
    }
    foreach cell [list $lead $gate $buffer] first_size $first chosen $best {
      if { $cell eq "" } {
        continue
      }
      $cell swapMaster [[ord::get_db] findMaster $chosen]
      if { $chosen eq $first_size } {
        continue
      }
      lappend moved [$cell getName]
      foreach iterm [$cell getITerms] {
        if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
          lappend touched [$iterm getNet]
        }
      }
    }
    set first_size [lindex $first 2]
    set first_lead [join [lrange $first 0 1]]
    set best_lead [join [lrange $best 0 1]]
    set best [lindex $best 2]
    puts [format "eco_clock: %s/%s by %s after %s (was %s after %s), lane %.1f to %.1f ps, macro %.1f ps" \
      [$macro getName] $clock_pin $best $best_lead $first_size $first_lead [expr { $lane_first - $port_arrival }] \
      [expr { $lane_last - $port_arrival }] \
      [expr { [clock_arrival $macro [lindex $clock_pins 0]] - $port_arrival }]]
  }
}

# ------------------------------------------------------------------------------
# Final fit
# ------------------------------------------------------------------------------
# With the leaves and macro legs set, the first pad is sized once more to
# bring the whole tree inside the window, nearest its middle.
if { [llength $pads] > 0 } {
  set pad [lindex $pads 0]
  set first_size [[$pad getMaster] getName]
  set best $first_size
  set best_error 1e9
  foreach size $bank_buffer_sizes {
    $pad swapMaster [[ord::get_db] findMaster $size]
    lassign [latency_range $sinks $port_arrival] earliest latest
    set error [expr { abs(($earliest + $latest) / 2.0 - $window_middle)
                      + 1000.0 * (max(0.0, $latest - $window_high) + max(0.0, $window_low - $earliest)) }]
    if { $error < $best_error } {
      set best $size
      set best_error $error
    }
  }
  $pad swapMaster [[ord::get_db] findMaster $best]
  lassign [latency_range $sinks $port_arrival] earliest latest
  puts [format "eco_clock: first pad %s, tree %.1f to %.1f ps" $best $earliest $latest]
}
