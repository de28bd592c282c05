# ==============================================================================
# tools.mk : synthesis and equivalence rules for every level
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

LANES          ?=
SYNTH_LEVELS   := oqa_slice oqa_merge oqa_top
SYNTH_THREADS  := 8

ASAP7_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIB_DIR  := build/synth_scratch/liberty
SYNTH_VTS      := LVT RVT

# ------------------------------------------------------------------------------
# Liberty copies
# ------------------------------------------------------------------------------

# Uncompressed SS views, standard cells first and macros last, because the
# first file read sets the units.
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := \
  $(SYNTH_LIB_DIR)/fakeregfile_128x64.lib \
  $(SYNTH_LIB_DIR)/fakeram7_128x64.lib
SYNTH_LIBS := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

$(SYNTH_LIB_DIR)/%.lib: $(ASAP7_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.tmp && mv $@.tmp $@

$(SYNTH_LIB_DIR)/%.lib: $(ASAP7_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Layout may bring in SLVT cells, so the equivalence check reads all three.
EQUIV_LIBS := $(SYNTH_LIBS) $(foreach kind,AO_SLVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122 \
  OA_SLVT_SS_nldm_211120 SIMPLE_SLVT_SS_nldm_211120 SEQ_SLVT_SS_nldm_220123,$(SYNTH_LIB_DIR)/asap7sc7p5t_$(kind).lib)

.PHONY: synth-libs
synth-libs: $(SYNTH_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_RTL := $(wildcard rtl/*.sv)

# build/LEVEL/synth holds synth.v, synth.sdc (the flow's constraints), the log,
# the reports and the stages that guide the equivalence check.
define synth_level
.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/synth.v

build/$(1)/synth/synth.v: tools/synth.tcl constraints/$(1).sdc $(SYNTH_RTL) $(SYNTH_LIBS)
	@mkdir -p build/$(1)/synth
	rm -rf build/$(1)/synth/stages
	gatesyn tools/synth.tcl $(1) build/$(1)/synth $(or $(LANES),-) $(SYNTH_LIBS) \
	  > build/$(1)/synth/synth.log 2>&1 \
	  || { rm -f $$@; tail -40 build/$(1)/synth/synth.log; exit 1; }
	cp constraints/$(1).sdc build/$(1)/synth/synth.sdc
	@cat build/$(1)/synth/cell_counts.txt
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth
synth: $(addprefix synth-,$(SYNTH_LEVELS))

# ------------------------------------------------------------------------------
# Equivalence of the synthesized netlists
# ------------------------------------------------------------------------------

EQUIV_THREADS ?= 8

define equiv_level
.PHONY: equiv-$(1)
equiv-$(1): build/$(1)/synth/synth.v $(EQUIV_LIBS)
	LANES=$(LANES) SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh $(1) build/$(1)/synth/synth.v build/$(1)/synth/equiv \
	  build/$(1)/synth/stages
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call equiv_level,$(level))))

.PHONY: equiv
equiv: $(addprefix equiv-,$(SYNTH_LEVELS))

# Layout netlists carry the scan chains, so scan_out is taken off both sides
# and scan_en is held at 0: the placed one (3_place.v, from the stage check)
# and the final one (6_final.v, from the level's final flow variant).
define equiv_layout_level
.PHONY: equiv-place-$(1) equiv-final-$(1)
equiv-place-$(1): $(EQUIV_LIBS)
	LANES=$(LANES) SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh $(1) \
	  build/$(1)/flow/results/asap7/$(1)/base/3_place.v build/$(1)/equiv_place \
	  build/$(1)/synth/stages --scan
equiv-final-$(1): $(EQUIV_LIBS)
	LANES=$(LANES) SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh $(1) \
	  build/$(1)/flow/results/asap7/$(1)/$$(or $$(FINAL_VARIANT_$(1)),base)/6_final.v build/$(1)/equiv_final \
	  build/$(1)/synth/stages --scan
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call equiv_layout_level,$(level))))

# ------------------------------------------------------------------------------
# Equivalence of the ECO top with release 1.0
# ------------------------------------------------------------------------------

EQUIV_ECO_DIR        := build/equiv_eco
EQUIV_ECO_GOLDEN     := build/oqa_top/flow/results/asap7/oqa_top/base/6_final.v
EQUIV_ECO_CANDIDATE  := build/oqa_top/flow/results/asap7/oqa_top/eco/6_final.v
EQUIV_ECO_PARTITIONS := $(foreach level,oqa_slice oqa_merge,build/$(level)/flow/results/asap7/$(level)/base/6_final.v)
EQUIV_ECO_MUTANTS    := read-mux station

equiv_eco = SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv_eco.sh

# Two runs: the read data of an access to 0x014 cut to a common free input,
# and the ECO's IRQ_ENABLE held at 0 with nothing cut.
.PHONY: equiv-eco-oqa_top
equiv-eco-oqa_top: $(EQUIV_LIBS)
	$(equiv_eco) $(EQUIV_ECO_GOLDEN) $(EQUIV_ECO_CANDIDATE) $(EQUIV_ECO_DIR)/address address $(EQUIV_ECO_PARTITIONS)
	$(equiv_eco) $(EQUIV_ECO_GOLDEN) $(EQUIV_ECO_CANDIDATE) $(EQUIV_ECO_DIR)/held held $(EQUIV_ECO_PARTITIONS)

# Self-test: the ECO netlist without the cut, and bad copies of it. A wrong
# CONFIG read of bit 3 and a miswired command station must fail both runs and
# the RTL check. A wrong IRQ_ENABLE read lies inside the cut and under the
# held value, so only the RTL check can see it. Only exit 1 (a difference)
# counts, because a refusal or no answer shows nothing about the check.
.PHONY: equiv-eco-selftest
equiv-eco-selftest: $(EQUIV_LIBS)
	@mkdir -p $(EQUIV_ECO_DIR)/selftest
	@for kind in $(EQUIV_ECO_MUTANTS) irq-read; do \
	  $(equiv_eco) mutant $$kind $(EQUIV_ECO_CANDIDATE) $(EQUIV_ECO_DIR)/selftest/$$kind/6_final.v || exit 1; \
	done
	@misses=0; \
	expect() { \
	  name=$$1; shift; status=0; \
	  "$$@" > $(EQUIV_ECO_DIR)/selftest/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "selftest $$name: difference found"; \
	  else echo "selftest $$name: MISSED (exit $$status)"; misses=$$((misses + 1)); fi; \
	}; \
	expect open env $(equiv_eco) $(EQUIV_ECO_GOLDEN) $(EQUIV_ECO_CANDIDATE) \
	  $(EQUIV_ECO_DIR)/selftest/open open $(EQUIV_ECO_PARTITIONS); \
	for kind in $(EQUIV_ECO_MUTANTS); do \
	  for run in address held; do \
	    expect $$kind-$$run env $(equiv_eco) $(EQUIV_ECO_GOLDEN) $(EQUIV_ECO_DIR)/selftest/$$kind/6_final.v \
	      $(EQUIV_ECO_DIR)/selftest/$$kind/$$run $$run $(EQUIV_ECO_PARTITIONS); \
	  done; \
	done; \
	for kind in $(EQUIV_ECO_MUTANTS) irq-read; do \
	  expect $$kind-rtl env LANES=$(LANES) SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) EQUIV_THREADS=$(EQUIV_THREADS) \
	    tools/equiv.sh oqa_top $(EQUIV_ECO_DIR)/selftest/$$kind/6_final.v $(EQUIV_ECO_DIR)/selftest/$$kind/rtl \
	    build/oqa_top/synth/stages --scan; \
	done; \
	[ $$misses -eq 0 ] || { echo "selftest: $$misses runs missed a difference"; exit 1; }

# ------------------------------------------------------------------------------
# Layout rules
# ------------------------------------------------------------------------------

-include tools/pnr.mk

# ------------------------------------------------------------------------------
# Simulator scripts
# ------------------------------------------------------------------------------

# Four-state reset check of every level
XCHECK_SIM := tools/poppy_xcheck.sh

# Scan shift simulation of the routed netlists
SCAN_SIM := tools/poppy_scan.sh

# Activity counts of the bench's runs on the RTL, for the power analysis
COUNTS_SIM := tools/poppy_counts.sh

# Damaged copies of the error interrupt's RTL against the bench
IRQ_DAMAGE_SIM := tools/irq_damage_bench.sh
