# ==============================================================================
# pnr.mk : ORFS stages of each level run by laypnr
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
LAYPNR    ?= /usr/local/bin/laypnr
OPENROAD  ?= /usr/local/bin/openroad
FLOW_HOME ?= /opt/orfs/flow

PNR_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
# The stages of one level run one at a time, even under make -j, because
# ORFS's steps share their results folder.
PNR_MAKE   = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR)

pnr_results = $(PNR_ROOT)/build/$(1)/flow/results/asap7/$(1)/base

# FINAL_VARIANT_LEVEL names the flow variant that holds a level's final
# results, where a later stage such as an ECO writes them.
pnr_variant       = $(or $(FINAL_VARIANT_$(1)),base)
pnr_final_results = $(PNR_ROOT)/build/$(1)/flow/results/asap7/$(1)/$(call pnr_variant,$(1))
pnr_config  = $(PNR_ROOT)/flow/$(1)/config.mk
pnr_sdc     = $(PNR_ROOT)/constraints/$(1).sdc

# The netlist comes from synthesis, so ORFS must never rebuild its own copy.
pnr_level = $(PNR_MAKE) DESIGN_CONFIG=$(call pnr_config,$(1)) \
	-o $(call pnr_results,$(1))/1_2_yosys.v -o $(call pnr_results,$(1))/1_2_yosys.sdc

PNR_LEVELS = oqa_slice oqa_merge oqa_top

# ------------------------------------------------------------------------------
# Netlist and constraints into the results folder
# ------------------------------------------------------------------------------
# ORFS takes the copied netlist as old (-o), so its stages never notice a new
# one. When the netlist or the constraints differ in content, every saved stage
# is removed and the flow starts again from the netlist. PNR_NETLIST_LEVEL
# names a committed netlist in place of the level's synthesis result.
pnr_netlist = $(PNR_ROOT)/$(or $(PNR_NETLIST_$(1)),build/$(1)/synth/synth.v)

.PHONY: $(addprefix pnr-netlist-,$(PNR_LEVELS))
$(addprefix pnr-netlist-,$(PNR_LEVELS)): pnr-netlist-%:
	mkdir -p $(call pnr_results,$*)
	if ! cmp -s $(call pnr_netlist,$*) $(call pnr_results,$*)/1_2_yosys.v \
	   || ! cmp -s $(call pnr_sdc,$*) $(call pnr_results,$*)/1_2_yosys.sdc; then \
	  rm -f $(call pnr_results,$*)/[1-6]_*; \
	  cp $(call pnr_netlist,$*) $(call pnr_results,$*)/1_2_yosys.v; \
	  cp $(call pnr_sdc,$*) $(call pnr_results,$*)/1_2_yosys.sdc; \
	fi

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# Each stage resumes from the saved database of the stage before it, and
# leaves a DEF of its own database for the pictures and the floorplan check.
PNR_STAGES       = floorplan place cts route finish
pnr_db.floorplan = 2_floorplan.odb
pnr_db.place     = 3_place.odb
pnr_db.cts       = 4_cts.odb
pnr_db.route     = 5_route.odb
pnr_db.finish    = 6_final.odb

define pnr_stage_rule
.PHONY: pnr-$(1)-$(2)
pnr-$(1)-$(2):
	$$(call pnr_level,$(1)) $(2)
	$$(call pnr_level,$(1)) $$(pnr_db.$(2)).def
endef
$(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage_rule,$(level),$(stage)))))

# Restart a stage whose scripts changed, leaving earlier databases as they are.
$(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),\
	$(eval .PHONY: pnr-$(level)-clean-$(stage))\
	$(eval pnr-$(level)-clean-$(stage): ; $$(call pnr_level,$(level)) clean_$(stage))))

# ------------------------------------------------------------------------------
# Abstracts, one corner a session
# ------------------------------------------------------------------------------
# ABSTRACT_STAGE picks the database, 6_final once a partition is routed. A view
# from placement only serves the top's floorplan and is an estimate.
ABSTRACT_STAGE ?= 6_final

