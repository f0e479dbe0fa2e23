# ==============================================================================
# eco_stage.mk
# Counter clear fix on release 1.5's routed database
# ==============================================================================

# The fix is a stage after the base's final one, in a flow variant of its
# own. It reads the base's 6_final.odb, which must have the recorded hash,
# and writes the variant's 6_1_fill.odb, which the flow's final report and
# GDS steps finish.
FIX_VARIANT  := eco
FIX_RESULTS   = $(PNR_BUILD)/results/ihp-sg13g2/tgen/$(FIX_VARIANT)
FIX_REPORTS   = $(PNR_BUILD)/reports/ihp-sg13g2/tgen/$(FIX_VARIANT)
FIX_LOGS      = $(PNR_BUILD)/logs/ihp-sg13g2/tgen/$(FIX_VARIANT)
FIX_WORK      = $(PNR_BUILD)/eco
FIX_RECORD    = $(PNR_ROOT)/eco/base.sha256
FIX_HASH      = python3 $(PNR_ROOT)/scripts/base_hash.py --record $(FIX_RECORD)
FIX_GROUP     = spare_g45
FIX_ORFS      = $(PNR_ORFS) FLOW_VARIANT=$(FIX_VARIANT)
FIX_OPENROAD  = openroad -threads 4 -no_splash -exit

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

PNR_SEC_eco-fix = --section "$(PNR_CONFIG)@Routing and finishing"
PNR_IN_eco-fix  = $(PNR_COMMON) $(PNR_STAMPS)/final $(FIX_RECORD) $(PNR_ROOT)/scripts/base_hash.py \
                  $(PNR_ROOT)/flow/eco_patch.tcl $(PNR_ROOT)/flow/eco_timing.tcl $(PNR_ROOT)/flow/eco_route.py \
                  $(PNR_ROOT)/flow/extract.tcl $(PNR_ROOT)/flow/timing_report.tcl \
                  $(PNR_ROOT)/constraints/tgen_func.sdc $(PNR_ROOT)/constraints/tgen_shift.sdc
