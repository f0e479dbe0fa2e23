# ==============================================================================
# views.mk
# Hand-off views of the finished tgen macro
# ==============================================================================

VIEWS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Views of one sign-off configuration (TGEN_CONFIG), at the periods that its
# functional mode sets. The layout, and so the GDS, LEF and netlist, is the
# same for every configuration of a grade.
TGEN_CONFIG    ?= tgen
VIEWS_CONFIG    = $(VIEWS_ROOT)/signoff/$(TGEN_CONFIG).toml
VIEWS_PERIODS  := $(shell python3 -c 'import sys, tomllib; \
    modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
    found = [mode["vars"] for mode in modes if mode["name"] == "func"]; \
    print(found[0]["CORE_PERIOD"], found[0]["CFG_PERIOD"])' $(VIEWS_CONFIG) 2>/dev/null)
VIEWS_PERIOD_ENV = TGEN_CORE_PERIOD=$(word 1,$(VIEWS_PERIODS)) TGEN_CFG_PERIOD=$(word 2,$(VIEWS_PERIODS))
VIEWS_OUT      ?= $(abspath $(PNR_BUILD)/../views/$(TGEN_CONFIG))
VIEWS_THREADS  ?= $(or $(THREADS),4)
VIEWS_PYTHON   ?= $(PYTHON_EXE)

VIEWS_FINAL     = $(TGEN_RELEASE_RESULTS)/6_final
VIEWS_STAMPS    = $(VIEWS_OUT)/stamps
VIEWS_LOGS      = $(VIEWS_OUT)/logs
VIEWS_CHECKS    = $(VIEWS_OUT)/checks
VIEWS_STAMP     = python3 $(VIEWS_ROOT)/scripts/flow_stamp.py
VIEWS_OPENROAD  = openroad -threads $(VIEWS_THREADS) -no_splash -exit
VIEWS_STA       = sta -threads $(VIEWS_THREADS) -no_splash -exit
VIEWS_ENV       = VIEWS_OUT=$(VIEWS_OUT) VIEWS_DATABASE=$(VIEWS_FINAL).odb
VIEWS_KIT_LIB   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_SRAM      = RM_IHPSG13_1P_64x64_c2_bm_bist
VIEWS_RULES     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# A step reruns when the content of its inputs changed, as the flow's stages
# do. The views never start the flow, and read the final database as it is.
VIEWS_IN_gds  = $(VIEWS_FINAL).gds
VIEWS_OUT_gds = $(VIEWS_OUT)/tgen.gds
VIEWS_RUN_gds = cp $(VIEWS_FINAL).gds $(VIEWS_OUT)/tgen.gds.new && mv $(VIEWS_OUT)/tgen.gds.new $(VIEWS_OUT)/tgen.gds

VIEWS_IN_lef  = $(VIEWS_FINAL).odb $(VIEWS_ROOT)/flow/views_lef.tcl
VIEWS_OUT_lef = $(VIEWS_OUT)/tgen.lef
VIEWS_RUN_lef = $(VIEWS_ENV) $(VIEWS_OPENROAD) $(VIEWS_ROOT)/flow/views_lef.tcl

VIEWS_IN_spef  = $(VIEWS_FINAL).odb $(VIEWS_ROOT)/flow/views_spef.tcl $(VIEWS_RULES)
VIEWS_OUT_spef = $(VIEWS_OUT)/tgen.v $(VIEWS_OUT)/tgen_slow.spef $(VIEWS_OUT)/tgen_fast.spef
VIEWS_RUN_spef = $(VIEWS_ENV) $(VIEWS_OPENROAD) $(VIEWS_ROOT)/flow/views_spef.tcl

# Timing views: for each mode and corner a late and an early model, the clock
# insertion and the hand-off SDC (flow/views_timing.sh)
VIEWS_MODES    = func shift
VIEWS_CORNERS  = slow fast
VIEWS_IN_timing  = $(VIEWS_STAMPS)/spef $(VIEWS_CONFIG) \
                   $(addprefix $(VIEWS_ROOT)/flow/,views_timing.sh views_common.tcl views_reference.tcl \
                   views_sdc.tcl views_drive.tcl views_liberty.tcl) \
                   $(VIEWS_ROOT)/constraints/tgen_func.sdc $(VIEWS_ROOT)/constraints/tgen_shift.sdc \
                   /opt/signoff/sdc.tcl \
                   $(VIEWS_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEWS_KIT_LIB)/$(VIEWS_SRAM)_slow_1p08V_125C.lib \
                   $(VIEWS_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEWS_KIT_LIB)/$(VIEWS_SRAM)_fast_1p32V_m55C.lib
VIEWS_OUT_timing = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
                   $(VIEWS_OUT)/tgen_$(mode)_$(corner)_late.lib $(VIEWS_OUT)/tgen_$(mode)_$(corner)_early.lib \
                   $(VIEWS_OUT)/tgen_$(mode)_$(corner)_clocks.txt $(VIEWS_OUT)/tgen_handoff_$(mode)_$(corner).sdc))
