# ==============================================================================
# config.mk : flow settings of the top level
# ==============================================================================

export DESIGN_NAME = oqa_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk
LEVEL_DIR := $(PROJECT_ROOT)/flow/oqa_top

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# The top keeps release 1.1's layout, so it is built with the partitions' LEF
# and timing views of that release, unpacked from flow/oqa_top/views_1_1,
# and takes the present partitions' GDS into its own.
partition_results = $(PROJECT_ROOT)/build/$(1)/flow/results/asap7/$(1)/base
partition_views   = $(PROJECT_ROOT)/build/oqa_top/views_1_1

export ADDITIONAL_LEFS = $(partition_views)/oqa_slice.lef \
                         $(partition_views)/oqa_merge.lef
export ADDITIONAL_LIBS = $(partition_views)/oqa_slice_slow.lib \
                         $(partition_views)/oqa_merge_slow.lib
export ADDITIONAL_GDS  = $(call partition_results,oqa_slice)/6_final.gds \
                         $(call partition_results,oqa_merge)/6_final.gds
SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
FAST_MACRO_LIBS = $(partition_views)/oqa_slice_fast.lib \
                  $(partition_views)/oqa_merge_fast.lib
TYPICAL_MACRO_LIBS = $(partition_views)/oqa_slice_typical.lib \
                     $(partition_views)/oqa_merge_typical.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# A 3:2 landscape die; the partitions count at their full outline.
export OUTLINE_UTILIZATION  = 62
export OUTLINE_ASPECT_RATIO = 0.666667

export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL       = $(LEVEL_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Reset synchronizers, clock-crossing synchronizers and the partitions' scan
# input and output stages stay out of the chains.
export SCAN_CHAINS  = 20:clk 21:clk 22:clk 23:pclk
export SCAN_EXCLUDE = *_sync.* scan_in_stage* scan_out_stage*

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY = 0.60

# Every port gets a buffer. Those of the pipe and AXI ports stand in the
# rows between the die edge and their partition.
export DONT_BUFFER_PORTS = 0

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The H-tree hook builds the trunk and taps, and the tree builder then works
# only below the local roots of the top's flops and on pclk. htree.tcl stops
# when this list and its own local roots differ.
export PRE_CTS_TCL  = $(LEVEL_DIR)/htree.tcl
export CTS_ARGS     = -clk_nets {clk_local_west_column clk_local_stations_west clk_local_stations_east pclk} \
                      -max_skew 40

# Port budgets follow the tree, so the constraints are read again after it
# and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LEVEL_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN      = 10

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/cts_route_layers.tcl

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The partitions' trim of a routed tree aims their own window from their
# clock pin, which the top's trunk and padded local trees do not share, so
# the top's rounds repair timing and reroute the router's violations only.
export ECO_CLOCK_TRIM = 0

# The top's scan-enable tree reaches the stations' flops, whose slew the flow
# does not see with scan_en held at 0 (eco_timing.tcl). The partitions' trees
# met the limit in their signed runs and keep the flow they were signed with.
export ECO_SCAN_SLEW = 1

# ------------------------------------------------------------------------------
# Run control
# ------------------------------------------------------------------------------
# The partitions run beside the top, so it takes a share of the cores.
export NUM_CORES = 4
