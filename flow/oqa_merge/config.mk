# ==============================================================================
# config.mk : flow settings of the merge partition
# ==============================================================================

export DESIGN_NAME = oqa_merge

include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk
LEVEL_DIR := $(PROJECT_ROOT)/flow/oqa_merge

# The merge runs beside the slice, so it takes four of the cores.
export NUM_CORES = 4

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(REGFILE_LEF) $(RAM_LEF)
export ADDITIONAL_LIBS = $(REGFILE_LIB) $(RAM_LIB)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# A column twice as tall as wide stands east of the slices, centred on the band.
export OUTLINE_UTILIZATION  = 70
export OUTLINE_ASPECT_RATIO = 2.0

export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export PINS_LEF            = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/pins_1_1.lef
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL             = $(COMMON_DIR)/partition_pdn.tcl
export POST_PDN_TCL        = $(COMMON_DIR)/partition_pdn_post.tcl

# Power straps
# At 3.84 um the merge read 0.38% of drop on VDD and 0.56% on VSS against the
# 0.3% share (sign-off run of 12:45), so its straps stand at 2.40 um.
export PDN_STRAP_PITCH     = 2.40

# At an offset of 0.96 um the power strap beside the store stood 0.02 um past
# the end of its rows, so the rails there ended 1.6 um from their last via and
# the store's clock buffer read 0.316% of drop (run 009). At 0.84 um that
# strap lands on the rows' ends.
export PDN_STRAP_OFFSET    = 0.84

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# ------------------------------------------------------------------------------
# Scan and test
# ------------------------------------------------------------------------------
export SCAN_CHAINS = 0:clk 1:clk 2:clk 3:clk

# The merge's 32 clock gates on test_mode gave its pin 49.8 fF at SS, and the
# top's driver, sized for release 1.1's 6.8 fF, then reached it at 333 ps of
# slew against the 199 ps limit (signoff-top-9), so the pin takes one buffer.
export TEST_MODE_PIN_BUFFER = BUFx4f_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY = 0.72

# Clock tree
# ------------------------------------------------------------------------------
# On extracted wires the merge sizes the tree's own leaves toward the window's
# middle as well, which took its routed tree from 279.3 to 304.3 ps to 279.3
# to 302.9 ps before its macro legs were set (route-25).
export ECO_CLOCK_TREE_LEAVES = 1

# The store's lane (update, count and forward registers, 114 flops) left one
# leaf 19 ps after the others at its largest size once the slot state went
# behind clock gates (route-31), so a lane leaf takes 32 registers at most.
export CTS_LANE_LEAF_LOAD = 32
