# ==============================================================================
# oqa_slice.sdc : slice partition timing constraints, func and shift
# ==============================================================================

# Times in ps, loads in fF. The mode comes from SIGNOFF_MODE (func by default).
# Set ::clock_tree_built to 1 before sourcing this file again after the clock
# tree, and ::timing_view to 1 when writing the partition's timing views.

set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set sdc_mode $::SIGNOFF_MODE }
if {$sdc_mode ni {func shift}} { error "oqa_slice.sdc: unknown mode $sdc_mode" }

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set clk_period [expr {$sdc_mode eq "func" ? 740.7 : 10000.0}]

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Derates, drive and load
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The bank model has a typical view only, so it takes 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Every pin faces a top station across the band between partitions. A BUFx4
# stands for the repeater there, and 5 fF for a station flop's input and about
# 25 um of band wire. The driver is left out of timing views, because the
# view writer would add its delay to every arc.
if {!([info exists ::timing_view] && $::timing_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

set test_value [expr {$sdc_mode eq "shift" ? 1 : 0}]

if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  # scan_en is 0 in functional operation and 1 in shift. The layout flow may
  # set ::scan_en_free to 1 so that shift paths get hold repair under clk.
  set_case_analysis $test_value [get_ports scan_en]
}
# test_mode drives the clock gates' test enable, so it follows the mode like
# scan_en.
set_case_analysis $test_value [get_ports test_mode]

# ------------------------------------------------------------------------------
# Partition ports, 450 ps outside each way
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set_input_delay  {*}$clk_outside -max 450 [all_inputs -no_clocks]
set_input_delay  {*}$clk_outside -min 0   [all_inputs -no_clocks]

# The pipe inputs come from the die's pins through one port buffer each.
# Against the top's pipe budget, which counts from the early-derated mean of
# the top's registers, they read -12.9 ps of hold at FF when they had no
# buffer (run 009), so the slice pads them for 20 ps more than its other
# inputs.
set_input_delay  {*}$clk_outside -min -20 [get_ports -filter "direction == input" pipe_*]

set_output_delay {*}$clk_outside -max 450 [all_outputs]
set_output_delay {*}$clk_outside -min 0   [all_outputs]