VIEWS_RUN_timing = $(VIEWS_PERIOD_ENV) $(VIEWS_ROOT)/flow/views_timing.sh $(VIEWS_ROOT) $(VIEWS_OUT) $(VIEWS_THREADS)

# Each step leaves its log and its run time in seconds under logs/.
define views_step
.PHONY: views-$(1)
views-$(1): $(2)
	@mkdir -p $$(VIEWS_STAMPS) $$(VIEWS_LOGS)
	@digest=$$$$($$(VIEWS_STAMP) $$(VIEWS_STAMPS)/$(1) $$(addprefix --output ,$$(VIEWS_OUT_$(1))) \
	    $$(VIEWS_IN_$(1))); status=$$$$?; \
	if [ $$$$status -eq 0 ]; then echo "views-$(1): up to date"; \
	elif [ $$$$status -eq 1 ]; then \
	    rm -f $$(VIEWS_STAMPS)/$(1); start=$$$$(date +%s%N); \
	    if ! ( $$(VIEWS_RUN_$(1)) ) > $$(VIEWS_LOGS)/$(1).log 2>&1; then \
	        tail -n 20 $$(VIEWS_LOGS)/$(1).log; echo "views-$(1): failed, log in $$(VIEWS_LOGS)/$(1).log"; exit 1; \
	    fi; \
	    tenths=$$$$(( ($$$$(date +%s%N) - start) / 100000000 )); seconds=$$$$((tenths / 10)).$$$$((tenths % 10)); \
	    echo $$$$seconds > $$(VIEWS_LOGS)/$(1).seconds; \
	    echo "views-$(1): built in $$$$seconds s"; echo $$$$digest > $$(VIEWS_STAMPS)/$(1); \
	else exit $$$$status; fi
endef

# The steps run one after another, so that make -j keeps to VIEWS_THREADS;
# the timing step runs VIEWS_THREADS one-thread sessions side by side.
$(eval $(call views_step,gds,))
$(eval $(call views_step,lef,))
$(eval $(call views_step,spef,views-lef))
$(eval $(call views_step,timing,views-spef))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: views check-views
views: views-gds views-lef views-spef views-timing
	@echo "views in $(VIEWS_OUT), seconds of the last build of each step:"
	@for step in gds lef spef timing; do \
	    printf "  %-5s %6s\n" $$step "$$(cat $(VIEWS_LOGS)/$$step.seconds 2>/dev/null || echo '?')"; \
	done

# The check reads the views as they stand and never builds them, so that a
# view edited by hand is judged as it is.
check-views:
	@mkdir -p $(VIEWS_CHECKS)
	@test -n "$(word 2,$(VIEWS_PERIODS))" || { echo "check-views: $(VIEWS_CONFIG) gives no func periods"; exit 1; }
	@test -n "$(VIEWS_PYTHON)" || { echo "check-views: PYTHON_EXE with the klayout module is not set"; exit 1; }
	set -o pipefail; $(VIEWS_PERIOD_ENV) $(VIEWS_PYTHON) $(VIEWS_ROOT)/scripts/check_views.py --views $(VIEWS_OUT) \
	    --floorplan $(PNR_FLOORPLAN) --rtl $(VIEWS_ROOT)/rtl/tgen.sv --constraints $(VIEWS_ROOT)/constraints \
	    --work $(VIEWS_CHECKS) \
	    --threads $(VIEWS_THREADS) 2>&1 | tee $(VIEWS_CHECKS)/check_views.txt
