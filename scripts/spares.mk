# ==============================================================================
# spares.mk
# Spare cell group checks and their negative test
# ==============================================================================

SPARE_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SPARE_THREADS  ?= 4
SPARE_RESULTS  ?= $(SPARE_ROOT)/$(TGEN_BUILD_ROOT)/flow/results/ihp-sg13g2/tgen/base
SPARE_CHECKS   ?= $(SPARE_ROOT)/$(TGEN_BUILD_ROOT)/flow/checks
SPARE_WORK     ?= $(SPARE_CHECKS)/spares
SPARE_DATABASE ?= $(SPARE_RESULTS)/6_final.odb

# The negative test takes one gate out of the first group and cuts the
# scan enable of one of its flip-flops off its tie.
SPARE_REMOVE   ?= spare_g00_nand2_1
SPARE_CUT      ?= spare_g00_sdfrbpq_0/SCE

SPARE_OPENROAD  = openroad -python -exit -no_splash -threads $(SPARE_THREADS)
SPARE_GROUPS   ?= 50
SPARE_LIBERTY  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_CHECK     = $(SPARE_OPENROAD) $(SPARE_ROOT)/scripts/check_spares.py --groups $(SPARE_GROUPS) \
                  --liberty $(SPARE_LIBERTY)
SPARE_BREAK     = $(SPARE_OPENROAD) $(SPARE_ROOT)/scripts/spare_break.py
SPARE_NOISE     = ^\[WARNING ORD-0039\]\|^\[INFO ORD-0030\]

# A run passes only with a zero exit and a PASS verdict as the last line of
# its report; a crash that left no verdict gets a FAIL line of its own.
spare_run = set -o pipefail; mkdir -p $(SPARE_CHECKS); \
    $(SPARE_CHECK) --odb $(1) --report $(2) 2>&1 | grep -v "$(SPARE_NOISE)"; status=$$?; \
    case "$$status $$(tail -n 1 $(2) 2>/dev/null)" in \
        "0 spare-cells: PASS"*) ;; \
        "1 spare-cells: FAIL"*) exit 1 ;; \
        *) echo "spare-cells: FAIL no verdict, exit status $$status" | tee -a $(2); exit 1 ;; \
    esac

.PHONY: spare-cells spare-cells-place spare-cells-negative

spare-cells:
	@$(call spare_run,$(SPARE_DATABASE),$(SPARE_CHECKS)/spare_cells.txt)

spare-cells-place:
	@$(call spare_run,$(SPARE_RESULTS)/3_place.odb,$(SPARE_CHECKS)/spare_cells_place.txt)

# ------------------------------------------------------------------------------
# Negative test
# ------------------------------------------------------------------------------

# The check must fail, with exit status 1, a FAIL verdict and the expected
# findings, on a copy without spares and on a broken copy of SPARE_DATABASE.
spare-cells-negative:
	@mkdir -p $(SPARE_WORK)
	set -o pipefail; $(SPARE_BREAK) --odb $(SPARE_DATABASE) --out $(SPARE_WORK)/bare.odb --strip 2>&1 | grep -v "$(SPARE_NOISE)"
	set -o pipefail; $(SPARE_BREAK) --odb $(SPARE_DATABASE) --out $(SPARE_WORK)/broken.odb \
	    --remove $(SPARE_REMOVE) --cut $(SPARE_CUT) 2>&1 | grep -v "$(SPARE_NOISE)"
	@summary=$(SPARE_CHECKS)/spare_cells_negative.txt; failed=0; : > $$summary; \
	expect() { \
	    if eval "$$2"; then echo "pass  $$1" | tee -a $$summary; \
	    else echo "FAIL  $$1" | tee -a $$summary; failed=$$((failed + 1)); fi; \
	}; \
	for copy in bare broken; do \
	    report=$(SPARE_CHECKS)/spare_cells_$$copy.txt; \
	    $(SPARE_CHECK) --odb $(SPARE_WORK)/$$copy.odb --report $$report > /dev/null 2>&1; status=$$?; \
	    echo "$$copy copy, report $$report:"; grep "^FAIL\|^spare-cells:" $$report; \
	    expect "$$copy copy: check exits with status 1 (got $$status)" "[ $$status -eq 1 ]"; \
	    expect "$$copy copy: FAIL verdict" "tail -n 1 $$report | grep -q '^spare-cells: FAIL'"; \
	done; \
	report=$(SPARE_CHECKS)/spare_cells_bare.txt; \
	expect "bare copy: no spare group found" "grep -q '^FAIL  no spare group' $$report"; \
	report=$(SPARE_CHECKS)/spare_cells_broken.txt; \
	expect "broken copy: $(SPARE_REMOVE) named missing" "grep '^FAIL' $$report | grep -qF -- '$(SPARE_REMOVE)'"; \
	expect "broken copy: $(SPARE_CUT) named off its tie" "grep '^FAIL' $$report | grep -qF -- '$(SPARE_CUT)'"; \
	if [ $$failed -ne 0 ]; then echo "spare-cells-negative: FAIL $$failed expectations unmet" | tee -a $$summary; exit 1; fi; \
	echo "spare-cells-negative: PASS the check fails on the bare and the broken copy" | tee -a $$summary
