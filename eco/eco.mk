# ==============================================================================
# eco.mk
# Patched copy of the counter clear fix and its tests
# ==============================================================================

# The frozen design of release 1.5 stays as it is. The fix is the patch
# below, which eco-copy applies to a copy of the sources under build/eco/src.
# Every target here reads that copy; only eco-cases writes into the project,
# the release 1.6 case folders under tests/cases.

PYTHON ?= python3

ECO_PATCH   := eco/counter_clear.patch
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_INPUTS  := rtl model tests/gen_cases.py tests/ifft_trace.py tests/model tests/unit
ECO_DESIGNS := eco/design.json eco/design_150.json
ECO_RUNS    := counters_w1c reset_cfg_w1c
ECO_BENCHES := regs_tb
ECO_ENV     := PYTHONDONTWRITEBYTECODE=1

.PHONY: eco-copy eco-model-test eco-cases eco-cases-check eco-unit function-eco-mutants \
        function-150-eco eco-synth

# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------

# The copy is made afresh in a scratch folder on every call, with the patch
# applied, and replaces build/eco/src only if its content differs, so that
# the builds that read it keep their dates when nothing changed. Every hunk
# must apply exactly: an offset, fuzz, a reversed patch or a reject fails.
eco-copy:
	@rm -rf $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new
	@set -o pipefail; tar -cf - --exclude=__pycache__ $(ECO_INPUTS) | tar -xf - -C $(ECO_DIR)/src.new
	@patch -p1 -d $(ECO_DIR)/src.new --forward --batch --fuzz=0 --no-backup-if-mismatch -r - \
	    < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -qiE "offset|fuzz|failed|reversed|malformed|ignor|only garbage" $(ECO_DIR)/patch.log; then \
	    cat $(ECO_DIR)/patch.log; rm -rf $(ECO_DIR)/src.new; \
	    echo "eco-copy: $(ECO_PATCH) does not apply exactly to the project's files"; exit 1; \
	fi
	@if [ -d $(ECO_SRC) ] && diff -r -x __pycache__ -x cases $(ECO_SRC) $(ECO_DIR)/src.new > /dev/null 2>&1; then \
	    rm -rf $(ECO_DIR)/src.new; echo "eco-copy: $(ECO_SRC) is up to date"; \
	else \
	    rm -rf $(ECO_SRC) && mv $(ECO_DIR)/src.new $(ECO_SRC) && \
	    echo "eco-copy: $(ECO_SRC) made with $$(grep -c '^@@' $(ECO_PATCH)) hunks of $(ECO_PATCH)"; \
	fi

# ------------------------------------------------------------------------------
# Model, cases and unit bench on the copy
# ------------------------------------------------------------------------------

eco-model-test: eco-copy
	cd $(ECO_SRC) && $(ECO_ENV) $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# The patched generator writes every case in the copy. eco-cases takes the
# release 1.6 folders into the project; eco-cases-check requires them to
# equal the committed ones, every other folder that the ECO's bench plays to
# be written byte for byte, and the ECO's runs to cover every case.
ECO_GENERATE = rm -rf $(ECO_SRC)/tests/cases && cd $(ECO_SRC) && $(ECO_ENV) $(PYTHON) tests/gen_cases.py

eco-cases: eco-copy
	$(ECO_GENERATE)
	for run in $(ECO_RUNS); do \
	    rm -rf tests/cases/$$run && cp -r $(ECO_SRC)/tests/cases/$$run tests/cases/$$run || exit 1; \
	done

eco-cases-check: eco-copy
	$(ECO_GENERATE)
	$(PYTHON) eco/cases_check.py --generated $(ECO_SRC)/tests/cases --committed tests/cases \
	    --bench tb/tgen_tb.sv $(ECO_DESIGNS)

# The patched unit bench runs by the copy's own ctrl.mk, so each also runs
# with +break and must fail then.
eco-unit: eco-copy
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tests/unit/ctrl.mk unit-ctrl \
	    CTRL_BENCHES="$(ECO_BENCHES)" CTRL_BUILD_DIR=$(abspath $(ECO_DIR)/unit)

# ------------------------------------------------------------------------------
# Sign-off function checks of the two ECO configurations
# ------------------------------------------------------------------------------

function-eco-mutants: eco-copy
	signoff run signoff/tgen_eco.toml --only lock,design,bench,coverage,mutants,faults -j 4 \
	    --out build/signoff/function_eco

function-150-eco: eco-copy
	signoff run signoff/tgen_150_eco.toml --only lock,design,bench --out build/signoff/function_150_eco

# ------------------------------------------------------------------------------
# Synthesis of the copy
# ------------------------------------------------------------------------------

# The flow's own synthesis stage with its hooks, in a build folder of its
# own. The netlist, results/ihp-sg13g2/tgen/base/1_2_yosys.v there, is
# files.synth of both ECO configurations.
eco-synth: eco-copy
	$(MAKE) synth PNR_BUILD=$(abspath build/eco/synth) PNR_DESIGN_JSON=$(abspath eco/design.json)
