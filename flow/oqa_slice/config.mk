# ==============================================================================
# config.mk : flow settings of the slice partition
# ==============================================================================

export DESIGN_NAME = oqa_slice

include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk
LEVEL_DIR := $(PROJECT_ROOT)/flow/oqa_slice

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(REGFILE_LEF)
export ADDITIONAL_LIBS = $(REGFILE_LIB)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# A height of 0.72 of the width leaves the lane channels between bank pairs
# over 14 um wide at the synthesized size, so their rows keep taps.
export OUTLINE_UTILIZATION  = 70
export OUTLINE_ASPECT_RATIO = 0.72

export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL             = $(COMMON_DIR)/partition_pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
export SCAN_CHAINS = 0:clk 1:clk 2:clk 3:clk

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY = 0.72
