# ============================================================================
# Makefile : build, test and sign-off of Botein-OQA
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

LEVELS     := oqa_slice oqa_merge oqa_top
PARTITIONS := oqa_slice oqa_merge

.PHONY: all
all: test

include tools/tools.mk

# ============================================================================
# Tests
# ============================================================================

.PHONY: test test-bench test-lanes test-checks

test: test-bench test-lanes test-checks
	@echo "$$(cat build/tests/passed) passed, $$(cat build/tests/failed) failed"
	@test "$$(cat build/tests/failed)" -eq 0

build/tests:
	mkdir -p build/tests

test-bench: | build/tests
	tests/run_bench.sh -l 8 | tee build/tests/bench8.log

test-lanes: | build/tests
	tests/run_bench.sh -l 4 | tee build/tests/bench4.log
	tests/run_bench.sh -l 3 | tee build/tests/bench3.log

test-checks: | build/tests
	tests/check_selftest.sh | tee build/tests/checks.log
	tests/count_results.sh build/tests

# ============================================================================
# Protocol models
# ============================================================================

.PHONY: model
model:
	formal/run_models.sh

# ============================================================================
# Layout, level by level
# ============================================================================

# Partitions first: the top reads their abstracts.
.PHONY: layout-place $(addprefix place-,$(LEVELS))

place-oqa_slice: synth-oqa_slice
	$(MAKE) pnr-netlist-oqa_slice
	$(MAKE) pnr-oqa_slice-floorplan
	$(MAKE) pnr-oqa_slice-place

place-oqa_merge: synth-oqa_merge
	$(MAKE) pnr-netlist-oqa_merge
	$(MAKE) pnr-oqa_merge-floorplan
	$(MAKE) pnr-oqa_merge-place

# The partitions' abstracts are inputs too, so the top always starts again.
place-oqa_top: synth-oqa_top
	rm -f build/oqa_top/flow/results/asap7/oqa_top/base/[1-6]_*
	$(MAKE) pnr-netlist-oqa_top
	$(MAKE) pnr-oqa_top-floorplan
	$(MAKE) pnr-oqa_top-place

layout-place: place-oqa_slice place-oqa_merge
	$(MAKE) pnr-abstract-oqa_slice ABSTRACT_STAGE=3_place
	$(MAKE) pnr-abstract-oqa_merge ABSTRACT_STAGE=3_place
	$(MAKE) place-oqa_top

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
# Sign-off
# ============================================================================

.PHONY: signoff
signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml; \
	done

# ============================================================================
# Landing checks
# ============================================================================

.PHONY: ci
ci:
	scripts/ci.sh
