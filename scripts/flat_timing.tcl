# ==============================================================================
# flat_timing.tcl : flat timing of every level on extracted wires
# ==============================================================================

foreach name {FLAT_CORNER FLAT_BUILD FLAT_REPORTS FLAT_LIB_DIR} {
  if { ![info exists ::env($name)] } {
    puts "FLAT FAIL $name is not set"
    exit 2
  }
}
set corner $::env(FLAT_CORNER)
if { $corner ni {slow fast} } {
  puts "FLAT FAIL corner '$corner' is neither slow nor fast"
  exit 2
}
set build_dir  [file normalize $::env(FLAT_BUILD)]
set report_dir [file normalize $::env(FLAT_REPORTS)]
set lib_dir    $::env(FLAT_LIB_DIR)
file mkdir $report_dir

set top_level        oqa_top
set partition_levels {oqa_slice oqa_merge}
set failures         {}

# The limits may be tightened from the environment, to see each check fail.
set insertion_limit  [expr { [info exists ::env(FLAT_INSERTION_LIMIT)] ? $::env(FLAT_INSERTION_LIMIT) : 640.0 }]
set skew_limit       [expr { [info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 120.0 }]
set tap_spread_limit [expr { [info exists ::env(FLAT_TAP_SPREAD_LIMIT)] ? $::env(FLAT_TAP_SPREAD_LIMIT) : 15.0 }]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc give_up { reason } {
  puts "FLAT $::corner FAIL cannot compute: $reason"
  exit 2
}

proc figure { name value { format %.1f } } {
  puts [format "FLAT %s %-28s $format" $::corner $name $value]
}

proc check { name value limit relation } {
  if { $relation eq "max" ? $value > $limit : $value < $limit } {
    lappend ::failures [format "%s %.1f, limit %.1f" $name $value $limit]
  }
}

# The top's final results are those of its ECO stage.
proc result_file { level name } {
  set variant [expr { $level eq "oqa_top" ? "eco" : "base" }]
  set path $::build_dir/$level/flow/results/asap7/$level/$variant/$name
  if { ![file readable $path] } {
    give_up "$path is missing"
  }
  return $path
}

# Late arrival of a rising edge at a pin, from the arrival at the clock port
proc latency { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    give_up "no rising arrival at [get_full_name $pin]"
  }
  return [expr { $value - $::port_arrival }]
}

proc finite { value what } {
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    give_up "$what reads '$value'"
  }
  return $value
}

proc write_paths { file title path_ends } {
  puts $file "# $title"
  if { [llength $path_ends] == 0 } {
    puts $file "no paths\n"
    return
  }
  with_output_to_variable text { sta::report_path_ends $path_ends }
  puts $file $text
}

# ------------------------------------------------------------------------------
# Netlists and libraries
# ------------------------------------------------------------------------------
set netlists {}
foreach level [concat $partition_levels $top_level] {
  lappend netlists [result_file $level 6_final.v]
}

# Threshold flavours and macros are taken from the cells the netlists use.
set flavours {}
set macro_cells {}
foreach netlist $netlists {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  foreach { match tag } [regexp -all -inline {_ASAP7_75t_([A-Z]+)\s} $text] {
    lappend flavours $tag
  }
  foreach { match name } [regexp -all -inline -line {^\s*(fake[a-z0-9_]+)\s} $text] {
    lappend macro_cells $name
  }
}
set flavours    [lsort -unique $flavours]
set macro_cells [lsort -unique $macro_cells]
if { [llength $flavours] == 0 } {
  give_up "no kit cells in the netlists"
}

set corner_tag [dict get {slow SS fast FF} $corner]
set liberty_files {}
foreach tag $flavours {
  if { ![dict exists {L LVT R RVT SL SLVT} $tag] } {
    give_up "unknown threshold flavour _ASAP7_75t_$tag"
  }
  set vt [dict get {L LVT R RVT SL SLVT} $tag]
  foreach name [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                  OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    lappend liberty_files $lib_dir/asap7sc7p5t_$name
  }
}
# The memories have one view for every corner.
foreach cell $macro_cells {
  lappend liberty_files $lib_dir/$cell.lib
}
foreach file $liberty_files {
  if { ![file readable $file] } {
    give_up "$file is missing"
  }
  read_liberty $file
}
figure flavours [join $flavours ,] %s

