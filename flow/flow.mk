# ==============================================================================
# flow.mk
# Physical-implementation targets of tgen
# ==============================================================================

PNR_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PNR_ROOT)/flow/grade.mk
PNR_BUILD       ?= $(PNR_ROOT)/$(TGEN_BUILD_ROOT)/flow
PNR_DESIGN_JSON ?= $(PNR_ROOT)/design.json
PNR_THREADS     := 8

PNR_RESULTS      = $(PNR_BUILD)/results/ihp-sg13g2/tgen/base
PNR_REPORTS      = $(PNR_BUILD)/reports/ihp-sg13g2/tgen/base
PNR_LOGS         = $(PNR_BUILD)/logs/ihp-sg13g2/tgen/base
PNR_STAMPS       = $(PNR_BUILD)/stamps
PNR_FLOORPLAN    = $(PNR_BUILD)/floorplan
PNR_VIEWS        = $(PNR_BUILD)/views
PNR_KIT_LIB      = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
PNR_KIT_LEF      = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PNR_SRAM         = RM_IHPSG13_1P_64x64_c2_bm_bist

PNR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(PNR_ROOT)/flow/config.mk WORK_HOME=$(PNR_BUILD) \
           TGEN_BUILD=$(PNR_BUILD) TGEN_DESIGN_JSON=$(PNR_DESIGN_JSON) NUM_CORES=$(PNR_THREADS)