PNR_OUT_eco-fix = $(FIX_RESULTS)/6_final.odb $(FIX_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

FIX_ENV = TGEN_ROOT=$(PNR_ROOT) TGEN_VIEWS=$(PNR_VIEWS) TGEN_ECO_BASE=$(PNR_RESULTS)/6_final.odb \
          TGEN_ECO_GROUP=$(FIX_GROUP) TGEN_ECO_PATCH=$(FIX_WORK)/patched.odb TGEN_ECO_DEF=$(FIX_WORK)/patched.def \
          TGEN_ECO_NETS=$(FIX_REPORTS)/eco_nets.txt TGEN_ECO_WORK=$(FIX_WORK) \
          TGEN_ECO_OUTPUT=$(FIX_RESULTS)/6_1_fill.odb TGEN_ECO_REPORT=$(FIX_REPORTS)/eco_route.txt

# Both new endpoints at both corners, in both modes and at both grades,
# before the patch is routed
FIX_TIMING_RUNS = func_133:func:7.5:15.0 func_150:func:6.667:13.334 shift:shift:7.5:15.0

FIX_RUN_timing = ( pids=; for run in $(FIX_TIMING_RUNS); do \
                     IFS=: read -r name mode core cfg <<< "$$run"; \
                     $(FIX_ENV) TGEN_DATABASE=$(FIX_WORK)/patched.odb TGEN_MODE=$$mode \
                     TGEN_CORE_PERIOD=$$core TGEN_CFG_PERIOD=$$cfg TGEN_REPORT=$(FIX_REPORTS)/eco_timing_$$name.txt \
                     $(FIX_OPENROAD) $(PNR_ROOT)/flow/eco_timing.tcl > $(FIX_LOGS)/2_timing_$$name.log 2>&1 & \
                     pids="$$pids $$!"; \
                 done; \
                 status=0; for pid in $$pids; do wait $$pid || status=1; done; \
                 cat $(FIX_REPORTS)/eco_timing_*.txt; \
                 test $$status -eq 0 )

FIX_RUN_final = ( for mode in func shift; do \
                    TGEN_ROOT=$(PNR_ROOT) TGEN_VIEWS=$(PNR_VIEWS) TGEN_DATABASE=$(FIX_RESULTS)/6_final.odb \
                    TGEN_SPEF_DIR=$(PNR_PARASITICS)/eco TGEN_MODE=$$mode TGEN_REPORT=$(FIX_REPORTS)/tgen_final_$$mode.txt \
                    $(PNR_OPENROAD) $(PNR_ROOT)/flow/timing_report.tcl > $(FIX_LOGS)/6_timing_$$mode.log 2>&1 && \
                    cat $(FIX_REPORTS)/tgen_final_$$mode.txt || exit 1; \
                done )

PNR_RUN_eco-fix = $(FIX_HASH) --database $(PNR_RESULTS)/6_final.odb && \
                  rm -rf $(FIX_RESULTS) $(FIX_REPORTS) $(FIX_LOGS) $(FIX_WORK) && \
                  mkdir -p $(FIX_RESULTS) $(FIX_REPORTS) $(FIX_LOGS) $(FIX_WORK) && \
                  $(FIX_ENV) $(PNR_OPENROAD) $(PNR_ROOT)/flow/eco_patch.tcl > $(FIX_LOGS)/1_patch.log 2>&1 && \
                  grep '^eco_patch' $(FIX_LOGS)/1_patch.log && \
                  $(FIX_RUN_timing) && \
                  $(FIX_ENV) $(PNR_OPENROAD) -python $(PNR_ROOT)/flow/eco_route.py > $(FIX_LOGS)/3_route.log 2>&1 && \
                  grep -A 40 '^Net ' $(FIX_LOGS)/3_route.log && \
                  cp $(PNR_RESULTS)/5_route.sdc $(FIX_RESULTS)/5_route.sdc && \
                  $(FIX_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed && $(FIX_ORFS) do-gds && \
                  TGEN_DATABASE=$(FIX_RESULTS)/6_final.odb TGEN_SPEF_DIR=$(PNR_PARASITICS)/eco $(PNR_EXTRACT) \
                      > $(FIX_LOGS)/6_extract.log 2>&1 && \
                  $(FIX_RUN_final)

$(eval $(call pnr_stage,eco-fix,pnr-views final))

# ------------------------------------------------------------------------------
# Base identity
# ------------------------------------------------------------------------------

.PHONY: eco-base eco-base-negative eco-base-record

eco-base: final
	$(FIX_HASH) --database $(PNR_RESULTS)/6_final.odb

# The record is written once, from release 1.5's database.
eco-base-record:
	$(FIX_HASH) --database $(PNR_RESULTS)/6_final.odb --write

# The check must stop on a database that differs from the base by one cell
# moved one site.
FIX_NEGATIVE = $(FIX_WORK)-negative
eco-base-negative:
	@mkdir -p $(FIX_NEGATIVE)
	@echo 'read_db $(PNR_RESULTS)/6_final.odb; set inst [lindex [[ord::get_db_block] getInsts] 0]; \
	    lassign [$$inst getLocation] x y; $$inst setLocation [expr {$$x + 480}] $$y; \
	    write_db $(FIX_NEGATIVE)/moved.odb' > $(FIX_NEGATIVE)/move.tcl
	@$(PNR_OPENROAD) $(FIX_NEGATIVE)/move.tcl > $(FIX_NEGATIVE)/move.log 2>&1
	@if $(FIX_HASH) --database $(FIX_NEGATIVE)/moved.odb; then \
	    echo "eco-base-negative: FAIL the hash check passed a changed database"; exit 1; \
	else \
	    echo "eco-base-negative: PASS the hash check stopped on a changed database"; \
	fi

# ------------------------------------------------------------------------------
# Picture of the new wires
# ------------------------------------------------------------------------------

# The window holds spare_g45, both clear flip-flops and the loads of the two
# tapped port nets (um).
FIX_WINDOW = 780,0,1140,130

.PHONY: eco-picture
eco-picture:
	mkdir -p $(PNR_PICTURES)
	klayout -zz -rd base=$(PNR_RESULTS)/6_final.gds -rd fix=$(FIX_RESULTS)/6_final.gds \
	    -rd output=$(PNR_PICTURES)/tgen_eco.png -rd window=$(FIX_WINDOW) -r $(PNR_ROOT)/scripts/eco_picture.py
