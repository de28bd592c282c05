# ==============================================================================
# oqa_top.sdc : top-level timing constraints, func and shift
# ==============================================================================

# Times in ps, loads in fF. The mode comes from SIGNOFF_MODE (func by default).
# Set ::clock_tree_built to 1 before sourcing this file again after the clock
# tree, so that port delays count from the mean register clock arrival.

set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set sdc_mode $::SIGNOFF_MODE }
if {$sdc_mode ni {func shift}} { error "oqa_top.sdc: unknown mode $sdc_mode" }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
  set clk_period  740.7
  set pclk_period 5000.0
} else {
  set clk_period  10000.0
  set pclk_period 10000.0
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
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
# test_mode selects the reset bypass and the clock gates' test enable, so it
# follows the mode like scan_en.
set_case_analysis $test_value [get_ports test_mode]

# ------------------------------------------------------------------------------
# Port budgets from the mean register clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Scan chains 0 to 22 are on clk, chain 23 on pclk
set clk_scan_in   {}
set clk_scan_out  {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set pclk_scan_in  [get_ports {scan_in[23]}]
set pclk_scan_out [get_ports {scan_out[23]}]

if {$sdc_mode eq "func"} {

  # Pipe reports
  set_input_delay  {*}$clk_outside -max 300 [get_ports -filter "direction == input" pipe_*]
  set_input_delay  {*}$clk_outside -min 0   [get_ports -filter "direction == input" pipe_*]
  set_output_delay {*}$clk_outside -max 300 [get_ports -filter "direction == output" pipe_*]
  set_output_delay {*}$clk_outside -min 0   [get_ports -filter "direction == output" pipe_*]

  # Query command port
  set_input_delay  {*}$clk_outside -max 330 [get_ports -filter "direction == input" cmd_*]
  set_input_delay  {*}$clk_outside -min 0   [get_ports -filter "direction == input" cmd_*]
  set_output_delay {*}$clk_outside -max 330 [get_ports -filter "direction == output" cmd_*]
  set_output_delay {*}$clk_outside -min 0   [get_ports -filter "direction == output" cmd_*]

  # AXI4 write master
  set_input_delay  {*}$clk_outside -max 370 [get_ports -filter "direction == input" axi_*]
  set_input_delay  {*}$clk_outside -min 0   [get_ports -filter "direction == input" axi_*]
  set_output_delay {*}$clk_outside -max 370 [get_ports -filter "direction == output" axi_*]
  set_output_delay {*}$clk_outside -min 0   [get_ports -filter "direction == output" axi_*]

  # APB slave
  set_input_delay  {*}$pclk_outside -max 2500 [get_ports -filter "direction == input" apb_*]
  set_input_delay  {*}$pclk_outside -min 0    [get_ports -filter "direction == input" apb_*]
  set_output_delay {*}$pclk_outside -max 2500 [get_ports -filter "direction == output" apb_*]
  set_output_delay {*}$pclk_outside -min 0    [get_ports -filter "direction == output" apb_*]

  # Scan and test pins, 30% of their clock
  set clk_share  [expr {0.3 * $clk_period}]
  set pclk_share [expr {0.3 * $pclk_period}]
  set_input_delay  {*}$clk_outside  -max $clk_share  [get_ports {scan_en test_mode}]
  set_input_delay  {*}$clk_outside  -min 0           [get_ports {scan_en test_mode}]
  set_input_delay  {*}$clk_outside  -max $clk_share  $clk_scan_in
  set_input_delay  {*}$clk_outside  -min 0           $clk_scan_in
  set_output_delay {*}$clk_outside  -max $clk_share  $clk_scan_out
  set_output_delay {*}$clk_outside  -min 0           $clk_scan_out
  set_input_delay  {*}$pclk_outside -max $pclk_share $pclk_scan_in
  set_input_delay  {*}$pclk_outside -min 0           $pclk_scan_in
  set_output_delay {*}$pclk_outside -max $pclk_share $pclk_scan_out
  set_output_delay {*}$pclk_outside -min 0           $pclk_scan_out

} else {

  # Every port at 3 ns in shift
  set clk_inputs  [concat \
    [get_ports -filter "direction == input" {pipe_* cmd_* axi_*}] \
    [get_ports {scan_en test_mode}] $clk_scan_in]
  set clk_outputs [concat \
    [get_ports -filter "direction == output" {pipe_* cmd_* axi_*}] $clk_scan_out]
  set pclk_inputs  [concat [get_ports -filter "direction == input" apb_*] $pclk_scan_in]
  set pclk_outputs [concat [get_ports -filter "direction == output" apb_*] $pclk_scan_out]

  set_input_delay  {*}$clk_outside  -max 3000 $clk_inputs
  set_input_delay  {*}$clk_outside  -min 0    $clk_inputs
  set_output_delay {*}$clk_outside  -max 3000 $clk_outputs
  set_output_delay {*}$clk_outside  -min 0    $clk_outputs
  set_input_delay  {*}$pclk_outside -max 3000 $pclk_inputs
  set_input_delay  {*}$pclk_outside -min 0    $pclk_inputs
  set_output_delay {*}$pclk_outside -max 3000 $pclk_outputs
  set_output_delay {*}$pclk_outside -min 0    $pclk_outputs
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

set crossing_bound 740.7

# rst_n and presetn are asynchronous at the pins and reach only their reset
# synchronizers (and the test bypass). Recovery is bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Removal from an asynchronous pin has no meaningful reference edge, and the
# synchronizers release on clock edges of their own.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# clk to pclk crosses through two-flop synchronizers, or as data that the
# handshake holds stable. The delay is bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk, the same scheme in the other direction.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
