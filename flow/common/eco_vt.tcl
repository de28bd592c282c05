# ==============================================================================
# eco_vt.tcl : clock legs and last setup misses by threshold flavour
# ==============================================================================

# Sourced by route_post.tcl after its rounds, on extracted wires, so that
# nothing after it routes again. The flavours of one cell share their
# footprint and pins and differ only in the threshold layers, so a swap moves
# no wire. The clock part runs where the level trims its own tree.
#
# Setup: the slice's last setup misses sit on input paths into the skid
# flops, whose delay is mostly hold padding for the ports' -20 ps minimum
# input delay: at route-25 they held 13 to 20 ps of hold at FF and 0 to 1 ps
# of setup at SS. Repair's own moves were taken back there (timed in full,
# they ended worse), and a mend buffer costs about 34 ps at SS for 13 ps at
# FF.
#
# A cell of the worst paths is swapped to a faster threshold flavour (R to L
# to SL) as long as hold through its output keeps ECO_HOLD_MARGIN and the
# endpoint gains. Clock cells, registers and macros are left alone here.

proc vt_faster { master_name } {
  if { ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name - base flavour] } {
    return {}
  }
  set order [dict get {R {L SL} L {SL} SL {}} $flavour]
  set masters {}
  foreach next $order {
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
    if { $master ne "NULL" } {
      lappend masters $master
    }
  }
  return $masters
}

proc vt_cell_allowed { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 0
    }
  }
  return 1
}

proc vt_trim { block target hold_margin passes } {
  set swapped 0
  set tried [dict create]
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $target]
    if { [llength $paths] == 0 } {
      break
    }
    set gained 0
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if { [dict exists $tried [$inst getName]] || ![vt_cell_allowed $inst] } {
          continue
        }
        dict set tried [$inst getName] 1
        set original [$inst getMaster]
        set setup_before [get_property $endpoint slack_max]
        set kept $original
        foreach faster [vt_faster [$original getName]] {
          $inst swapMaster $faster
          set hold_after [get_property $pin slack_min]
          set setup_after [get_property $endpoint slack_max]
          if { $hold_after >= $hold_margin && $setup_after > $setup_before } {
            set kept $faster
            set setup_before $setup_after
          } else {
            $inst swapMaster $kept
            break
          }
        }
        if { $kept ne $original } {
          incr swapped
          incr gained
          puts [format "eco_vt: %s %s to %s, endpoint %s at %.2f ps" [$inst getName] \
            [$original getName] [$kept getName] [get_full_name $endpoint] $setup_before]
        }
        if { $setup_before >= $target } {
          break
        }
      }
    }
    if { $gained == 0 } {
      break
    }
  }
  return $swapped
}

# ------------------------------------------------------------------------------
# Clock legs by flavour
# ------------------------------------------------------------------------------
# The rounds after the clock trim route some 2,000 nets again, and the slice's
# lanes then came out up to 8 ps later against 1.5 ps for their banks, 22 ps
# ahead where 20 is allowed, with the tree's last register 0.1 ps past the
# window (first run with spread clock buffers). Each bank leg's lead, clock
# gate and bank buffer, and the first root pad, are therefore set once more
# among the flavours of their own size, which moves no wire, toward the same
# aims as the clock trim: the bank midway in its advance over the lane, the
# tree nearest the window's middle and inside it. ECO_CLOCK_FLAVOURS turns this
# on; the merge's legs stayed inside their window without it (signoff-merge-7).
proc vt_flavours { master } {
  if { ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] - base flavour] } {
    return [list $master]
  }
  set masters {}
  foreach next {L R SL} {
    set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
    if { $candidate ne "NULL" } {
      lappend masters $candidate
    }
  }
  return $masters
}

if { $::env(ECO_CLOCK_TRIM) && $::env(ECO_CLOCK_FLAVOURS) } {
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    # One leg for each clock buffer: a gated port has a buffer of its own,
    # with its clock gate in the lead's place.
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
      set buffer [$block findInst $buffer_name]
      if { ![string match bank_clock* [$buffer getName]] } {
        continue
      }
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
      set lane_arrivals {}
      foreach register [lane_registers $macro] {
        lappend lane_arrivals [clock_arrival $register CLK]
      }
      set lane_first [tcl::mathfunc::min {*}$lane_arrivals]
      set lane_last  [tcl::mathfunc::max {*}$lane_arrivals]
      set aim [expr { ($lane_first - $lead_low + $lane_last - $lead_high) / 2.0 }]
      set cells {}
      foreach cell [list $lead $gate $buffer] {
        if { $cell ne "" } {
          lappend cells $cell
        }
      }
      set was {}
      foreach cell $cells {
        lappend was [$cell getMaster]
      }
      set best $was
      set best_error 1e9
      set choices [list {}]
      foreach cell $cells {
        set longer {}
        foreach choice $choices {
          foreach master [vt_flavours [$cell getMaster]] {
            lappend longer [concat $choice [list $master]]
          }
        }
        set choices $longer
      }
      foreach choice $choices {
        foreach cell $cells master $choice {
          $cell swapMaster $master
        }
        set error [expr { abs([clock_arrival $macro $clock_pin] - $aim) }]
        if { [clock_slew $macro $clock_pin] > $bank_slew } {
          set error [expr { $error + 1000.0 }]
        }
        if { $error < $best_error } {
          set best $choice
          set best_error $error
        }
      }
      foreach cell $cells master $best {
        $cell swapMaster $master
      }
      set arrival [clock_arrival $macro $clock_pin]
      set chosen {}
      set first {}
      foreach master $best old $was {
        lappend chosen [$master getName]
        lappend first [$old getName]
      }
      puts [format "eco_vt: %s/%s by %s (was %s), ahead of its lane by %.1f to %.1f ps" \
        [$macro getName] $clock_pin [join $chosen " after "] [join $first " after "] \
        [expr { $lane_first - $arrival }] [expr { $lane_last - $arrival }]]
    }
  }

  if { [llength $pads] > 0 } {
    set pad [lindex $pads 0]
    set was [$pad getMaster]
    set best $was
    set best_error 1e9
    foreach master [vt_flavours $was] {
      $pad swapMaster $master
      lassign [latency_range $sinks $port_arrival] earliest latest
      set error [expr { abs(($earliest + $latest) / 2.0 - $window_middle)
                        + 1000.0 * (max(0.0, $latest - $window_high) + max(0.0, $window_low - $earliest)) }]
      if { $error < $best_error } {
        set best $master
        set best_error $error
      }
    }
    $pad swapMaster $best
    lassign [latency_range $sinks $port_arrival] earliest latest
    puts [format "eco_vt: first pad %s (was %s), tree %.1f to %.1f ps" [$best getName] [$was getName] \
      $earliest $latest]
  }
}

# ------------------------------------------------------------------------------
# Setup by flavour
# ------------------------------------------------------------------------------
set vt_swapped [vt_trim $block $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 3]
puts [format "eco_vt: %d cells swapped to a faster flavour, setup %.2f ps, hold %.2f ps" \
  $vt_swapped [sta::worst_slack -max] [sta::worst_slack -min]]
