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
# Partition latency from the slow views
# ------------------------------------------------------------------------------
# The views give the clock pin's insertion delay as min and max
# clock_tree_path arcs. A view without them cannot set the window.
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
  set values [regexp -all -inline -start $type_at {values *\( *"([0-9.eE+-]+)" *\)} $text]
  list [lindex $values 1] [lindex $values 3]
}

set block [ord::get_db_block]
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
  foreach file $::env(SLOW_LIB_FILES) {
    if { [file extension $file] == ".gz" } {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set late  [view_latency $text $cell $pin max_clock_tree_path]
    set early [view_latency $text $cell $pin min_clock_tree_path]
    if { [llength $late] == 2 && [llength $early] == 2 } {
      set window_min [expr { min([join [concat $early $window_min] ,]) }]
      set window_max [expr { max([join [concat $late $window_max] ,]) }]
      set found 1
      break
    }
  }
  if { !$found } {
    utl::error FLW 871 "Local trees: no clock_tree_path on $cell/$pin in the slow views."
  }
}
set target [expr { ($window_min + $window_max) / 2.0 }]
utl::info FLW 872 [format "Local trees: partition window %.1f to %.1f ps, target %.1f ps." \
  $window_min $window_max $target]

# ------------------------------------------------------------------------------
# Padding below the station and west column taps
# ------------------------------------------------------------------------------
# Buffers go in right behind the tap, so that the tap keeps one small load.
# A buffer delays alike at SS and FF, as the partitions' own trees do, where
# a wire would not.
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
  set tap_arrival [get_property [get_pins htree_tap_$name/Y] arrival_max]
  set sum 0.0
  set pins [clock_sinks [[[ord::get_db_block] findInst htree_tap_$name] findITerm Y] getNet]]
  foreach pin $pins {
    set sum [expr { $sum + [get_property [get_pins $pin] arrival_max] }]
  }
  expr { $sum / [llength $pins] - $tap_arrival }
}

set pad_cell  BUFx4f_ASAP7_75t_R
set pad_limit 40
set_scene slow
foreach inst [$block getInsts] {
  if { ![string match htree_local_* [$inst getName]] } {
    continue
  }
  set name     [string range [$inst getName] [string length htree_local_] end]
  set tap      [$block findInst htree_tap_$name]
  set dbu      [$block getDbUnitsPerMicron]
  set location [lmap value [$tap getLocation] { expr { double($value) / $dbu } }]
  set before   [local_latency $name]
  set latency  $before
  set stage    0.0
  set count    0
  while { $latency + $stage / 2 < $target } {
    if { $count == $pad_limit } {
      utl::error FLW 873 "Local trees: $name still at $latency ps after $count buffers."
    }
    incr count
    insert_buffer -buffer_cell $pad_cell -net clk_tap_$name -location $location \
      -buffer_name htree_pad_${name}_$count -net_name clk_pad_${name}_$count
    estimate_parasitics -placement
    set previous $latency
    set latency [local_latency $name]
    set stage [expr { $latency - $previous }]
  }
  utl::info FLW 874 [format "Local trees: %-14s %6.1f ps below its tap, %2d buffers added, now %6.1f ps." \
    $name $before $count $latency]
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