PNR_OPENROAD = openroad -threads $(PNR_THREADS) -no_splash -exit
PNR_STAMP    = python3 $(PNR_ROOT)/scripts/flow_stamp.py
PNR_JSON     = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))'
PNR_RTL      = $(addprefix $(PNR_ROOT)/,$(shell $(PNR_JSON) $(PNR_DESIGN_JSON) files 2>/dev/null))
PNR_INC      = $(wildcard $(addsuffix /*,$(addprefix $(PNR_ROOT)/,$(shell $(PNR_JSON) $(PNR_DESIGN_JSON) inc 2>/dev/null))))

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs, of its own sections of
# config.mk or of the stamp before it changed. File dates are ignored, since
# every checkout renews them.
PNR_COMMON       = $(PNR_ROOT)/scripts/flow_stamp.py
PNR_CONFIG       = $(PNR_ROOT)/flow/config.mk
PNR_SEC_synth     = --section $(PNR_CONFIG)@ --section "$(PNR_CONFIG)@Sources and constraints" \
                    --section $(PNR_CONFIG)@Libraries --section $(PNR_CONFIG)@Synthesis
PNR_SEC_floorplan = --section $(PNR_CONFIG)@Floorplan
PNR_SEC_place     = --section "$(PNR_CONFIG)@Placement and scan"
PNR_SEC_cts       = --section "$(PNR_CONFIG)@Clock tree"
PNR_SEC_route     = --section "$(PNR_CONFIG)@Routing and finishing"
PNR_SEC_eco       = --section "$(PNR_CONFIG)@Routing and finishing" --section "$(PNR_CONFIG)@Post-route repair"
PNR_SEC_final     = --section "$(PNR_CONFIG)@Routing and finishing"
PNR_IN_synth     = $(PNR_COMMON) $(PNR_DESIGN_JSON) $(PNR_RTL) $(PNR_INC) $(PNR_ROOT)/constraints/tgen_func.sdc \
                   $(PNR_ROOT)/flow/hooks/canonicalize.tcl $(PNR_ROOT)/flow/grade.mk $(PNR_ROOT)/flow/grade_$(TGEN_GRADE).mk
PNR_IN_floorplan = $(PNR_COMMON) $(PNR_STAMPS)/synth $(PNR_ROOT)/flow/floorplan.py $(PNR_ROOT)/flow/pdn.tcl \
                   $(addprefix $(PNR_ROOT)/flow/hooks/,post_floorplan.tcl tracks.tcl fastroute.tcl)
PNR_IN_place     = $(PNR_COMMON) $(PNR_STAMPS)/floorplan $(PNR_ROOT)/flow/hooks/scan_stitch.tcl \
                   $(PNR_ROOT)/flow/hooks/post_global_place.tcl $(PNR_ROOT)/flow/spare_cells.tcl \
                   $(PNR_ROOT)/scripts/sram_rotated_view.py $(PNR_ROOT)/flow/sram_upright.tcl \
                   $(addprefix $(PNR_ROOT)/flow/hooks/,pre_place.tcl post_detail_place.tcl tie_share.tcl)
PNR_IN_cts       = $(PNR_COMMON) $(PNR_STAMPS)/place $(PNR_ROOT)/flow/hooks/post_cts.tcl $(PNR_ROOT)/flow/clock_tree.tcl \
                   $(PNR_ROOT)/flow/sram_leads.tcl \
                   $(PNR_ROOT)/flow/stage_report.tcl $(PNR_ROOT)/constraints/tgen_func.sdc
PNR_IN_route     = $(PNR_COMMON) $(PNR_STAMPS)/cts $(PNR_ROOT)/flow/hooks/pre_global_route.tcl \
                   $(PNR_ROOT)/scripts/sram_route_view.py $(PNR_ROOT)/flow/sram_twin.tcl \
                   $(PNR_ROOT)/flow/hooks/post_global_route.tcl
PNR_IN_eco       = $(PNR_COMMON) $(PNR_STAMPS)/route $(PNR_ROOT)/flow/eco.tcl $(PNR_ROOT)/flow/eco_round.tcl $(PNR_ROOT)/flow/extract.tcl \
                   $(PNR_ROOT)/flow/clock_balance.tcl $(PNR_ROOT)/flow/clock_pads.tcl $(PNR_ROOT)/flow/sram_leads.tcl $(PNR_ROOT)/flow/buffer_drop.tcl \
                   $(PNR_ROOT)/flow/stage_report.tcl $(PNR_ROOT)/flow/sram_twin.tcl $(PNR_ROOT)/constraints/tgen_func.sdc \
                   $(PNR_ROOT)/constraints/tgen_shift.sdc
PNR_IN_final     = $(PNR_COMMON) $(PNR_STAMPS)/eco $(PNR_ROOT)/scripts/flow_picture.py $(PNR_ROOT)/flow/extract.tcl \
                   $(PNR_ROOT)/scripts/unit_boxes.py $(PNR_ROOT)/scripts/unit_picture.py \
                   $(PNR_ROOT)/flow/timing_report.tcl $(PNR_ROOT)/constraints/tgen_func.sdc $(PNR_ROOT)/constraints/tgen_shift.sdc

PNR_OUT_synth     = $(PNR_RESULTS)/1_synth.odb
PNR_OUT_floorplan = $(PNR_RESULTS)/2_floorplan.odb
PNR_OUT_place     = $(PNR_RESULTS)/3_place.odb
PNR_OUT_cts       = $(PNR_RESULTS)/4_cts.odb
PNR_OUT_route     = $(PNR_RESULTS)/5_route.odb
PNR_OUT_eco       = $(PNR_RESULTS)/5_4_eco.odb
PNR_OUT_final     = $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------

# Run-time copies of the SRAM Liberty views, with the A_DOUT capacitance limit
# restated in picofarads. Every stage reads them. Placement reads a twin of the
# SRAM drawn upright (flow/sram_upright.tcl), and global routing a twin without
# its Metal4 obstructions (flow/sram_twin.tcl), each with Liberty copies under
# the twin's name.
.PHONY: pnr-views
pnr-views:
	@mkdir -p $(PNR_VIEWS)
	@for corner in slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C; do \
	    view=$(PNR_SRAM)_$$corner.lib; \
	    sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $(PNR_KIT_LIB)/$$view > $(PNR_VIEWS)/$$view.new; \
	    grep -q "max_capacitance : 0.064" $(PNR_VIEWS)/$$view.new || { echo "pnr-views: $$view has no A_DOUT limit to correct"; exit 1; }; \
	    cmp -s $(PNR_VIEWS)/$$view.new $(PNR_VIEWS)/$$view && rm $(PNR_VIEWS)/$$view.new || mv $(PNR_VIEWS)/$$view.new $(PNR_VIEWS)/$$view; \
	    for twin in grt r90; do \
	        sed 's/$(PNR_SRAM)/$(PNR_SRAM)_'$$twin'/g' $(PNR_VIEWS)/$$view > $(PNR_VIEWS)/$(PNR_SRAM)_$${twin}_$$corner.lib.new; \
	        cmp -s $(PNR_VIEWS)/$(PNR_SRAM)_$${twin}_$$corner.lib.new $(PNR_VIEWS)/$(PNR_SRAM)_$${twin}_$$corner.lib && \
	            rm $(PNR_VIEWS)/$(PNR_SRAM)_$${twin}_$$corner.lib.new || \
	            mv $(PNR_VIEWS)/$(PNR_SRAM)_$${twin}_$$corner.lib.new $(PNR_VIEWS)/$(PNR_SRAM)_$${twin}_$$corner.lib; \
	    done; \
	done
	@python3 $(PNR_ROOT)/scripts/sram_route_view.py $(PNR_KIT_LEF)/$(PNR_SRAM).lef $(PNR_VIEWS)/$(PNR_SRAM)_grt.lef
	@python3 $(PNR_ROOT)/scripts/sram_rotated_view.py $(PNR_KIT_LEF)/$(PNR_SRAM).lef $(PNR_VIEWS)/$(PNR_SRAM)_r90.lef

# ------------------------------------------------------------------------------
# Stage recipes
# ------------------------------------------------------------------------------

PNR_RUN_synth = $(PNR_ORFS) clean_synth && \
                $(PNR_ORFS) do-yosys-canonicalize do-yosys do-1_synth

PNR_RUN_floorplan = mkdir -p $(PNR_FLOORPLAN) && \
                    $(PNR_OPENROAD) -python $(PNR_ROOT)/flow/floorplan.py \
                        --odb $(PNR_RESULTS)/1_synth.odb --stat $(PNR_REPORTS)/synth_stat.txt \
                        --out $(PNR_FLOORPLAN) && \
                    $(PNR_ORFS) clean_floorplan && $(PNR_ORFS) do-floorplan

# Timing after the tree comes from a session of its own. After routing it
# comes from the post-route repair, which reads sign-off's extraction.
PNR_FIGURES = TGEN_VIEWS=$(PNR_VIEWS) TGEN_SDC=$(PNR_ROOT)/constraints/tgen_func.sdc REPORTS_DIR=$(PNR_REPORTS) \
              $(PNR_OPENROAD) $(PNR_ROOT)/flow/stage_report.tcl

PNR_PICTURES = $(PNR_BUILD)/pictures
PNR_KIT      = $(FLOW_HOME)/platforms/ihp-sg13g2

PNR_RUN_place = $(PNR_ORFS) clean_place && $(PNR_ORFS) do-place
PNR_RUN_cts   = $(PNR_ORFS) clean_cts && $(PNR_ORFS) do-cts && \
                TGEN_STAGE=cts TGEN_DATABASE=$(PNR_RESULTS)/4_cts.odb $(PNR_FIGURES)
PNR_RUN_route = $(PNR_ORFS) clean_route && $(PNR_ORFS) do-route
# Post-route repair and the final figures read the sign-off command's
# extraction: one SPEF per corner, each read with its corner.
PNR_PARASITICS = $(PNR_BUILD)/parasitics
PNR_EXTRACT    = $(PNR_OPENROAD) $(PNR_ROOT)/flow/extract.tcl
PNR_ENV_ECO    = TGEN_ROOT=$(PNR_ROOT) TGEN_BUILD=$(PNR_BUILD) TGEN_FLOW=$(PNR_ROOT)/flow \
                 RESULTS_DIR=$(PNR_RESULTS) REPORTS_DIR=$(PNR_REPORTS) \
                 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
                 FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
                 $(shell sed -n 's/^export \(TGEN_ECO_[A-Z_]*\) *= *\(.*\)/\1=\2/p' $(PNR_ROOT)/flow/config.mk)

PNR_RUN_eco = TGEN_DATABASE=$(PNR_RESULTS)/5_route.odb TGEN_SPEF_DIR=$(PNR_PARASITICS)/route $(PNR_EXTRACT) \
                  > $(PNR_LOGS)/5_4_extract.log 2>&1 && \
              $(PNR_ENV_ECO) TGEN_SPEF_DIR=$(PNR_PARASITICS)/route $(PNR_OPENROAD) $(PNR_ROOT)/flow/eco.tcl \
                  > $(PNR_LOGS)/5_4_eco.log 2>&1 && \
              tail -n 4 $(PNR_LOGS)/5_4_eco.log

PNR_TIMING = for mode in func shift; do \
                 TGEN_ROOT=$(PNR_ROOT) TGEN_VIEWS=$(PNR_VIEWS) TGEN_DATABASE=$(PNR_RESULTS)/6_final.odb \
                 TGEN_SPEF_DIR=$(PNR_PARASITICS)/final TGEN_MODE=$$mode TGEN_REPORT=$(PNR_REPORTS)/tgen_final_$$mode.txt \
                 $(PNR_OPENROAD) $(PNR_ROOT)/flow/timing_report.tcl > $(PNR_LOGS)/6_timing_$$mode.log 2>&1 && \
                 cat $(PNR_REPORTS)/tgen_final_$$mode.txt || exit 1; \
             done

PNR_RUN_final = $(PNR_ORFS) clean_finish && \
                cp $(PNR_RESULTS)/5_4_eco.odb $(PNR_RESULTS)/6_1_fill.odb && \
                $(PNR_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed && $(PNR_ORFS) do-gds && \
                TGEN_DATABASE=$(PNR_RESULTS)/6_final.odb TGEN_SPEF_DIR=$(PNR_PARASITICS)/final $(PNR_EXTRACT) \
                    > $(PNR_LOGS)/6_extract.log 2>&1 && \
                $(PNR_TIMING) && \
                mkdir -p $(PNR_PICTURES) && \
                klayout -zz -rd input=$(PNR_RESULTS)/6_final.gds -rd output=$(PNR_PICTURES)/tgen_final.png \
                    -rd layers=$(PNR_KIT)/sg13g2.lyp -r $(PNR_ROOT)/scripts/flow_picture.py && \
                $(PNR_OPENROAD) -python $(PNR_ROOT)/scripts/unit_boxes.py \
                    --odb $(PNR_RESULTS)/6_final.odb --out $(PNR_PICTURES)/tgen_units.boxes && \
                klayout -zz -rd input=$(PNR_PICTURES)/tgen_units.boxes -rd output=$(PNR_PICTURES)/tgen_units.png \
                    -rd "title=tgen at commit $$(git -C $(PNR_ROOT) describe --always --dirty 2>/dev/null || echo unknown), routed database 6_final" \
                    -r $(PNR_ROOT)/scripts/unit_picture.py

define pnr_stage
.PHONY: $(1)
$(1): $(2)
	@digest=$$$$($$(PNR_STAMP) $$(PNR_STAMPS)/$(1) $$(addprefix --output ,$$(PNR_OUT_$(1))) \
	    $$(PNR_SEC_$(1)) $$(PNR_IN_$(1))); status=$$$$?; \
	if [ $$$$status -eq 0 ]; then echo "$(1): up to date"; \
	elif [ $$$$status -eq 1 ]; then rm -f $$(PNR_STAMPS)/$(1) && ( $$(PNR_RUN_$(1)) ) && \
	    mkdir -p $$(PNR_STAMPS) && echo $$$$digest > $$(PNR_STAMPS)/$(1); \
	else exit $$$$status; fi
endef

$(eval $(call pnr_stage,synth,pnr-views))
$(eval $(call pnr_stage,floorplan,pnr-views synth))
$(eval $(call pnr_stage,place,pnr-views floorplan))
$(eval $(call pnr_stage,cts,pnr-views place))
$(eval $(call pnr_stage,route,pnr-views cts))
$(eval $(call pnr_stage,eco,pnr-views route))
$(eval $(call pnr_stage,final,pnr-views eco))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: check-place check-floorplan clock-report
check-place: place
	@mkdir -p $(PNR_BUILD)/checks
	@status=0; for mode in func shift; do \
	    log=$(PNR_BUILD)/checks/check_place_$$mode.log; \
	    TGEN_ROOT=$(PNR_ROOT) TGEN_MODE=$$mode TGEN_DATABASE=$(PNR_RESULTS)/3_place.odb \
	        $(PNR_OPENROAD) $(PNR_ROOT)/flow/check_place.tcl > $$log 2>&1 || status=1; \
	    grep -E "^FAIL|^check_place|^Warning|^slack" $$log; \
	    if grep -n "not found" $$log; then echo "FAIL  the $$mode SDC names objects that do not exist"; status=1; fi; \
	done; exit $$status

check-floorplan: place
	$(PNR_OPENROAD) -python $(PNR_ROOT)/scripts/check_floorplan.py \
	    --odb $(PNR_RESULTS)/3_place.odb --start $(PNR_RESULTS)/2_1_floorplan.odb \
	    --config $(PNR_ROOT)/flow/config.mk

# Every formerly tied pin keeps its constant with the ties shared, within a
# short wire. Connectivity does not change between resizing and the end of
# detailed placement, so 3_4 stands for the ties before sharing.
.PHONY: check-ties
check-ties: place
	$(PNR_OPENROAD) -python $(PNR_ROOT)/scripts/check_ties.py \
	    --before $(PNR_RESULTS)/3_4_place_resized.odb --after $(PNR_RESULTS)/3_place.odb

# The placement coloured by unit, of any database
PNR_UNIT_DATABASE ?= $(TGEN_RELEASE_RESULTS)/6_final.odb
PNR_UNIT_NAME      = $(basename $(notdir $(PNR_UNIT_DATABASE)))

.PHONY: unit-picture
unit-picture:
	mkdir -p $(PNR_PICTURES)
	$(PNR_OPENROAD) -python $(PNR_ROOT)/scripts/unit_boxes.py \
	    --odb $(PNR_UNIT_DATABASE) --out $(PNR_PICTURES)/$(PNR_UNIT_NAME)_units.boxes
	klayout -zz -rd input=$(PNR_PICTURES)/$(PNR_UNIT_NAME)_units.boxes \
	    -rd output=$(PNR_PICTURES)/$(PNR_UNIT_NAME)_units.png \
	    -rd "title=tgen at commit $$(git -C $(PNR_ROOT) describe --always --dirty 2>/dev/null || echo unknown), database $(PNR_UNIT_NAME)" \
	    -r $(PNR_ROOT)/scripts/unit_picture.py

# Insertion delay and skew of each clock, by default on the release's final
# database at sign-off's extraction
PNR_CLOCK_DATABASE ?= $(TGEN_RELEASE_RESULTS)/6_final.odb
PNR_CLOCK_SPEF     ?= $(TGEN_RELEASE_PARASITICS)

clock-report:
	@mkdir -p $(PNR_BUILD)/checks
	set -o pipefail; TGEN_ROOT=$(PNR_ROOT) TGEN_VIEWS=$(PNR_VIEWS) TGEN_DATABASE=$(PNR_CLOCK_DATABASE) \
	    TGEN_SPEF_DIR=$(PNR_CLOCK_SPEF) \
	    $(PNR_OPENROAD) $(PNR_ROOT)/scripts/clock_report.tcl 2>&1 | grep -v "^\[INFO" | \
	    tee $(PNR_BUILD)/checks/clock_report_$(basename $(notdir $(PNR_CLOCK_DATABASE))).txt

# Run times and figures of every stage after the tree
.PHONY: flow-summary
flow-summary:
	python3 $(PNR_ROOT)/scripts/flow_summary.py --build $(PNR_BUILD) --out $(PNR_BUILD)/run_summary.txt

# One spare group in a placed database without spares, such as release 1.4's
# 3_place.odb, judged by sign-off's early run
PNR_TRIAL_AT ?= 485.76 687.96

.PHONY: spare-trial
spare-trial:
	test -n "$(PNR_TRIAL_DATABASE)" || { echo "spare-trial: set PNR_TRIAL_DATABASE"; exit 1; }
	mkdir -p $(PNR_BUILD)/spare_trial
	TGEN_FLOW=$(PNR_ROOT)/flow TGEN_DATABASE=$(abspath $(PNR_TRIAL_DATABASE)) \
	    TGEN_TRIAL_DATABASE=$(PNR_BUILD)/spare_trial/trial.odb TGEN_SPARE_TRIAL_AT="$(PNR_TRIAL_AT)" \
	    $(shell sed -n 's/^export \(TGEN_SPARE_[A-Z_]*\) *= *\(.*\)/\1="\2"/p' $(PNR_ROOT)/flow/config.mk) \
	    $(PNR_OPENROAD) $(PNR_ROOT)/flow/spare_trial.tcl > $(PNR_BUILD)/spare_trial/trial.log 2>&1
	grep "^spare_trial" $(PNR_BUILD)/spare_trial/trial.log
	for config in $(TGEN_CONFIGS); do \
	    signoff run signoff/$$config.toml --early $(PNR_BUILD)/spare_trial/trial.odb -j 4 \
	        --out $(PNR_ROOT)/$(TGEN_BUILD_ROOT)/signoff/spare_trial_$$config || exit 1; \
	done

# Spare group table of the integration notes, from the final database
PNR_INVENTORY_RUN ?= $(shell git -C $(PNR_ROOT) describe --always --dirty 2>/dev/null || echo unknown)

.PHONY: spare-inventory
spare-inventory:
	$(PNR_OPENROAD) -python $(PNR_ROOT)/scripts/spare_inventory.py --odb $(PNR_RESULTS)/6_final.odb \
	    --report $(PNR_REPORTS)/spare_cells.txt --run "$(PNR_INVENTORY_RUN)" --out $(PNR_ROOT)/doc/spare_inventory.rst
