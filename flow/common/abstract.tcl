# ==============================================================================
# abstract.tcl : partition LEF and one corner's timing view
# ==============================================================================

# The constraints are read afresh with timing_view set, which leaves out the
# ports' driving cells, because the view writer would add that cell's delay
# to every arc. CORNERS names one corner, so the view gets only its own
# clock-to-output times.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

set ::timing_view 1
if { [string index $::env(ABSTRACT_STAGE) 0] >= 4 } {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if { [file exists $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef] } {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
