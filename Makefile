# ============================================================================
# Makefile : build, test and sign-off of Botein-OQA
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

LEVELS     := oqa_slice oqa_merge oqa_top
PARTITIONS := oqa_slice oqa_merge

.PHONY: all
all: test

# The top is laid out from release 1.0's synthesized netlist, so its base
# never moves with the RTL, and the ECO stage brings it to the present RTL in
# the flow variant eco, which holds the top's final results.
PNR_NETLIST_oqa_top   := flow/oqa_top/base_1_0.v
FINAL_VARIANT_oqa_top := eco
final_variant          = $(or $(FINAL_VARIANT_$(1)),base)

include tools/tools.mk

# ============================================================================
# Tests
# ============================================================================

.PHONY: test test-checks

test:
	tests/run_tests.sh

# The project's layout checks on damaged copies of the placed partitions.
test-checks:
	tests/check_selftest.sh

# Four-state reset check: no control output unknown after reset, at every
# level, and its own test on damaged RTL copies.
.PHONY: xcheck xcheck-selftest
xcheck:
	$(XCHECK_SIM) -l 8

xcheck-selftest:
	tests/xcheck/selftest.sh $(XCHECK_SIM)

# Damaged copies of the error interrupt's RTL, each of which must fail the
# bench's irq or directed run, and the check's own test on bad damages.
.PHONY: irq-damage irq-damage-selftest
irq-damage:
	tests/irq_damage/run.sh $(IRQ_DAMAGE_SIM)

irq-damage-selftest:
	tests/irq_damage/run.sh --selftest $(IRQ_DAMAGE_SIM)

# Scan shift through every chain of the routed netlists, and its own test on
# damaged netlist copies.
.PHONY: scan-sim scan-selftest
scan-sim:
	$(SCAN_SIM)

scan-selftest:
	SCAN_SIM=$(SCAN_SIM) tests/scan/selftest.sh

# ============================================================================
# Protocol models
# ============================================================================

.PHONY: model
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	formal/run_models.sh

# Slice mutant 97 reads a lane's bank in every cycle. The proof shows that no
# port of the lane sees those reads in function mode.
.PHONY: mutant-proof
mutant-proof:
	formal/mutant_read/run_proof.sh

# Every unit changed by release 1.2's clock gating equals its release 1.1
# version at its ports in the function mode, the AXI writer its own copy
# with its gates open, and wrong gate enables must give counterexamples. Both run, even where the first fails. One wrong
# enable of the merge's accumulator took 739 s beside other runs (proof-3),
# so each merge case has 30 minutes.
.PHONY: power-proof
power-proof:
	status=0; \
	PROOF_JOBS=4 formal/power_slice/run_proof.sh || status=1; \
	PROOF_TIMEOUT=1800 formal/power_merge/run_proof.sh || status=1; \
	exit $$status

# ============================================================================
# Layout, level by level
# ============================================================================

# Partitions first: the top reads their abstracts.
.PHONY: layout layout-place $(addprefix place-,$(LEVELS)) $(addprefix layout-,$(LEVELS))

# A partition's outline and pins are those of release 1.1's LEF, since the top
# keeps that release's layout.
place-oqa_slice place-oqa_merge: place-%: synth-%
	$(MAKE) pnr-netlist-$*
	gunzip -c $(BASE_VIEWS)/$*.lef.gz > build/$*/pins_1_1.lef
	$(MAKE) pnr-$*-floorplan
	$(MAKE) pnr-$*-place

layout-oqa_slice layout-oqa_merge: layout-%: place-%
	$(MAKE) pnr-$*-cts
	$(MAKE) pnr-$*-route
	$(MAKE) pnr-$*-finish
	$(MAKE) pnr-abstract-$* ABSTRACT_STAGE=6_final

# The partitions' GDS are inputs too, so the top always starts again.
place-oqa_top:
	rm -f build/oqa_top/flow/results/asap7/oqa_top/base/[1-6]_*
	$(MAKE) base-views-unpack
	$(MAKE) pnr-netlist-oqa_top
	$(MAKE) pnr-oqa_top-floorplan
	$(MAKE) pnr-oqa_top-place

