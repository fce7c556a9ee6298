# Keady-PPHT build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all model unit bench mutants early check ci layout-checks signoff signoff-levels measure measure-faults clean
all: final-all r16-layout

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include tools/equiv.mk
include tools/hier.mk
include model/model.mk
include flow/views.mk
include eco/eco.mk

# Run the unit testbenches
unit:
	@for script in tests/unit/*/run.sh; do echo "unit: $$script"; SIMULATION="$(SIMULATION)" bash $$script || exit 1; done

# Run the testbench, then its mutants, through sign-off's function checks
bench:
	signoff run signoff/keady_ppht.toml --only lock,design,bench,coverage -j 4 --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/keady_ppht.toml --only mutants -j 4 --out $(BUILD)/signoff/mutants

# Check each level's constraints and taps before routing
early: place-all
	signoff run signoff/ppht_accum.toml --early $(BUILD)/ppht_accum/3_place.def -j 4 --out $(BUILD)/signoff/early_ppht_accum
	signoff run signoff/ppht_walker.toml --early $(BUILD)/ppht_walker/3_place.def -j 4 --out $(BUILD)/signoff/early_ppht_walker
	signoff run signoff/keady_ppht.toml --early $(BUILD)/keady_ppht/3_place.def -j 4 --out $(BUILD)/signoff/early_keady_ppht

# Hold the placed design to the floorplan and scan targets, shift every chain, and look for unknowns after reset
check: place-all
	python3 scripts/check_floorplan.py --build $(BUILD)
	$(MAKE) scan-shift four-state
	$(MAKE) check-spares

# Check each level's spare cells in the DEFs as they stand, building nothing, so a missing DEF fails
SPARES_STAGE ?= 3_place
SPARES_LEVELS ?=
.PHONY: check-spares
check-spares:
	python3 scripts/spares/spares.py check --build $(BUILD) --stage $(SPARES_STAGE) $(if $(SPARES_LEVELS),--levels $(SPARES_LEVELS))

# Join a spare flop to its scan chain by wiring alone, as an ECO would, and shift the chains
.PHONY: spare-join
spare-join: $(BUILD)/ppht_accum/3_place.odb
	@$(SCAN_SHIFT_RUN) python3 tests/faults/spare_join.py

# Continuous integration
# Release 1.6's new run, its partitions against release 1.4's, its proof, spare and scan checks, and the
# patched testbench and the change's own tests on the patched RTL and on release 1.5's, where they must fail
CI_R16 := r16-layout r16-release-defs r16-equiv-keady_ppht r16-check-spares r16-scan-shift r16-bench r16-bench-old \
    r16-reg-capture r16-reg-capture-old r16-phase-probe r16-phase-probe-old
CI_TARGETS := bench mutants unit final-all early check spare-join equiv-all layout-checks views check-views \
    check-views-faults check-views-sdc-faults compare-pins compare-pins-faults $(CI_R16)

# The layouts are built first, alone. The other targets then run in lanes side by side, one target at a
# time in each, so that at most 8 threads run at once: a sign-off run takes 4 (-j 4), and the views, the
# unit benches, the placed-design checks and the equivalence checker take 2 each. A target of CI_TARGETS
# that no lane names runs last, alone, as release 1.6's targets do, since its layout takes 8 threads.
CI_FIRST := final-all
CI_FUNCTION := bench mutants early
CI_LAYOUT := layout-checks
CI_VIEWS := views check-views check-views-faults check-views-sdc-faults compare-pins compare-pins-faults
CI_CHECKS := unit check spare-join equiv-all
CI_LAST := $(filter-out $(CI_FIRST) $(CI_FUNCTION) $(CI_LAYOUT) $(CI_VIEWS) $(CI_CHECKS),$(CI_TARGETS))

# Each target's make runs serially, outside the lanes' job server. After the layouts it takes every flow
# stamp as old (-o), because two makes that refresh one stamp at once can empty it and start a layout
# again.
CI_FLAGS = $(filter-out -j% --jobserver%,$(MAKEFLAGS))
CI_DONE = $(foreach stamp,$(wildcard $(BUILD)/*/*.stamp),-o $(stamp))