pnr_abstract = $(PNR_MAKE) DESIGN_CONFIG=$(call pnr_config,$(1)) CORNERS=$(2) \
	RUN_SCRIPT=$(PNR_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(2) \
	ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_SDC=$(call pnr_sdc,$(1)) run

.PHONY: $(addprefix pnr-abstract-,oqa_slice oqa_merge)
$(addprefix pnr-abstract-,oqa_slice oqa_merge): pnr-abstract-%:
	$(call pnr_abstract,$*,slow)
	$(call pnr_abstract,$*,fast)
	$(call pnr_abstract,$*,typical)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# openroad draws them, from the DEF that each stage leaves.
pnr_image = QT_QPA_PLATFORM=offscreen $(PNR_MAKE) DESIGN_CONFIG=$(call pnr_config,$(1)) \
	OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(PNR_ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=image_$(2) \
	IMAGE_DEF=$(call pnr_results,$(1))/$(pnr_db.$(2)).def \
	IMAGE_FILE=$(PNR_ROOT)/$(or $(IMAGE_DIR),build/$(1)/flow)/$(1)_$(2).png IMAGE_RESOLUTION=$(or $(IMAGE_RESOLUTION),0.1) run

$(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),\
	$(eval .PHONY: pnr-$(level)-image-$(stage))\
	$(eval pnr-$(level)-image-$(stage): ; $$(call pnr_image,$(level),$(stage)))))

# ------------------------------------------------------------------------------
# Timing and congestion of a saved stage
# ------------------------------------------------------------------------------
pnr_report = $(PNR_MAKE) DESIGN_CONFIG=$(call pnr_config,$(1)) \
	RUN_SCRIPT=$(PNR_ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=report_$(2) \
	REPORT_STAGE=$(basename $(pnr_db.$(2))) run

$(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),\
	$(eval .PHONY: pnr-$(level)-report-$(stage))\
	$(eval pnr-$(level)-report-$(stage): ; $$(call pnr_report,$(level),$(stage)))))

# ------------------------------------------------------------------------------
# Landing checks of a saved stage
# ------------------------------------------------------------------------------
pnr_check = $(PNR_MAKE) DESIGN_CONFIG=$(call pnr_config,$(1)) \
	RUN_SCRIPT=$(PNR_ROOT)/flow/common/check_stage.tcl RUN_LOG_NAME_STEM=check_$(2) \
	CHECK_STAGE=$(basename $(pnr_db.$(2))) run

$(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),\
	$(eval .PHONY: pnr-$(level)-check-$(stage))\
	$(eval pnr-$(level)-check-$(stage): ; $$(call pnr_check,$(level),$(stage)))))

# The top's ECO stage is checked as its final stage.
.PHONY: pnr-oqa_top-check-eco
pnr-oqa_top-check-eco:
	$(call pnr_check,oqa_top,finish) FLOW_VARIANT=eco

# ------------------------------------------------------------------------------
# Partition clock latency of a saved stage
# ------------------------------------------------------------------------------
# The window, spread and bank offsets hold at the slow corner and the clock-pin
# slew at the typical one, so the report runs once for each, and fails if
# either run fails.
pnr_latency = $(PNR_MAKE) DESIGN_CONFIG=$(call pnr_config,$(1)) CORNERS=$(3) \
	RUN_SCRIPT=$(PNR_ROOT)/scripts/report_clock_latency.tcl RUN_LOG_NAME_STEM=latency_$(2)_$(3) \
	LATENCY_STAGE=$(basename $(pnr_db.$(2))) run

$(foreach level,oqa_slice oqa_merge,$(foreach stage,cts route finish,\
	$(eval .PHONY: pnr-$(level)-latency-$(stage))\
	$(eval pnr-$(level)-latency-$(stage): ; status=0; $$(call pnr_latency,$(level),$(stage),slow) || status=1; \
	  $$(call pnr_latency,$(level),$(stage),typical) || status=1; exit $$$$status)))

# ------------------------------------------------------------------------------
# H-tree tap arrivals of a saved stage
# ------------------------------------------------------------------------------
pnr_taps = $(PNR_MAKE) DESIGN_CONFIG=$(call pnr_config,$(1)) \
	RUN_SCRIPT=$(PNR_ROOT)/scripts/report_taps.tcl RUN_LOG_NAME_STEM=taps_$(2) \
	TAPS_STAGE=$(basename $(pnr_db.$(2))) run

$(foreach stage,cts route finish,\
	$(eval .PHONY: pnr-oqa_top-taps-$(stage))\
	$(eval pnr-oqa_top-taps-$(stage): ; $$(call pnr_taps,oqa_top,$(stage))))

# The top's final database is that of its ECO stage.
.PHONY: pnr-oqa_top-taps-eco
pnr-oqa_top-taps-eco:
	$(call pnr_taps,oqa_top,finish) FLOW_VARIANT=eco

# ------------------------------------------------------------------------------
# Global route alone
# ------------------------------------------------------------------------------
# Changes are judged here, before detailed routing is started.
$(foreach level,$(PNR_LEVELS),\
	$(eval .PHONY: pnr-$(level)-grt)\
	$(eval pnr-$(level)-grt: ; $$(call pnr_level,$(level)) grt))

