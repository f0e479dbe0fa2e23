# ==============================================================================
# breakdown.mk
# Power and clock-tree breakdown of a build
# ==============================================================================

BREAKDOWN_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BREAKDOWN_FROM    ?= build
TGEN_CONFIG       ?= tgen
BREAKDOWN_WORK    ?= $(abspath $(BREAKDOWN_FROM))/breakdown/$(TGEN_CONFIG)
BREAKDOWN_THREADS ?= 4

BREAKDOWN_SIGNOFF  = $(abspath $(BREAKDOWN_FROM))/signoff/$(TGEN_CONFIG)
BREAKDOWN_TIMING   = $(BREAKDOWN_SIGNOFF)/timing/func
BREAKDOWN_DATABASE = $(abspath $(BREAKDOWN_FROM))/flow/results/ihp-sg13g2/tgen/base/6_final.odb
BREAKDOWN_OPENROAD = openroad -no_splash -no_init -threads $(BREAKDOWN_THREADS) -exit
BREAKDOWN_CORNERS  = slow_1p08V_125C fast_1p32V_m40C

.PHONY: breakdown

breakdown: $(BREAKDOWN_WORK)/tables.txt

# Power check re-run
$(BREAKDOWN_WORK)/clock_pins.tsv: $(BREAKDOWN_SIGNOFF)/power/power.tcl $(BREAKDOWN_SIGNOFF)/power/ports.sdc \
		$(BREAKDOWN_SIGNOFF)/activity/activity.tcl $(BREAKDOWN_ROOT)/scripts/breakdown_power.tcl
	mkdir -p $(@D)
	cd $(@D) && BREAKDOWN_POWER=$(BREAKDOWN_SIGNOFF)/power BREAKDOWN_WORK=$(@D) \
		$(BREAKDOWN_OPENROAD) $(BREAKDOWN_ROOT)/scripts/breakdown_power.tcl > power.log 2>&1; \
		status=$$?; tail -3 power.log; test $$status -eq 0 && grep -q '^breakdown power complete' power.log

# Placed cells
$(BREAKDOWN_WORK)/cells.tsv: $(BREAKDOWN_DATABASE) $(BREAKDOWN_ROOT)/scripts/breakdown_cells.tcl
	mkdir -p $(@D)
	cd $(@D) && BREAKDOWN_DATABASE=$(BREAKDOWN_DATABASE) BREAKDOWN_WORK=$(@D) \
		$(BREAKDOWN_OPENROAD) $(BREAKDOWN_ROOT)/scripts/breakdown_cells.tcl > cells.log 2>&1; \
		status=$$?; tail -2 cells.log; test $$status -eq 0 && grep -q '^breakdown cells complete' cells.log

# Clock sinks and hold buffers per corner
$(BREAKDOWN_WORK)/sinks_%.tsv: $(BREAKDOWN_TIMING)/%/sta.tcl $(BREAKDOWN_TIMING)/%/effective.sdc \
		$(BREAKDOWN_ROOT)/scripts/clock_branches.tcl
	mkdir -p $(@D)
	cd $(@D) && BREAKDOWN_TIMING=$(BREAKDOWN_TIMING)/$* BREAKDOWN_WORK=$(@D) \
		$(BREAKDOWN_OPENROAD) $(BREAKDOWN_ROOT)/scripts/clock_branches.tcl > branches_$*.log 2>&1; \
		status=$$?; tail -3 branches_$*.log; test $$status -eq 0 && grep -q '^clock branches complete' branches_$*.log

# Baseline beside the power and cell tables (BREAKDOWN_BASELINE=FOLDER, a
# breakdown folder of another build). Its name is kept in a file that is
# written only when it changes, so that a new baseline writes the tables again.
BREAKDOWN_BASELINE       ?=
BREAKDOWN_BASELINE_FOLDER = $(if $(BREAKDOWN_BASELINE),$(abspath $(BREAKDOWN_BASELINE)))
BREAKDOWN_BASELINE_FILES  = $(addprefix $(BREAKDOWN_BASELINE_FOLDER)/,$(if $(BREAKDOWN_BASELINE),tables.txt cells.tsv workload.tsv))

.PHONY: breakdown-baseline-name
$(BREAKDOWN_WORK)/baseline.txt: breakdown-baseline-name
	@mkdir -p $(@D)
	@echo "$(BREAKDOWN_BASELINE_FOLDER)" > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BREAKDOWN_WORK)/tables.txt: $(BREAKDOWN_WORK)/clock_pins.tsv $(BREAKDOWN_WORK)/cells.tsv \
		$(foreach corner,$(BREAKDOWN_CORNERS),$(BREAKDOWN_WORK)/sinks_$(corner).tsv) \
		$(BREAKDOWN_SIGNOFF)/power/instances.tsv $(BREAKDOWN_SIGNOFF)/report.json \
		$(BREAKDOWN_ROOT)/scripts/power_breakdown.py $(BREAKDOWN_WORK)/baseline.txt $(BREAKDOWN_BASELINE_FILES)
	python3 $(BREAKDOWN_ROOT)/scripts/power_breakdown.py --build $(BREAKDOWN_FROM) --config $(TGEN_CONFIG) --work $(BREAKDOWN_WORK) \
		$(if $(BREAKDOWN_BASELINE),--baseline $(BREAKDOWN_BASELINE_FOLDER)) \
		--tables $@.part > $(BREAKDOWN_WORK)/breakdown.log 2>&1; status=$$?; tail -1 $(BREAKDOWN_WORK)/breakdown.log; \
		test $$status -eq 0 && mv $@.part $@

# Logic cells that the flow resized after synthesis (scripts/resized_cells.py)
.PHONY: resized-cells
resized-cells:
	mkdir -p $(BREAKDOWN_WORK)
	python3 $(BREAKDOWN_ROOT)/scripts/resized_cells.py \
		--synth $(abspath $(BREAKDOWN_FROM))/flow/results/ihp-sg13g2/tgen/base/1_2_yosys.v \
		--final $(abspath $(BREAKDOWN_FROM))/views/$(TGEN_CONFIG)/tgen.v \
		--liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		| tee $(BREAKDOWN_WORK)/resized.txt
