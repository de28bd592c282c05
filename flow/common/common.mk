# ==============================================================================
# common.mk : flow settings common to every level
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export COMMON_DIR          = $(PROJECT_ROOT)/flow/common
export PLATFORM            = asap7
export DESIGN_NICKNAME     = $(DESIGN_NAME)
export WORK_HOME           = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/flow
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/synth/synth.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc

# Flops come from the first threshold flavour, so RVT comes first.
export ASAP7_USE_VT = RVT LVT SLVT

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
REGFILE_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
REGFILE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
RAM_LEF     = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
RAM_LIB     = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
export CORNERS        = slow fast
export CORNER         = WC

# Memories have one view for both corners, partitions one view a corner.
SLOW_MACRO_LIBS      ?= $(ADDITIONAL_LIBS)
FAST_MACRO_LIBS      ?= $(ADDITIONAL_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# The typical corner serves only the views that power and drop analysis read.
TYPICAL_MACRO_LIBS      ?= $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_MACRO_LIBS)

# ------------------------------------------------------------------------------
# Run control
# ------------------------------------------------------------------------------
export NUM_CORES           = 8
export OR_SEED             = 1
export SKIP_REPORT_METRICS = 1

# The platform assigns its list with '=', so only an override keeps the scan
# flops free for sizing while the scan-less tall flop stays barred.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export DONT_USE_CELLS

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export PLACE_SITE        = asap7sc7p5t
# The platform's halo of 10 um for the macro placer also becomes soft
# blockages round fixed macros, which took two thirds of a slice's lane
# channels. Rows and blockages both keep 1.08 um, enough for pin access.
export MACRO_PLACE_HALO  = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export OUTLINE_MARGIN    = 2.16
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/pre_floorplan.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL  = $(COMMON_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Timing repair runs in the hook, after the constraints are read again with the
# tree, because port budgets count from the mean register arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(COMMON_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/cts_post.tcl
export TIMING_SDC_FILE        = $(SDC_FILE)

# A BUFx12 tree on M5. LVT buffers keep the tree inside the latency window
# (RVT ones gave 350 to 380 ps), and the skew bound keeps the tree builder
# from spending skew on data paths, which would spread the port registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
                  -max_skew 20 -max_slew 60

# Each SRAM gets its own clock buffer, sized from this list to run ahead of its lane
# registers by the middle of the allowed range.
export CTS_BANK_BUFFERS   = BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L \
                            BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                            BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
                            BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# Each bank's lane registers get a branch of their own, whose root and leaves
# come from these cells, the leaves sized to keep the lane's arrival.
export CTS_LANE_ROOT      = BUFx12_ASAP7_75t_L
export CTS_LANE_LEAF_LOAD ?= 0
export CTS_LANE_ROOT_LEVELS ?= 2
export CTS_LANE_BUFFERS   = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
                            BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
                            BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_BANK_LEAD_LOW  = 0
export CTS_BANK_LEAD_HIGH = 20
export CTS_BANK_SLEW      = 60

# The routed tree is padded at its root by the ECO stage, on extracted wires,
# to the middle of the latency window.
export CTS_PAD_BUFFER   = BUFx4_ASAP7_75t_L

# Partition power straps start this far into the core.
export PDN_STRAP_OFFSET ?= 0.96

# Clock buffers are centred between a power and a ground strap of this layer.
# With CTS_CLOCK_SPREAD = 1, no two of them share a strap's stack on one rail.
export CTS_STRAP_LAYER  = M5
export CTS_CLOCK_SPREAD ?= 0

# Global-route estimates and extracted wires differed by 9.6 ps of setup on
# the routed slice, so repair keeps 10 ps in hand.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Signals route on M2 to M5 over the M1 pins, clocks on M4 and M5, as the
# levels set them. Global routing stops the flow where an edge is left short
# of tracks.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The routed clock tree is trimmed and the last setup and hold misses are
# repaired on extracted wires, and the changed nets are routed again, before
# the route stage saves its database.
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/route_post.tcl

# Hold inside a block reads a few ps worse in flat timing at the top, so the
# routed block keeps 6 ps. A 10 ps margin took 645 buffers on the slice and
# cost 1.1 ps of setup.
export ECO_SETUP_MARGIN      = 5
export ECO_HOLD_MARGIN       = 6
export ECO_ROUNDS            = 3

# A hold miss that repair leaves gets this buffer at its data pin, where the
# pin has this much setup slack (ps).
export ECO_MEND_BUFFER       = BUFx2_ASAP7_75t_R
export ECO_MEND_SETUP        = 15
# Sign-off read a skid head flop's hold 1.4 ps below the router's own timer
# (-0.7 against +0.7 ps at FF, slice route-25), so pins under 3 ps are mended.
export ECO_MEND_HOLD         = 3

# The partitions trim their routed tree to the latency window in the first
# round. The top's trunk and local trees are built to the partitions' views
# instead, and the top turns this off.
export ECO_CLOCK_TRIM        = 1
export ECO_CLOCK_TREE_LEAVES ?= 0
# After the rounds, the bank legs and the first pad are set once more among
# their flavours (eco_vt.tcl) where a level turns this on.
export ECO_CLOCK_FLAVOURS    ?= 0
# The scan-enable tree's slew is repaired with scan_en free where a level
# turns this on (eco_timing.tcl).
export ECO_SCAN_SLEW         ?= 0
