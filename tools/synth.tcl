# ==============================================================================
# synth.tcl : gatesyn synthesis of one Botein-OQA level
# ==============================================================================

# Usage: gatesyn tools/synth.tcl LEVEL OUT_DIR LANES LIBERTY...
# Run from the repository root. LANES may be "-" for the package default.

lassign $argv level out_dir lanes
set liberty_files [lrange $argv 3 end]

if {$level ni {oqa_slice oqa_merge oqa_top}} { error "synth.tcl: unknown level '$level'" }
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells come first, because the first file sets the units (ps, fF)
# and the macro views are in ns and pF.
foreach liberty $liberty_files {
  read_liberty $liberty
}

# The platform's own bars, plus DFFHQx4, which has no scan twin. Flops then map
# to DFFHQN cells that the layout flow swaps for SDFH. No clock gate is
# inferred, so the ICG cells are those that the source places.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# One module per file, so the library folder supplies exactly the modules that
# the level instantiates.
set rtl_options [list -top $level -library_dir rtl]
if {$lanes ne "-" && $lanes ne ""} {
  lappend rtl_options -define OQA_LANES=$lanes
}
if {$level eq "oqa_top"} {
  lappend rtl_options -blackbox oqa_slice -blackbox oqa_merge
  set sources [list rtl/oqa_pkg.sv rtl/oqa_slice.sv rtl/oqa_merge.sv rtl/oqa_top.sv]
} else {
  set sources [list rtl/oqa_pkg.sv rtl/$level.sv]
}
read_rtl {*}$rtl_options {*}$sources

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set_thread_count 8

# Every register of the source keeps its cell and polarity, so the sign-off
# RTL check can pair them by name. Registers that are constant or equal from
# reset on would else be joined, which that check cannot follow.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Port budgets count from the mean register clock arrival, so the clocks are
# ideal here. An estimated tree would credit every input with its latency.
set_clock_latency 0 [all_clocks]

# Clock gates that are always enabled in some mode stay as placed.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                 > $out_dir/results.txt
report_cell_usage -flat        > $out_dir/cell_usage.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_checks -path_count 10   > $out_dir/paths.txt
report_wns -digits 1           > $out_dir/wns.txt

# Cell classes
set total 0
set flops 0
set buffers 0
set inverters 0
set ties 0
set macros 0
set gates 0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { incr by_vt($vt) }
  if {[string match ICG* $master]} {
    incr gates
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    incr flops
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[get_property $cell is_inverter]} {
    incr inverters
  } elseif {[string match TIE* $master]} {
    incr ties
  }
}
set standard [expr {$total - $macros}]
set slvt_share [expr {$standard ? 100.0 * $by_vt(SL) / $standard : 0.0}]

set summary [open $out_dir/cell_counts.txt w]
puts $summary [format "%-24s %8s" figure value]
puts $summary [format "%-24s %8d" cells $total]
puts $summary [format "%-24s %8d" logic_cells [expr {$total - $buffers - $ties}]]
puts $summary [format "%-24s %8d" flops $flops]
puts $summary [format "%-24s %8d" buffers $buffers]
puts $summary [format "%-24s %8d" inverters $inverters]
puts $summary [format "%-24s %8d" ties $ties]
puts $summary [format "%-24s %8d" clock_gates $gates]
puts $summary [format "%-24s %8d" macros $macros]
puts $summary [format "%-24s %8d" lvt $by_vt(L)]
puts $summary [format "%-24s %8d" rvt $by_vt(R)]
puts $summary [format "%-24s %8d" slvt $by_vt(SL)]
puts $summary [format "%-24s %8.1f" slvt_percent $slvt_share]
puts $summary [format "%-24s %8.1f" worst_slack_ps [worst_slack -max]]
close $summary