# ------------------------------------------------------------------------------
# Flat timing of every level, one corner a session
# ------------------------------------------------------------------------------
# Reads each level's 6_final netlist and SPEF under FLAT_BUILD. The log keeps
# the timer's messages and the FLAT lines are shown.
FLAT_BUILD   ?= $(PNR_ROOT)/build
FLAT_REPORTS ?= $(PNR_ROOT)/build/flat
FLAT_THREADS  = 4

.PHONY: flat-timing-slow flat-timing-fast
flat-timing-slow flat-timing-fast: flat-timing-%:
	mkdir -p $(FLAT_REPORTS)
	status=0; \
	FLAT_CORNER=$* FLAT_BUILD=$(abspath $(FLAT_BUILD)) FLAT_REPORTS=$(abspath $(FLAT_REPORTS)) \
	  FLAT_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  $(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) $(PNR_ROOT)/scripts/flat_timing.tcl \
	  > $(FLAT_REPORTS)/flat_timing_$*.log 2>&1 || status=$$?; \
	grep '^FLAT' $(FLAT_REPORTS)/flat_timing_$*.log || true; \
	exit $$status

# ------------------------------------------------------------------------------
# Hold buffer area and SLVT share of each level
# ------------------------------------------------------------------------------
# CELLS_LAYOUT may name a DEF in place of the final database, which then reads
# the kit's and the partitions' LEF views.
CELLS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
             $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
             $(call pnr_results,oqa_slice)/oqa_slice.lef $(call pnr_results,oqa_merge)/oqa_merge.lef

define cells_rule
.PHONY: check-cells-$(1)
check-cells-$(1):
	CHECK_CELLS_LEVEL=$(1) CHECK_CELLS_LAYOUT=$$(abspath $$(or $$(CELLS_LAYOUT),$(call pnr_final_results,$(1))/6_final.odb)) \
	  CHECK_CELLS_LEFS="$$(CELLS_LEFS)" \
	  $$(LAYPNR) -exit -no_init -threads 4 $$(PNR_ROOT)/scripts/check_cells.tcl
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call cells_rule,$(level))))

.PHONY: check-cells
check-cells:
	status=0; \
	for level in $(PNR_LEVELS); do \
	  $(MAKE) --no-print-directory check-cells-$$level || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# H-tree alone on the placed top
# ------------------------------------------------------------------------------
# Builds the trunk and taps on 3_place.odb and saves the result under
# HTREE_DIR, leaving the top's own results and logs as they are.
HTREE_DIR ?= $(PNR_ROOT)/build/oqa_top/htree

.PHONY: pnr-oqa_top-htree
pnr-oqa_top-htree:
	mkdir -p $(HTREE_DIR)
	$(PNR_MAKE) DESIGN_CONFIG=$(call pnr_config,oqa_top) NUM_CORES=2 \
	  RUN_SCRIPT=$(PNR_ROOT)/flow/common/htree_alone.tcl LOG_DIR=$(abspath $(HTREE_DIR)) \
	  RUN_LOG_NAME_STEM=htree HTREE_DIR=$(abspath $(HTREE_DIR)) run > /dev/null
	grep 'FLW-086[67]\|^HTREE' $(HTREE_DIR)/htree.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Runs for the views take two threads and keep their logs under VIEWS_DIR.
VIEWS_DIR     ?= $(PNR_ROOT)/build/views
VIEWS_THREADS  = 2

pnr_view_run = $(PNR_MAKE) DESIGN_CONFIG=$(call pnr_config,$(1)) NUM_CORES=$(VIEWS_THREADS) FLOW_VARIANT=$(call pnr_variant,$(1)) \
	LOG_DIR=$(abspath $(VIEWS_DIR))/logs/$(1) RUN_LOG_NAME_STEM=$(2) RUN_SCRIPT=$(PNR_ROOT)/flow/common/$(3) run > /dev/null

# The top's timing views, one corner a run, from its final database.
.PHONY: pnr-view-abstract-oqa_top
pnr-view-abstract-oqa_top:
	for corner in slow fast typical; do \
	  $(call pnr_view_run,oqa_top,abstract_$$corner,abstract.tcl) CORNERS=$$corner ABSTRACT_STAGE=6_final \
	    ABSTRACT_SDC=$(call pnr_sdc,oqa_top) ABSTRACT_DIR=$(abspath $(VIEWS_DIR))/oqa_top || exit 1; \
	done

