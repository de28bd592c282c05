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

.PHONY: test test-checks

test:
	tests/run_tests.sh

# The project's layout checks on damaged copies of the placed partitions.
test-checks:
	tests/check_selftest.sh

# ============================================================================
# Protocol models
# ============================================================================

.PHONY: model
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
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

# Every level is judged, partitions first, even where an earlier one fails.
.PHONY: signoff
signoff: layout-place
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml || status=1; \
	done; \
	exit $$status

# ============================================================================
# Landing checks
# ============================================================================

.PHONY: ci
ci:
	scripts/ci.sh
