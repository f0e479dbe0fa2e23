# ==============================================================================
# Makefile
# Build, test and sign-off targets of tgen
# ==============================================================================

SHELL  := /bin/bash
PYTHON ?= python3
THREADS ?= 8
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/tgen.toml

# Grade of the layout, its build folder and the configurations that judge it
include flow/grade.mk
include flow/release.mk
BUILD := $(TGEN_BUILD_ROOT)

.PHONY: help deps model-test cases cases-check unit function function-mutants \
        function-150 early ci signoff views check-views clean

help:
	@echo "make ci        checks that CI runs on every landing"
	@echo "make signoff   full rebuild to GDS and every sign-off check"
	@echo "make views     hand-off views from the final database"
	@echo "make check-views  pins, corners and port budgets of the views"
	@echo "make sram-reads   SRAM reads per frame on the sign-off workload"
	@echo "make clock-spread  clk_core register arrival spread and insertion"
	@echo "make breakdown power, cell and clock-tree breakdown of a signed-off build"
	@echo "make spare-cells  spare groups of the final database"
	@echo "make eco-fix   counter clear fix on release 1.5's routed database"

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

deps:
	$(PYTHON) -m pip install --quiet --disable-pip-version-check pytest

# ------------------------------------------------------------------------------
# Reference model and cases
# ------------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) tests/gen_cases.py

# The committed cases must equal what the generator writes from the model.
cases-check: cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

-include tests/unit/unit.mk
-include tests/unit/ctrl.mk
-include tests/unit/dp.mk

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

# The same bench at 150 MHz
function-150:
	signoff run signoff/tgen_150.toml --only lock,design,bench --out build/signoff/function_150

function-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j 4 --out build/signoff/function

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

-include flow/flow.mk
-include flow/eco_stage.mk
-include flow/views.mk

# Constraints and taps of the placed database, at every mode and corner
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/3_place.odb --out $(BUILD)/signoff/early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

-include scripts/checks.mk
-include scripts/spares.mk
-include scripts/breakdown.mk
-include tests/equiv/equiv.mk
-include eco/eco.mk
-include scripts/masks.mk

# SIGNOFF_FLAGS=--release applies the release bars, and SIGNOFF_FLAGS=--record
# renews runs/signoff.csv; the command takes each in a run of its own. Without
# either the run compares against that record.
SIGNOFF_FLAGS ?=

# Each configuration of the grade judges the same layout in a folder of its
# own, side by side. A record run writes runs/signoff.csv, so its runs go one
# at a time. The layout checks follow, then the checks that read one
# configuration's run, so that each verdict is printed even where an earlier
# one failed. The target fails if any fails.
SIGNOFF_APART   = $(if $(findstring --record,$(SIGNOFF_FLAGS)),,$(word 2,$(TGEN_RELEASE_CONFIGS)))
SIGNOFF_THREADS = $(if $(SIGNOFF_APART),$(shell echo $$(( $(THREADS) / 2 ))),$(THREADS))

# The release variant (flow/release.mk) selects the database, its
# configurations and the checks that only a fix has: the base's hash and the
# layer XOR against the base.
SIGNOFF_NEEDS  = $(TGEN_RELEASE_STAGE) $(if $(filter eco,$(TGEN_RELEASE)),eco-copy eco-synth)
SIGNOFF_CHECKS = scan-shift xcheck check-floorplan check-ties clock-report spare-cells \
                 $(if $(filter eco,$(TGEN_RELEASE)),eco-base mask-diff)

signoff: $(SIGNOFF_NEEDS)
	@status=0; mkdir -p $(BUILD)/signoff; \
	for config in $(TGEN_RELEASE_CONFIGS); do \
	    ( signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) -D flow=$(BUILD)/flow \
	        --out $(BUILD)/signoff/$$config > $(BUILD)/signoff/$$config.log 2>&1; \
	      echo $$? > $(BUILD)/signoff/$$config.status ) $(if $(SIGNOFF_APART),&,;) \
	done; \
	wait; \
	for config in $(TGEN_RELEASE_CONFIGS); do \
	    echo "=== signoff $$config"; cat $(BUILD)/signoff/$$config.log; \
	    test "$$(cat $(BUILD)/signoff/$$config.status)" = 0 || status=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || { echo "=== $$check FAILED"; status=1; }; \
	done; \
	for config in $(TGEN_RELEASE_CONFIGS); do \
	    for check in clock-spread sram-reads views check-views; do \
	        echo "=== $$check $$config"; \
	        $(MAKE) --no-print-directory $$check TGEN_CONFIG=$$config || { echo "=== $$check $$config FAILED"; status=1; }; \
	    done; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Every landing runs these steps in order. A step that fails stops the run.
CI_STEPS := deps model-test cases-check unit-arith unit-ctrl function-mutants function-150 \
            eco-model-test eco-cases-check eco-unit function-eco-mutants function-150-eco \
            place check-place check-floorplan spare-cells-place early

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	        echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        echo "=== $$step FAILED"; \
	        echo "ci: $$passed passed, 1 failed"; \
	        exit 1; \
	    fi; \
	done; \
	echo "ci: $$passed passed, 0 failed"

clean:
	rm -rf build/*
