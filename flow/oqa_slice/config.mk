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
# the banks' pins, and the nets between the tracker and the lanes gather at
# the middle of the slice. With the bank row above the tracker, at 70% and
# 0.72 the channel between banks 4 and 5 needed 1,152 nets for 910 tracks; at
# 64% and 0.56 it routed until the skip and ahead bits came in, when 3,564
# nets had to cross the middle of the row over 2,989 tracks. At 55% and 0.72
# the die is 24% taller and no gcell edge is short. The excluded bits of the
# tracker (1,024 flops) came in after that, and the die was kept as it was,
# 155.952 x 112.320 um, so the figure rose to 60.
export OUTLINE_UTILIZATION  = 60
export OUTLINE_ASPECT_RATIO = 0.72

export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export PINS_LEF            = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/pins_1_1.lef
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL             = $(COMMON_DIR)/partition_pdn.tcl
export POST_PDN_TCL        = $(COMMON_DIR)/partition_pdn_post.tcl

# Power straps
# At 3.84 um the slice's bank clock buffers read 0.76% of drop on each net
# (run signoff-slice-1), and 0.38% on VDD and 0.40% on VSS once centred
# between straps, against the 0.3% share: the rows in the channels between
# banks are short and few straps cross them. The bank row no longer sits in
# the middle of the core, whose M5 tracks it needed, so the slice takes the
# merge's 2.40 um.
export PDN_STRAP_PITCH     = 2.40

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


# Clock tree
# ------------------------------------------------------------------------------
# With the tracker's excluded bits the slice has 9,798 clock sinks, and a
# BUFx12 tree took a tenth level and came out at 309 to 329 ps before routing,
# past the window. BUFx16f cells keep it to nine levels (263 to 282 ps), and
# the root pads on extracted wires bring it up into the window.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx16f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L \
                  -max_skew 20 -max_slew 60

# The BUFx16f leaves draw enough that two clock buffers on one rail's stack
# broke the slice's VSS drop share (signoff-slice-5), so each takes a stack of
# its own.
export CTS_CLOCK_SPREAD = 1

# With most registers behind clock gates, lanes came out 11 to 19 ps wide and
# up to 326 ps late, past the window and their banks' 20 ps (route-32); with
# the branch roots three levels up the tree and the timing got worse
# (route-33). A lane leaf takes 24 registers at most, so that the lanes'
# leaves are lighter and can be sized toward the window's middle: the banks
# then led their lanes by 2.8 to 16.9 ps and the tree spanned 269.2 to
# 314.3 ps (route-34).
export CTS_LANE_LEAF_LOAD = 24

# The ECO rounds moved the lanes up to 8 ps against their banks (route-28), so
# the bank legs and the first root pad are set again among their flavours
# after the rounds, which routes nothing.
export ECO_CLOCK_FLAVOURS = 1
