# ==============================================================================
# pre_floorplan.tcl : scan swap, then the outline
# ==============================================================================

source $::env(COMMON_DIR)/scan_swap.tcl
source $::env(COMMON_DIR)/outline.tcl
