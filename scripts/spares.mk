# ==============================================================================
# spares.mk
# Spare cell group checks and their negative test
# ==============================================================================

SPARE_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SPARE_THREADS  ?= 4
SPARE_RESULTS  ?= $(SPARE_ROOT)/$(TGEN_BUILD_ROOT)/flow/results/ihp-sg13g2/tgen/base
SPARE_CHECKS   ?= $(SPARE_ROOT)/$(TGEN_BUILD_ROOT)/flow/checks
SPARE_WORK     ?= $(SPARE_CHECKS)/spares
SPARE_DATABASE ?= $(TGEN_RELEASE_RESULTS)/6_final.odb

# SPARE_IN_USE names the list of spare pins that a fix wires (INSTANCE PIN NET
# rows). Without it every group must be untouched.
SPARE_IN_USE   ?= $(if $(filter eco,$(TGEN_RELEASE)),$(SPARE_ROOT)/eco/spares_in_use.txt)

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
# its report; a crash that left no verdict gets a FAIL line of its own. The
# third argument is the list of spares in use, if any.
spare_run = set -o pipefail; mkdir -p $(SPARE_CHECKS); \
    $(SPARE_CHECK) --odb $(1) --report $(2) $(if $(3),--in-use $(abspath $(3))) 2>&1 | grep -v "$(SPARE_NOISE)"; status=$$?; \
    case "$$status $$(tail -n 1 $(2) 2>/dev/null)" in \
        "0 spare-cells: PASS"*) ;; \
        "1 spare-cells: FAIL"*) exit 1 ;; \
        *) echo "spare-cells: FAIL no verdict, exit status $$status" | tee -a $(2); exit 1 ;; \
    esac

.PHONY: spare-cells spare-cells-place spare-cells-negative spare-cells-in-use-negative

spare-cells:
	@$(call spare_run,$(SPARE_DATABASE),$(SPARE_CHECKS)/spare_cells.txt,$(SPARE_IN_USE))

# The placed base holds every group untouched, so it takes no list.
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

# ------------------------------------------------------------------------------
# Negative test of the list of spares in use
# ------------------------------------------------------------------------------

# A copy of SPARE_DATABASE is wired as SPARE_LIST says and must pass with the
# list. The same copy with one more spare pin moved must fail, and so must
# the copy without the list and SPARE_DATABASE itself with the list, where
# every listed spare is still tied.
SPARE_LIST     ?= $(SPARE_ROOT)/eco/spares_in_use.txt
SPARE_UNLISTED ?= spare_g45_xor2_0/A=u_regs/_0090_

spare-cells-in-use-negative:
	@mkdir -p $(SPARE_WORK)
	set -o pipefail; $(SPARE_BREAK) --odb $(SPARE_DATABASE) --out $(SPARE_WORK)/wired.odb \
	    --wire-list $(SPARE_LIST) 2>&1 | grep -v "$(SPARE_NOISE)"
	set -o pipefail; $(SPARE_BREAK) --odb $(SPARE_WORK)/wired.odb --out $(SPARE_WORK)/unlisted.odb \
	    --wire '$(SPARE_UNLISTED)' 2>&1 | grep -v "$(SPARE_NOISE)"
	@summary=$(SPARE_CHECKS)/spare_cells_in_use_negative.txt; failed=0; : > $$summary; \
	expect() { \
	    if eval "$$2"; then echo "pass  $$1" | tee -a $$summary; \
	    else echo "FAIL  $$1" | tee -a $$summary; failed=$$((failed + 1)); fi; \
	}; \
	run() { \
	    report=$(SPARE_CHECKS)/spare_cells_$$1.txt; \
	    $(SPARE_CHECK) --odb $$2 --report $$report $$3 > /dev/null 2>&1; status=$$?; \
	    echo "$$1, report $$report:"; grep "^FAIL\|^spare-cells:" $$report | head -n 12; \
	}; \
	run wired $(SPARE_WORK)/wired.odb "--in-use $(SPARE_LIST)"; \
	expect "wired copy with the list: check exits with status 0 (got $$status)" "[ $$status -eq 0 ]"; \
	expect "wired copy with the list: spare_g45 in use as listed" \
	    "tail -n 1 $$report | grep -q '^spare-cells: PASS .* 49 complete, spare_g45 in use as listed'"; \
	for copy in unlisted no_list tied; do \
	    case $$copy in \
	        unlisted) run $$copy $(SPARE_WORK)/unlisted.odb "--in-use $(SPARE_LIST)" ;; \
	        no_list) run $$copy $(SPARE_WORK)/wired.odb "" ;; \
	        tied) run $$copy $(SPARE_DATABASE) "--in-use $(SPARE_LIST)" ;; \
	    esac; \
	    expect "$$copy: check exits with status 1 (got $$status)" "[ $$status -eq 1 ]"; \
	    expect "$$copy: FAIL verdict" "tail -n 1 $$report | grep -q '^spare-cells: FAIL'"; \
	done; \
	unlisted=$$(echo '$(SPARE_UNLISTED)' | cut -d= -f1); \
	expect "unlisted: $$unlisted named off its tie" \
	    "grep '^FAIL' $(SPARE_CHECKS)/spare_cells_unlisted.txt | grep -qF -- \"$$unlisted is on\""; \
	expect "unlisted: every finding names $$unlisted" \
	    "! grep '^FAIL  ' $(SPARE_CHECKS)/spare_cells_unlisted.txt | grep -vqF -- \"$$unlisted\""; \
	expect "no_list: moved spare inputs named off their ties" \
	    "[ \$$(grep -c '^FAIL  spare_g45_.* is on .*not by a tie' $(SPARE_CHECKS)/spare_cells_no_list.txt) -ge 1 ]"; \
	for spare in $$(grep -v '^ *#' $(SPARE_LIST) | awk 'NF { print $$1 }' | sort -u); do \
	    expect "tied: $$spare named still fully tied" \
	        "grep -qF -- 'FAIL  $$spare is listed in use but still fully tied' $(SPARE_CHECKS)/spare_cells_tied.txt"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "spare-cells-in-use-negative: FAIL $$failed expectations unmet" | tee -a $$summary; exit 1; fi; \
	echo "spare-cells-in-use-negative: PASS the check passes the wired copy with its list and fails an unlisted pin, the copy without the list and the tied base" | tee -a $$summary
