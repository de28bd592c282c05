# ==============================================================================
# cts_post.tcl : local tree latency, constraints and repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints with the tree built
# ------------------------------------------------------------------------------
# SDC_FILE is gone by this stage, so the path is taken from this file's own.
set ::clock_tree_built 1
source [file normalize [file dirname [info script]]/../../constraints/oqa_top.sdc]

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Partition latency from the views
# ------------------------------------------------------------------------------
# The views give the clock pin's insertion delay as min and max
# clock_tree_path arcs, scalar or over input slew. The first entry, at the
# sharpest edge, is taken, since a tap buffer drives each clock pin. A view
# without the arcs cannot set the window.
proc view_latency { text cell pin type } {
  set cell_at [lindex [regexp -inline -indices "cell *\\( *\"?$cell\"? *\\)" $text] 0 0]
  if { $cell_at == {} } {
    return {}
  }
  set pin_at [lindex [regexp -inline -indices -start $cell_at "pin *\\( *\"?$pin\"? *\\)" $text] 0 0]
  if { $pin_at == {} } {
    return {}
  }
  set type_at [lindex [regexp -inline -indices -start $pin_at "timing_type *: *$type *;" $text] 0 0]
  if { $type_at == {} } {
    return {}
  }
  set tables [regexp -all -inline -start $type_at {values *\( *"([0-9.eE+-]+)[^)]*\)} $text]
  list [lindex $tables 1] [lindex $tables 3]
}

proc partition_window { block files } {
  set window_min {}
  set window_max {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set cell [[$inst getMaster] getName]
    set pin {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [string match clk_tap_* [[$iterm getNet] getName]] } {
        set pin [[$iterm getMTerm] getName]
      }
    }
    set found 0
    foreach file $files {
      if { [file extension $file] == ".gz" } {
        continue
      }
      set handle [open $file]
      set text [read $handle]
      close $handle
      set late  [view_latency $text $cell $pin max_clock_tree_path]
      set early [view_latency $text $cell $pin min_clock_tree_path]
      if { [llength $late] == 2 && [llength $early] == 2 } {
        set window_min [tcl::mathfunc::min {*}$early {*}$window_min]
        set window_max [tcl::mathfunc::max {*}$late {*}$window_max]
        set found 1
        break
      }
    }
    if { !$found } {
      utl::error FLW 871 "Local trees: no clock_tree_path on $cell/$pin in $files."
    }
  }
  list $window_min $window_max
}

set block [ord::get_db_block]
set targets [dict create]
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
  lassign [partition_window $block $files] window_min window_max
  dict set targets $corner [expr { ($window_min + $window_max) / 2.0 }]
  utl::info FLW 872 [format "Local trees: partition window at %s %.1f to %.1f ps." \
    $corner $window_min $window_max]
}

# ------------------------------------------------------------------------------
# Padding below the station and west column taps
# ------------------------------------------------------------------------------
# Buffers go in right behind the tap, so that the tap keeps one small load.
# The partitions' trees are partly wire and slow down less from FF to SS
# than a chain of RVT buffers, so each pad takes the threshold flavour that
# brings the group nearest the window at both corners together.
proc rise_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { ![regexp {\(\S+ \^\) r \S+:([0-9.eE+-]+)} $text -> late] } {
    utl::error FLW 876 "Local trees: no rising arrival at $pin in $corner."
  }
  return $late
}

proc clock_sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]] } {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    } else {
      set found [concat $found [clock_sinks [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

proc local_latency { name } {
  set pins [clock_sinks [[[[ord::get_db_block] findInst htree_tap_$name] findITerm Y] getNet]]
  set latency [dict create]
  foreach corner {slow fast} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr { $sum + [rise_arrival $pin $corner] }]
    }
    dict set latency $corner [expr { $sum / [llength $pins] - [rise_arrival htree_tap_$name/Y $corner] }]
  }
  return $latency
}

proc mismatch { latency targets } {
  expr { max(abs([dict get $latency slow] - [dict get $targets slow]),
             abs([dict get $latency fast] - [dict get $targets fast])) }
}

# Where the window lies below the deepest local tree, as with views taken
# before the partitions' trees, the local trees are padded to that tree so
# that the top's own flops still agree.
set groups {}
foreach inst [$block getInsts] {
  if { [string match htree_local_* [$inst getName]] } {
    lappend groups [string range [$inst getName] [string length htree_local_] end]
  }
}
set latencies [dict create]
foreach name $groups {
  dict set latencies $name [local_latency $name]
  if { [dict get $latencies $name slow] > [dict get $targets slow] } {
    set targets [dict get $latencies $name]
  }
}
utl::info FLW 875 [format "Local trees: %.1f ps at SS and %.1f ps at FF from tap to flops." \
  [dict get $targets slow] [dict get $targets fast]]

set pad_cells {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_SL}
set pad_limit 40
foreach name $groups {
  set tap      [$block findInst htree_tap_$name]
  set dbu      [$block getDbUnitsPerMicron]
  set location [lmap value [$tap getLocation] { expr { double($value) / $dbu } }]
  set before   [dict get $latencies $name]
  set latency  $before
  set count    0
  unset_dont_touch [get_cells htree_tap_$name]
  while 1 {
    if { $count == $pad_limit } {
      utl::error FLW 873 "Local trees: $name still off the window after $count buffers."
    }
    incr count
    set pad [get_full_name [insert_buffer -buffer_cell [lindex $pad_cells 0] -net clk_tap_$name \
      -location $location -buffer_name htree_pad_${name}_$count -net_name clk_pad_${name}_$count]]
    set trials [dict create]
    foreach cell $pad_cells {
      replace_cell $pad $cell
      estimate_parasitics -placement
      dict set trials $cell [local_latency $name]
    }

    # The flavour whose own FF to SS ratio is nearest what is still missing
    # goes in, unless only another one still brings the group nearer.
    set gap_slow [expr { [dict get $targets slow] - [dict get $latency slow] }]
    set gap_fast [expr { [dict get $targets fast] - [dict get $latency fast] }]
    set by_ratio {}
    set by_mismatch {}
    dict for {cell trial} $trials {
      set step_slow [expr { [dict get $trial slow] - [dict get $latency slow] }]
      set step_fast [expr { [dict get $trial fast] - [dict get $latency fast] }]
      lappend by_ratio [list $cell [expr { abs($step_fast * $gap_slow - $gap_fast * $step_slow) }]]
      lappend by_mismatch [list $cell [mismatch $trial $targets]]
    }
    set best_cell [lindex [lsort -real -index 1 $by_ratio] 0 0]
    if { [mismatch [dict get $trials $best_cell] $targets] >= [mismatch $latency $targets] } {
      set best_cell [lindex [lsort -real -index 1 $by_mismatch] 0 0]
    }
    set best [dict get $trials $best_cell]
    if { [mismatch $best $targets] >= [mismatch $latency $targets] } {
      remove_buffers [get_cells $pad]
      estimate_parasitics -placement
      incr count -1
      break
    }
    replace_cell $pad $best_cell
    set latency $best
  }
  utl::info FLW 874 [format "Local trees: %-14s %6.1f / %5.1f ps at SS / FF below its tap, %2d buffers added, now %6.1f / %5.1f ps." \
    $name [dict get $before slow] [dict get $before fast] $count [dict get $latency slow] [dict get $latency fast]]
}

foreach inst [$block getInsts] {
  if { [string match htree_* [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if { [string match clk_tap_* [$net getName]] || [string match clk_pad_* [$net getName]] } {
    set_dont_touch [get_nets [$net getName]]
  }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Padding buffers need their supplies.
global_connect