# Make each target in turn, with its lines marked by its name, and print its time
# $(1) targets, $(2) further options of the make
define ci_run
	@set -o pipefail; for target in $(1); do \
	    echo "ci: $$target started"; start=$$SECONDS; \
	    MAKEFLAGS='$(CI_FLAGS)' $(MAKE) $(2) $$target 2>&1 | sed -u "s/^/[$$target] /" \
	        || { echo "ci: $$target failed after $$((SECONDS - start)) s"; exit 1; }; \
	    echo "ci: $$target passed in $$((SECONDS - start)) s"; \
	done
endef

.PHONY: ci-function ci-layout ci-views ci-checks
ci:
	$(call ci_run,$(CI_FIRST))
	@$(MAKE) -j3 ci-function ci-views ci-checks
	$(call ci_run,$(CI_LAST),$(CI_DONE))

ci-function:
	$(call ci_run,$(CI_FUNCTION),$(CI_DONE))

ci-layout:
	$(call ci_run,$(CI_LAYOUT),$(CI_DONE))

ci-views: ci-layout
	$(call ci_run,$(CI_VIEWS),$(CI_DONE))

ci-checks: ci-layout
	$(call ci_run,$(CI_CHECKS),$(CI_DONE))

# Hold each routed level to sign-off's macro, grid, routing and slack checks
layout-checks: final-all
	signoff run signoff/ppht_accum.toml --only macros,grid,routing,slack -j 4 --out $(BUILD)/signoff/layout_ppht_accum
	signoff run signoff/ppht_walker.toml --only macros,grid,routing,slack -j 4 --out $(BUILD)/signoff/layout_ppht_walker
	signoff run signoff/keady_ppht.toml --only macros,grid,routing,slack -j 4 --out $(BUILD)/signoff/layout_keady_ppht

# Sign off every level, the partitions first, then run every check across the levels, each step whether
# or not an earlier one failed, and list the verdicts
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the level runs.
signoff: final-all
	@BUILD=$(BUILD) MAKE='$(MAKE)' SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' bash scripts/signoff_all.sh

signoff-levels:
	signoff run signoff/ppht_accum.toml -j 4
	signoff run signoff/ppht_walker.toml -j 4
	signoff run signoff/keady_ppht.toml -j 4

# Time every level alone and flat, at the SDC's clk period or at SPEED_PERIOD ps, and sort the failing
# paths into classes
SPEED_PERIOD ?=
.PHONY: speed
speed: $(HIER_NETLISTS)
	@$(HIER_RUN) python3 scripts/speed/retime.py --build $(BUILD) $(if $(SPEED_PERIOD),--period $(SPEED_PERIOD))

# Write the hand-off views of every level under build/views
.PHONY: views check-views
views: $(VIEWS_FILES)
	@echo "views: written to $(VIEWS)"

# Read the top's views back and hold them to its ports, pin order and port budgets, and its SDC files
# to stand alone
check-views: $(VIEWS_CHECK_INPUTS) $(VIEWS_TOP_SDC)
	@$(VIEWS_CHECK_RUN) python3 scripts/check_views/check_views.py --views $(VIEWS) $(VIEWS_CHECK_WORDS)

# Hold every level's LEF to the outline, pins and pin order of release 1.1
.PHONY: compare-pins
compare-pins: $(PINS_LEFS)
	@python3 scripts/check_views/compare_pins.py --tables $(PINS_REFERENCE) $(PINS_LEFS)

# Table of the measured figures of the final layouts and the checks across the levels
measure:
	python3 scripts/measure/measure.py --build $(BUILD)

measure-faults:
	python3 tests/faults/measure_faults.py --build $(BUILD)

clean:
	rm -rf $(BUILD)/*
