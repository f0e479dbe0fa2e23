# ==============================================================================
# checks.mk
# Scan shift and four-state reset checks
# ==============================================================================

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_THREADS ?= 3

# DATABASE names one database. Without it both checks take the latest stage
# in CHECKS_RESULTS (6_final, 5_route, 4_cts, 3_place), and scan-shift reads
# scan_chains.txt from the matching reports folder unless SCAN_REPORT is given.
CHECKS_FLOW    ?= $(CHECKS_ROOT)/build/flow
CHECKS_RESULTS ?= $(CHECKS_FLOW)/results/ihp-sg13g2/tgen/base
CHECKS_WORK    ?= $(CHECKS_ROOT)/build/dft
CHECKS_ARGS     = --results $(CHECKS_RESULTS) --threads $(CHECKS_THREADS) $(if $(DATABASE),--database $(DATABASE))

.PHONY: scan-shift xcheck

scan-shift:
	python3 $(CHECKS_ROOT)/scripts/scan_shift.py $(CHECKS_ARGS) --work $(CHECKS_WORK)/scan $(if $(SCAN_REPORT),--report $(SCAN_REPORT))

xcheck:
	python3 $(CHECKS_ROOT)/scripts/xcheck.py $(CHECKS_ARGS) --work $(CHECKS_WORK)/xcheck
