# ==============================================================================
# Makefile
# Build, test and sign-off targets of tgen
# ==============================================================================

SHELL  := /bin/bash
PYTHON ?= python3
THREADS ?= 8
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/tgen.toml

.PHONY: help deps model-test cases cases-check unit function function-mutants \
        early floorplan-check ci signoff clean

help:
	@echo "make ci        checks that CI runs on every landing"
	@echo "make signoff   full rebuild to GDS and every sign-off check"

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

function-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

-include flow/flow.mk

clean:
	rm -rf build/*