layout-oqa_top: place-oqa_top
	$(MAKE) pnr-oqa_top-cts
	$(MAKE) pnr-oqa_top-route
	$(MAKE) pnr-oqa_top-finish
	$(MAKE) eco-oqa_top

# The ECO stage: the patch from release 1.0's netlist to the present RTL,
# applied to the routed base. The committed patch must match the one that
# its generator writes from the present synthesis and the routed base.
# The patch names the last commit that changed the top's own modules. The
# partitions enter the top's synthesis as black boxes, whose ports release
# 1.2 keeps.
ECO_PATCH_FILE := flow/oqa_top/eco_1_1.patch
BASE_RESULTS   := build/oqa_top/flow/results/asap7/oqa_top/base
TOP_OWN_RTL    := rtl/oqa_pkg.sv rtl/oqa_top.sv rtl/oqa_regfile.sv rtl/oqa_apb_bridge.sv \
                  rtl/oqa_station.sv rtl/oqa_sync.sv rtl/oqa_reset_sync.sv rtl/oqa_level_reset.sv
eco_patch       = python3 scripts/eco_patch.py $(PNR_NETLIST_oqa_top) build/oqa_top/synth/synth.v $(1) \
	--layout $(BASE_RESULTS)/6_final.v --liberty $(SYNTH_CELL_LIBS) \
	--commit $$(git log -1 --format=%H -- $(TOP_OWN_RTL))

.PHONY: eco-patch check-eco-patch eco-oqa_top
eco-patch: synth-oqa_top
	$(call eco_patch,$(ECO_PATCH_FILE))

check-eco-patch: synth-oqa_top
	$(call eco_patch,build/oqa_top/eco_1_1.patch)
	cmp build/oqa_top/eco_1_1.patch $(ECO_PATCH_FILE) \
	  || { echo "$(ECO_PATCH_FILE) does not match the present synthesis: run make eco-patch"; exit 1; }

eco-oqa_top: check-eco-patch
	$(MAKE) pnr-oqa_top-eco ECO_PATCH=$(abspath $(ECO_PATCH_FILE))
	$(MAKE) check-frozen-except

# The frozen check's list of what the ECO changed, from the stage's report.
ECO_CHANGES := build/oqa_top/flow/reports/asap7/oqa_top/eco/eco_changes.rpt
.PHONY: frozen-except check-frozen-except
frozen-except:
	python3 scripts/frozen_except.py $(ECO_CHANGES) signoff/oqa_top.frozen.toml

check-frozen-except:
	python3 scripts/frozen_except.py $(ECO_CHANGES) build/oqa_top/frozen.toml
	cmp build/oqa_top/frozen.toml signoff/oqa_top.frozen.toml \
	  || { echo "signoff/oqa_top.frozen.toml does not match the ECO stage: run make frozen-except"; exit 1; }

# The partitions run side by side at their pinned thread counts.
layout:
	$(MAKE) synth-libs
	$(MAKE) -j 2 layout-oqa_slice layout-oqa_merge
	$(MAKE) layout-oqa_top

layout-place: place-oqa_slice place-oqa_merge
	$(MAKE) pnr-abstract-oqa_slice ABSTRACT_STAGE=3_place
	$(MAKE) pnr-abstract-oqa_merge ABSTRACT_STAGE=3_place
	$(MAKE) place-oqa_top

# The partitions' views of release 1.1, with which the top is laid out.
# check-base-views lays both partitions out again from the release commit,
# which takes about 20 minutes, and fails where a view differs.
BASE_VIEWS       := flow/oqa_top/views_1_1
BASE_VIEWS_BUILD ?=
.PHONY: base-views base-views-unpack check-base-views
base-views:
	rm -rf $(BASE_VIEWS)
	scripts/base_views.sh $(BASE_VIEWS) $(BASE_VIEWS_BUILD)

