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

# Flops come from the first threshold flavour, so RVT leads.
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