foreach netlist $netlists {
  read_verilog $netlist
}
# Without LEF the design links from Liberty alone, which is all timing needs.
if { ![link_design -no_black_boxes $top_level] } {
  give_up "link of $top_level left cells without a Liberty view"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
read_spef [result_file $top_level 6_final.spef]

set partitions {}
foreach cell [get_cells *] {
  set level [get_property $cell ref_name]
  if { $level in $partition_levels } {
    lappend partitions [get_full_name $cell]
    read_spef -path [get_full_name $cell] [result_file $level 6_final.spef]
  }
}
foreach level $partition_levels {
  if { [lsearch -exact [lmap name $partitions { get_property [get_cells $name] ref_name }] $level] < 0 } {
    give_up "no instance of $level in $top_level"
  }
}
figure partitions [llength $partitions] %d

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
set constraint_dir [file normalize [file dirname [info script]]/../constraints]
read_sdc $constraint_dir/$top_level.sdc

# The memories take the derate that the partitions give them.
set memory_cells [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_128x64}]
if { [llength $memory_cells] != 2 } {
  give_up "[llength $memory_cells] of the two memory cells found for their derate"
}
read_sdc $constraint_dir/oqa_flat.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
# A driver without parasitics counts only where its net has a load and is not
# held constant. Ties and unused macro outputs are left out that way.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count]
     || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_count] } {
  give_up "report_parasitic_annotation did not parse"
}
set unannotated 0
set unloaded    0
set constant    0
foreach line [split $text \n] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] < 2 } {
      incr unloaded
      continue
    }
    if { [sta::pin_sim_logic_value $pin] in {0 1} } {
      incr constant
      continue
    }
  } elseif { [llength [get_ports -quiet $name]] == 0 } {
    give_up "unannotated driver $name not found"
  }
  incr unannotated
  if { $unannotated <= 20 } {
    puts "FLAT $corner unannotated driver $name"
  }
}
figure unannotated_drivers $unannotated %d
figure unannotated_unloaded $unloaded %d
figure unannotated_constant $constant %d
figure partial_drivers $partial_count %d

# A top net that misses from the top SPEF still reads as annotated when its
# partition side has parasitics, so every top net with a load must have a
# D_NET of its own there. Escapes are dropped from both sets of names.
set name_map [dict create]
set extracted [dict create]
set handle [open [result_file $top_level 6_final.spef]]
while { [gets $handle line] >= 0 } {
  if { [regexp {^(\*[0-9]+) (\S+)$} $line -> index name] } {
    dict set name_map $index $name
  } elseif { [regexp {^\*D_NET (\S+)} $line -> name] } {
    if { [dict exists $name_map $name] } {
      set name [dict get $name_map $name]
    }
    dict set extracted [string map {\\ ""} $name] 1
  }
}
close $handle
set top_nets 0
set unextracted 0
foreach net [get_nets *] {
  if { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2 } {
    continue
  }
  incr top_nets
  if { ![dict exists $extracted [string map {\\ ""} [get_full_name $net]]] } {
    incr unextracted
    if { $unextracted <= 20 } {
      puts "FLAT $corner top net without a D_NET [get_full_name $net]"
    }
  }
}
figure top_nets $top_nets %d
figure top_nets_unextracted $unextracted %d

if { $unannotated > 0 || $partial_count > 0 || $unextracted > 0 } {
  lappend failures "$unannotated drivers without parasitics, $partial_count with part of them,\
    $unextracted top nets missing from the top SPEF"
}

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------
set setup_wns [finite [sta::worst_slack -max] "setup WNS"]
set setup_tns [finite [sta::total_negative_slack -max] "setup TNS"]
set hold_wns  [finite [sta::worst_slack -min] "hold WNS"]
set hold_tns  [finite [sta::total_negative_slack -min] "hold TNS"]
figure setup_wns_ps $setup_wns
figure setup_tns_ps $setup_tns
figure hold_wns_ps  $hold_wns
figure hold_tns_ps  $hold_tns
check setup_wns_ps $setup_wns 0.0 min
check hold_wns_ps  $hold_wns  0.0 min