base-views-unpack:
	rm -rf build/oqa_top/views_1_1
	mkdir -p build/oqa_top/views_1_1
	for file in $(BASE_VIEWS)/*.gz; do \
	  gunzip -c $$file > build/oqa_top/views_1_1/$$(basename $$file .gz); \
	done

check-base-views:
	rm -rf build/base_views_check
	scripts/base_views.sh build/base_views_check
	diff -r build/base_views_check $(BASE_VIEWS)

# The committed base netlist is synthesized again from the release commit,
# and the check fails where the two differ.
.PHONY: base-netlist check-base-netlist
base-netlist:
	scripts/base_netlist.sh $(PNR_NETLIST_oqa_top)

check-base-netlist:
	scripts/base_netlist.sh build/base_netlist.v
	cmp build/base_netlist.v $(PNR_NETLIST_oqa_top)

# ============================================================================
# Hand-off views
# ============================================================================

# Every level gets its GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF
# per corner and SDC per mode under build/views/LEVEL. The partitions' LEF and
# Liberty are copied, never written again, because they must be the abstracts
# that the top was built and timed with. The check at the end fails when a
# partition has changed since the top read it, and make layout-oqa_top then
# brings the top up to date.
VIEWS_DIR     := build/views
VIEWS_CORNERS := slow typical fast
level_results  = build/$(1)/flow/results/asap7/$(1)/$(call final_variant,$(1))

.PHONY: views views-layout views-copy views-check

# The layout is built only where a level has no final results yet.
views-layout:
	for results in $(foreach level,$(LEVELS),$(call level_results,$(level))); do \
	  for file in 6_final.gds 6_final.v 6_final.spef; do \
	    test -s $$results/$$file || { $(MAKE) layout || exit 1; exit 0; }; \
	  done; \
	done

views-copy:
	for item in $(foreach level,$(LEVELS),$(level)=$(call level_results,$(level))); do \
	  level=$${item%%=*}; results=$${item#*=}; \
	  rm -rf $(VIEWS_DIR)/$$level; \
	  mkdir -p $(VIEWS_DIR)/$$level; \
	  cp -p $$results/6_final.gds $(VIEWS_DIR)/$$level/$$level.gds; \
	  cp -p $$results/6_final.v $(VIEWS_DIR)/$$level/$$level.v; \
	  for corner in $(VIEWS_CORNERS); do \
	    cp -p $$results/6_final.spef $(VIEWS_DIR)/$$level/$${level}_$$corner.spef; \
	  done; \
	done
	for item in $(foreach level,$(PARTITIONS),$(level)=$(call level_results,$(level))); do \
	  level=$${item%%=*}; results=$${item#*=}; \
	  cp -p $$results/$$level.lef $(VIEWS_DIR)/$$level/; \
	  for corner in $(VIEWS_CORNERS); do \
	    cp -p $$results/$${level}_$$corner.lib $(VIEWS_DIR)/$$level/; \
	  done; \
	done

views-check:
	mkdir -p $(VIEWS_DIR)/checks
	python3 scripts/check_views.py --views $(VIEWS_DIR) --build build \
	  | tee $(VIEWS_DIR)/checks/check_views.txt

views: views-layout
	$(MAKE) views-copy
	$(MAKE) pnr-view-abstract-oqa_top
	for level in $(LEVELS); do $(MAKE) pnr-view-sdc-$$level; done
	$(MAKE) pnr-view-masters
	cd $(VIEWS_DIR) && find $(LEVELS) -type f | sort | xargs sha256sum > SHA256SUMS
	cd $(VIEWS_DIR) && find $(LEVELS) -type f | sort | xargs ls -l
	$(MAKE) views-check

# The partitions' views against another set of them, such as a release's
# (VIEWS_REFERENCE), byte for byte with the GDS dates masked.
VIEWS_REFERENCE ?=
.PHONY: compare-views compare-views-selftest
compare-views:
	test -n "$(VIEWS_REFERENCE)" || { echo "compare-views: set VIEWS_REFERENCE"; exit 1; }
	status=0; \
	for level in $(PARTITIONS); do \
	  python3 scripts/compare_views.py $$level $(VIEWS_DIR) $(VIEWS_REFERENCE) > $(VIEWS_DIR)/checks/compare_$$level.txt \
	    || status=1; \
	  tail -n 1 $(VIEWS_DIR)/checks/compare_$$level.txt; \
	done; \
	exit $$status

compare-views-selftest:
	tests/compare_views_selftest.sh

# ============================================================================
# Checks on the layout
# ============================================================================

.PHONY: check-floorplan check-early
check-floorplan:
	for level in $(LEVELS); do \
	  scripts/run_check_floorplan.sh $$level; \
	done

check-early:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early build/$$level/flow/results/asap7/$$level/base/3_place.odb.def \
	    --out build/signoff/$$level.early; \
	done

# ============================================================================
# Bump feed points of the top
# ============================================================================

# The drop check at the top takes its sources from signoff/oqa_top.power.toml,
# which follows the top's die. power-sources writes it again from the routed
# top, and check-power-sources fails when the committed copy differs.
TOP_RESULTS   := build/oqa_top/flow/results/asap7/oqa_top/eco
SOURCES_LEFS  := build/oqa_slice/flow/results/asap7/oqa_slice/base/oqa_slice.lef \
                 build/oqa_merge/flow/results/asap7/oqa_merge/base/oqa_merge.lef

.PHONY: power-sources check-power-sources
build/oqa_top/power_sources.toml: $(TOP_RESULTS)/6_final.odb.def scripts/power_sources.tcl
	SOURCES_DESIGN=$< SOURCES_LEFS="$(SOURCES_LEFS)" SOURCES_OUTPUT=$@ \
	  openroad -exit -no_splash -threads 2 scripts/power_sources.tcl > build/oqa_top/power_sources.log 2>&1 \
	  || { rm -f $@; tail -20 build/oqa_top/power_sources.log; exit 1; }
	grep "^power_sources:" build/oqa_top/power_sources.log

power-sources: build/oqa_top/power_sources.toml
	cp $< signoff/oqa_top.power.toml

check-power-sources: build/oqa_top/power_sources.toml
	cmp $< signoff/oqa_top.power.toml \
	  || { echo "signoff/oqa_top.power.toml does not match the routed top: run make power-sources"; exit 1; }

# ============================================================================
# Top supply drop with partition straps in pieces
# ============================================================================

# The sign-off drop check feeds each partition strap at its middle alone, so
# the top's own analysis cuts the straps into 4 um pieces, and the current
# enters each strap next to its via stacks.
# The top's cells take the power of the last whole top run, and each partition
# the power of its drop3 run, in which every SRAM has 3 mW more than its own
# figure. The self-test feeds it from the first eight points of each rail,
# which must fail.
TOP_DROP_DIR    := build/oqa_top/drop
TOP_DROP_POWER  ?= build/signoff/oqa_top/power/instances.tsv
TOP_DROP_LIMIT  := 1.7
block_power_w    = $$(python3 -c "import json; print(json.load(open('build/signoff/$(1).drop3/report.json'))['figures']['power_mw'] / 1000)")

# The partitions' power and drop with 3 mW more on every SRAM. Both run,
# side by side, even where the first fails.
.PHONY: drop3
drop3:
	status=0; \
	for level in $(PARTITIONS); do \
	  signoff run signoff/$$level.drop3.toml --only power,ir --out build/signoff/$$level.drop3 \
	    > build/signoff/$$level.drop3.log 2>&1 & \
	done; \
	for level in $(PARTITIONS); do wait -n || status=1; done; \
	for level in $(PARTITIONS); do tail -n 1 build/signoff/$$level.drop3.log; done; \
	exit $$status

# ============================================================================
# Power beside the sign-off run
# ============================================================================

# The idle window of the workload run and the run with most slot changes, by
# the sign-off command's own power check in runs of their own, the three
# levels side by side. The top's run counts each partition with that
# partition's whole sign-off run, so check-power forms the top's figure from
# the top's own cells and the partitions' runs of the same kind, and holds
# every figure to the targets in signoff/power_targets.toml.
.PHONY: power-idle power-slots power-extra check-power check-power-selftest power-table power-counts
power_runs = status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.$(1).toml --only power --out build/signoff/$$level.$(1) \
	    > build/signoff/$$level.$(1).log 2>&1 & \
	done; \
	for level in $(LEVELS); do wait -n || status=1; done; \
	for level in $(LEVELS); do tail -n 1 build/signoff/$$level.$(1).log; done; \
	exit $$status

power-idle:
	mkdir -p build/signoff
	$(call power_runs,idle)

power-slots:
	mkdir -p build/signoff
	$(call power_runs,slots)

power-extra:
	status=0; \
	$(MAKE) power-idle || status=1; \
	$(MAKE) power-slots || status=1; \
	exit $$status

check-power:
	python3 scripts/check_power.py

check-power-selftest:
	python3 scripts/check_power.py --self-test

# Power by unit and kind, and the activity counts of the bench on the RTL
power-table:
	mkdir -p build/power
	python3 scripts/power_table.py oqa_slice=build/signoff/oqa_slice oqa_merge=build/signoff/oqa_merge \
	  oqa_top=build/signoff/oqa_top --rst build/power/power_table.rst --csv build/power/power_table.csv

power-counts:
	COUNTS_SIM=$(COUNTS_SIM) python3 scripts/activity_counts.py --out build/power/counts --from-ns 100 --to-ns workload_start_ns

.PHONY: top-drop top-drop-selftest top-drop-probe
define split_lef
$(TOP_DROP_DIR)/$(1).lef: build/$(1)/flow/results/asap7/$(1)/base/$(1).lef scripts/split_supply_pins.py
	@mkdir -p $(TOP_DROP_DIR)
	python3 scripts/split_supply_pins.py $$< $$@ 4.0
endef
$(foreach level,$(PARTITIONS),$(eval $(call split_lef,$(level))))

top_drop = DROP_DEF=$(TOP_RESULTS)/6_final.odb.def \
	DROP_LEFS="$(TOP_DROP_DIR)/oqa_slice.lef $(TOP_DROP_DIR)/oqa_merge.lef" \
	DROP_SOURCES=$(1) DROP_CELL_POWER=$(TOP_DROP_POWER) DROP_LIMIT=$(TOP_DROP_LIMIT) DROP_OUTPUT=$(2) \
	DROP_BLOCK_POWER="oqa_slice $(call block_power_w,oqa_slice) oqa_merge $(call block_power_w,oqa_merge)" \
	openroad -exit -no_splash -threads 4 scripts/top_drop.tcl

top-drop: $(TOP_DROP_DIR)/oqa_slice.lef $(TOP_DROP_DIR)/oqa_merge.lef
	$(call top_drop,signoff/oqa_top.power.toml,$(TOP_DROP_DIR)) > $(TOP_DROP_DIR)/top_drop.log 2>&1; \
	  status=$$?; grep "^TOP_DROP" $(TOP_DROP_DIR)/top_drop.log; exit $$status

# The probe reads the partitions' straps as one piece each, which is the
# sign-off check's own model, and cuts the resistance of some layers to show
# where that model's drop lies. Three probes run side by side, and a probe
# without both rails' lines fails.
TOP_DROP_PROBES := one_piece= top_metal=M8:0.01,M9:0.01 m8=M8:0.01 m9=M9:0.01 \
	m9_widest=M9:0.8 vias=V5:0.01,V6:0.01,V7:0.01 m5_v8=M5:0.01,V8:0.01 \
	m5_half=M5:0.5 m5_third=M5:0.333
top_drop_one_piece = DROP_DEF=$(TOP_RESULTS)/6_final.odb.def \
	DROP_LEFS="$(call level_results,oqa_slice)/oqa_slice.lef $(call level_results,oqa_merge)/oqa_merge.lef" \
	DROP_SOURCES=signoff/oqa_top.power.toml DROP_CELL_POWER=$(TOP_DROP_POWER) DROP_LIMIT=$(TOP_DROP_LIMIT) \
	DROP_OUTPUT=$(1) DROP_SCALE=$(2) \
	DROP_BLOCK_POWER="oqa_slice $(call block_power_w,oqa_slice) oqa_merge $(call block_power_w,oqa_merge)" \
	openroad -exit -no_splash -threads 4 scripts/top_drop.tcl

top-drop-probe:
	mkdir -p $(TOP_DROP_DIR)/probe
	for probe in $(TOP_DROP_PROBES); do \
	  name=$${probe%%=*}; scale=$${probe#*=}; \
	  ( $(call top_drop_one_piece,$(TOP_DROP_DIR)/probe/$$name,$$scale) \
	    > $(TOP_DROP_DIR)/probe/$$name.log 2>&1 ) & \
	  while [ $$(jobs -r | wc -l) -ge 3 ]; do sleep 5; done; \
	done; wait
	status=0; \
	for probe in $(TOP_DROP_PROBES); do \
	  name=$${probe%%=*}; log=$(TOP_DROP_DIR)/probe/$$name.log; \
	  lines=$$(grep -cE "^TOP_DROP (PASS|FAIL) V(DD|SS) " $$log); \
	  if [ "$$lines" != 2 ]; then echo "top-drop-probe: $$name gave $$lines rail lines"; status=1; fi; \
	  grep -E "^TOP_DROP (PASS|FAIL) V" $$log | sed "s/^/$$name /"; \
	done; exit $$status

top-drop-selftest: $(TOP_DROP_DIR)/oqa_slice.lef $(TOP_DROP_DIR)/oqa_merge.lef
	python3 -c "import re, sys; text = open('signoff/oqa_top.power.toml').read(); \
	  print(re.sub(r'(sources\.\w+ = \[\n(?:.*\n){8})(?:  \[.*\n)*', r'\1', text), end='')" \
	  > $(TOP_DROP_DIR)/few_sources.toml
	if $(call top_drop,$(TOP_DROP_DIR)/few_sources.toml,$(TOP_DROP_DIR)/selftest) \
	  > $(TOP_DROP_DIR)/selftest.log 2>&1; then \
	  echo "top-drop-selftest: eight feed points a rail passed"; exit 1; fi
	grep "^TOP_DROP" $(TOP_DROP_DIR)/selftest.log
	grep -q "^TOP_DROP FAIL V" $(TOP_DROP_DIR)/selftest.log

# ============================================================================
# Flat timing across the levels
# ============================================================================

# Both corners run, even where the first fails.
.PHONY: flat-timing
flat-timing:
	status=0; \
	$(MAKE) flat-timing-slow || status=1; \
	$(MAKE) flat-timing-fast || status=1; \
	exit $$status

# ============================================================================
# Sign-off
# ============================================================================

# Every level is judged, partitions first, even where an earlier one fails,
# and then the project's own scripts measure what the command does not.
# SIGNOFF_FLAGS passes options to every run, such as --release for the
# release bars, under which nothing may stand open.
SIGNOFF_FLAGS ?=
.PHONY: signoff targets
signoff: layout
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) targets || status=1; \
	exit $$status

targets:
	status=0; \
	for level in $(PARTITIONS); do \
	  $(MAKE) pnr-$$level-latency-finish || status=1; \
	done; \
	$(MAKE) pnr-oqa_top-taps-eco || status=1; \
	$(MAKE) flat-timing-slow || status=1; \
	$(MAKE) flat-timing-fast || status=1; \
	$(MAKE) check-cells || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-power-sources || status=1; \
	$(MAKE) drop3 || status=1; \
	$(MAKE) top-drop || status=1; \
	$(MAKE) power-extra || status=1; \
	$(MAKE) check-power || status=1; \
	$(MAKE) top-drop-selftest || status=1; \
	tests/check_selftest.sh || status=1; \
	exit $$status

# ============================================================================
# Landing checks
# ============================================================================

.PHONY: ci
ci:
	scripts/ci.sh
