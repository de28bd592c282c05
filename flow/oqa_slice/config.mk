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
# Each channel between two facing banks holds both lanes' S2 and S3 logic and
# the banks' pins, and every net between the rows above and below the banks
# passes through one. At 70% and a height of 0.72 of the width the channels
# were 14.8 um wide, and global routing found 1,152 nets for 910 tracks at the
# mouth of the channel between banks 4 and 5 (139% of capacity). At 64% and
# 0.56 they are about 20 um wide and global routing leaves no gcell edge short
# of tracks. 0.64 was tried and overflowed at the same mouth again.
export OUTLINE_UTILIZATION  = 64
export OUTLINE_ASPECT_RATIO = 0.56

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
# The cells fill 56% of the core beside the banks. A target density well
# above that packs them into the middle and leaves the edges empty, which
# doubled the overflow at the channel mouths.
export PLACE_DENSITY = 0.62