# Paths that start or end at a memory, whose arcs are estimates while the
# memories' views are typical only
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"]
foreach { name delay } { memory_setup_wns_ps max memory_hold_wns_ps min } {
  set worst ""
  foreach direction { -from -to } {
    foreach path [find_timing_paths $direction $macros -path_delay $delay -group_path_count 1] {
      set slack [finite [get_property $path slack] "$name slack"]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  if { $worst eq "" } {
    give_up "no timed path starts or ends at a memory"
  }
  figure $name $worst
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------
# Every rising-edge flop on clk at both levels, and every clock pin of every
# SRAM. Arrivals are late ones with the derate, so OCV between two sinks stays
# in the slacks and is not counted as skew.
set port_arrival [finite [get_property [get_ports clk] arrival_max_rise] "arrival at port clk"]

set sinks [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"]
foreach macro $macros {
  set clocked 0
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if { [sta::is_clock $pin] } {
      dict set sinks [get_full_name $pin] $pin
      incr clocked
    }
  }
  if { $clocked == 0 } {
    give_up "no clock reaches SRAM [get_full_name $macro]"
  }
}
if { [dict size $sinks] == 0 } {
  give_up "no clock sinks on clk"
}
figure sinks [dict size $sinks] %d
figure srams [llength $macros] %d

set latest ""
set earliest ""
dict for { name pin } $sinks {
  set value [latency $pin]
  if { $latest eq "" || $value > $latest } {
    set latest $value
    set latest_sink $name
  }
  if { $earliest eq "" || $value < $earliest } {
    set earliest $value
    set earliest_sink $name
  }
}
set skew [expr { $latest - $earliest }]
figure insertion_max_ps $latest
figure insertion_min_ps $earliest
figure skew_ps $skew
puts "FLAT $corner latest sink $latest_sink"
puts "FLAT $corner earliest sink $earliest_sink"
check insertion_max_ps $latest $insertion_limit max
check skew_ps $skew $skew_limit max

# ------------------------------------------------------------------------------
# H-tree taps
# ------------------------------------------------------------------------------
set taps [lsort -dictionary [lmap cell [get_cells -quiet htree_tap_*] { get_full_name $cell }]]
if { [llength $taps] < 2 } {
  give_up "[llength $taps] tap buffers (htree_tap_*)"
}
set tap_arrivals {}
foreach tap $taps {
  set pin [get_pins -quiet $tap/Y]
  if { [llength $pin] == 0 } {
    give_up "tap $tap has no pin Y"
  }
  set value [latency $pin]
  lappend tap_arrivals $value
  figure tap_[string map {htree_tap_ ""} $tap]_ps $value
}
set tap_spread [expr { [tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals] }]
figure tap_spread_ps $tap_spread
check tap_spread_ps $tap_spread $tap_spread_limit max

# ------------------------------------------------------------------------------
# Hold across partition edges
# ------------------------------------------------------------------------------
# A path crosses when it passes a pin of a partition instance. The worst path
# to each endpoint among those is kept, so a loop inside the partition cannot
# hide a crossing path to the same flop.
set edge_pins {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects [get_cells $partition]] {
    if { [llength [get_property $pin clocks]] == 0 } {
      lappend edge_pins $pin
    }
  }
}
set crossing [find_timing_paths -path_delay min -through $edge_pins \
  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if { [llength $crossing] == 0 } {
  give_up "no timed hold path crosses a partition edge"
}
# Paths from or to a top port are counted apart as well, since their hold
# depends on the port budgets rather than on the trees alone.
set crossing_wns ""
set register_wns ""
set crossing_violators {}
set port_violators 0
foreach path_end $crossing {
  set slack [finite [get_property $path_end slack] "hold slack across an edge"]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set at_port [expr { [llength [get_ports -quiet $start]] + [llength [get_ports -quiet $end]] > 0 }]
  if { $crossing_wns eq "" || $slack < $crossing_wns } {
    set crossing_wns $slack
  }
  if { !$at_port && ($register_wns eq "" || $slack < $register_wns) } {
    set register_wns $slack
  }
  if { $slack < 0.0 } {
    lappend crossing_violators [format "%9.1f  %s -> %s" $slack $start $end]
    incr port_violators $at_port
  }
}
if { $register_wns eq "" } {
  give_up "no register-to-register hold path crosses a partition edge"
}
figure crossing_hold_paths [llength $crossing] %d
figure crossing_hold_wns_ps $crossing_wns
figure crossing_hold_violators [llength $crossing_violators] %d
figure crossing_hold_register_wns_ps $register_wns
figure crossing_hold_port_violators $port_violators %d
check crossing_hold_wns_ps $crossing_wns 0.0 min

# ------------------------------------------------------------------------------
# Path report
# ------------------------------------------------------------------------------
set report_file $report_dir/paths_$corner.rpt
set file [open $report_file w]
puts $file "Flat timing of $top_level, corner $corner, func mode\n"
write_paths $file "ten worst setup paths" \
  [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9]
write_paths $file "ten worst hold paths" \
  [lrange [find_timing_paths -path_delay min -group_path_count 10 -sort_by_slack] 0 9]
write_paths $file "ten worst hold paths across partition edges" [lrange $crossing 0 9]
puts $file "# hold violators across partition edges (slack ps, startpoint -> endpoint)"
puts $file [join $crossing_violators \n]
close $file
puts "FLAT $corner paths written to $report_file"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach failure $failures {
  puts "FLAT $corner FAIL $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "FLAT $corner PASS"
exit 0