# Final constraints of each mode, read on the final SPEF at the slow corner.
define pnr_view_sdc_rule
.PHONY: pnr-view-sdc-$(1)
pnr-view-sdc-$(1):
	mkdir -p $(VIEWS_DIR)/$(1)
	for mode in func shift; do \
	  $$(call pnr_view_run,$(1),sdc_$$$$mode,mode_sdc.tcl) CORNERS=slow VIEW_MODE=$$$$mode \
	    VIEW_SDC=$$(abspath $$(VIEWS_DIR))/$(1)/$(1)_$$$$mode.sdc || exit 1; \
	done
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_view_sdc_rule,$(level))))

# The partition masters as the top's final database holds them, and as the
# LEF views read back, for the view check to compare.
VIEWS_PARTITIONS = oqa_slice oqa_merge

.PHONY: pnr-view-masters
pnr-view-masters:
	mkdir -p $(VIEWS_DIR)/checks
	DUMP_DB=$(call pnr_final_results,oqa_top)/6_final.odb DUMP_MASTERS="$(VIEWS_PARTITIONS)" \
	  DUMP_OUTPUT=$(VIEWS_DIR)/checks/masters_top.txt \
	  $(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS) $(PNR_ROOT)/scripts/dump_masters.tcl \
	  > $(VIEWS_DIR)/checks/masters_top.log 2>&1 || { tail -20 $(VIEWS_DIR)/checks/masters_top.log; exit 1; }
	DUMP_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach level,$(VIEWS_PARTITIONS),$(VIEWS_DIR)/$(level)/$(level).lef)" \
	  DUMP_MASTERS="$(VIEWS_PARTITIONS)" DUMP_OUTPUT=$(VIEWS_DIR)/checks/masters_views.txt \
	  $(LAYPNR) -exit -no_init -threads $(VIEWS_THREADS) $(PNR_ROOT)/scripts/dump_masters.tcl \
	  > $(VIEWS_DIR)/checks/masters_views.log 2>&1 || { tail -20 $(VIEWS_DIR)/checks/masters_views.log; exit 1; }
	grep -h '^DUMP' $(VIEWS_DIR)/checks/masters_top.log $(VIEWS_DIR)/checks/masters_views.log

# ------------------------------------------------------------------------------
# ECO stage of the top
# ------------------------------------------------------------------------------
# The patch is applied to a copy of the routed base in the eco variant, and
# the flow's own final report, extraction and GDS steps finish that variant.
ECO_PATCH     ?= $(PNR_ROOT)/flow/oqa_top/eco_1_1.patch
pnr_eco        = $(PNR_MAKE) DESIGN_CONFIG=$(call pnr_config,oqa_top) FLOW_VARIANT=eco
eco_results    = $(PNR_ROOT)/build/oqa_top/flow/results/asap7/oqa_top/eco
eco_flow_dirs  = $(foreach dir,results logs reports objects,$(PNR_ROOT)/build/oqa_top/flow/$(dir)/asap7/oqa_top/eco)

.PHONY: pnr-oqa_top-eco
pnr-oqa_top-eco:
	rm -rf $(eco_flow_dirs)
	mkdir -p $(eco_results)
	cp $(call pnr_results,oqa_top)/6_final.odb $(eco_results)/5_9_base.odb
	cp $(call pnr_results,oqa_top)/6_final.sdc $(eco_results)/5_9_base.sdc
	$(pnr_eco) RUN_SCRIPT=$(PNR_ROOT)/flow/oqa_top/eco.tcl RUN_LOG_NAME_STEM=5_9_eco \
	  ECO_PATCH=$(ECO_PATCH) ECO_BASE_REPORTS=$(PNR_ROOT)/build/oqa_top/flow/reports/asap7/oqa_top/base run
	test -s $(eco_results)/6_1_fill.odb
	cp $(eco_results)/6_1_fill.sdc $(eco_results)/6_final.sdc
	$(pnr_eco) do-6_report
	$(pnr_eco) do-gds
	$(pnr_eco) 6_final.odb.def

# Pictures of the top after its ECO stage: the whole die, and the band
# around the register file where the change lies.
ECO_IMAGE_AREA ?= 30 118 320 140
.PHONY: pnr-oqa_top-image-eco
pnr-oqa_top-image-eco:
	QT_QPA_PLATFORM=offscreen $(PNR_MAKE) DESIGN_CONFIG=$(call pnr_config,oqa_top) FLOW_VARIANT=eco \
	  OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(PNR_ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=image_eco \
	  IMAGE_DEF=$(call pnr_final_results,oqa_top)/6_final.odb.def \
	  IMAGE_FILE=$(PNR_ROOT)/$(or $(IMAGE_DIR),build/oqa_top/flow)/oqa_top_eco.png IMAGE_RESOLUTION=$(or $(IMAGE_RESOLUTION),0.1) \
	  IMAGE_AREA="$(ECO_IMAGE_AREA)" IMAGE_AREA_RESOLUTION=0.1 run
