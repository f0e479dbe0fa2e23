# ==============================================================================
# checks.mk
# Scan shift, reset, SRAM read and clock spread checks
# ==============================================================================

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_THREADS ?= 3

# DATABASE names one database. Without it both checks take the latest stage
# in CHECKS_RESULTS (6_final, 5_route, 4_cts, 3_place), and scan-shift reads
# scan_chains.txt from the matching reports folder unless SCAN_REPORT is given.
CHECKS_FLOW    ?= $(CHECKS_ROOT)/$(TGEN_BUILD_ROOT)/flow
CHECKS_RESULTS ?= $(TGEN_RELEASE_RESULTS)

# The fix leaves the chains as they are, so its database is traced against
# the base's chain report.
ifeq ($(TGEN_RELEASE),eco)
SCAN_REPORT    ?= $(CHECKS_FLOW)/reports/ihp-sg13g2/tgen/base/scan_chains.txt
endif
CHECKS_WORK    ?= $(CHECKS_ROOT)/$(TGEN_BUILD_ROOT)/dft
CHECKS_ARGS     = --results $(CHECKS_RESULTS) --threads $(CHECKS_THREADS) $(if $(DATABASE),--database $(DATABASE))

.PHONY: scan-shift xcheck sram-reads clock-spread

scan-shift:
	python3 $(CHECKS_ROOT)/scripts/scan_shift.py $(CHECKS_ARGS) --work $(CHECKS_WORK)/scan $(if $(SCAN_REPORT),--report $(SCAN_REPORT))

xcheck:
	python3 $(CHECKS_ROOT)/scripts/xcheck.py $(CHECKS_ARGS) --work $(CHECKS_WORK)/xcheck

# SRAM reads a frame on the workload of a sign-off run, by default that of
# TGEN_CONFIG
TGEN_CONFIG ?= tgen
SIGNOFF     ?= $(CHECKS_ROOT)/$(TGEN_BUILD_ROOT)/signoff/$(TGEN_CONFIG)

sram-reads:
	python3 $(CHECKS_ROOT)/scripts/check_sram_reads.py --signoff $(SIGNOFF)

# clk_core register arrival at sign-off's slow corner, against the bars of
# the specification, section 11.3
CLOCK_SPREAD_LIMIT     ?= 0.30
CLOCK_INSERTION_LIMIT  ?= 1.958

clock-spread:
	set -o pipefail; SPREAD_TIMING=$(SIGNOFF)/timing/func/slow_1p08V_125C SPREAD_LIMIT=$(CLOCK_SPREAD_LIMIT) \
	    SPREAD_SRAM_LEADS=$(TGEN_CLOCK_ROUTE_STEPS) \
	    SPREAD_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) $(if $(CLOCK_SINKS),SPREAD_SINKS=$(CLOCK_SINKS)) \
	    openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit $(CHECKS_ROOT)/scripts/clock_spread.tcl 2>&1 | \
	    grep -v "^\[INFO\|^\[WARNING"
