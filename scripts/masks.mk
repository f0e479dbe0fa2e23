# ==============================================================================
# masks.mk
# Layer XOR of the base and ECO GDS
# ==============================================================================

MASK_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MASK_FLOW    ?= $(MASK_ROOT)/$(TGEN_BUILD_ROOT)/flow
MASK_BASE    ?= $(MASK_FLOW)/results/ihp-sg13g2/tgen/base/6_final.gds
MASK_ECO     ?= $(MASK_FLOW)/results/ihp-sg13g2/tgen/eco/6_final.gds
MASK_CHECKS  ?= $(MASK_FLOW)/checks
MASK_WORK    ?= $(MASK_CHECKS)/masks
MASK_THREADS ?= 4
MASK_TIMEOUT ?= 1800
MASK_PYTHON  ?= $(PYTHON_EXE)
MASK_LAYERS  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

MASK_DIFF = timeout $(MASK_TIMEOUT) $(MASK_PYTHON) $(MASK_ROOT)/scripts/mask_diff.py \
            --threads $(MASK_THREADS) --layers $(MASK_LAYERS)
MASK_EDIT = $(MASK_PYTHON) $(MASK_ROOT)/scripts/mask_edit.py

# The negative test moves the first placement of this cell by one site and,
# in two more copies, adds a box on Metal3 and on TopMetal1.
MASK_MOVE    ?= sg13g2_nand2_2
MASK_BY      ?= 0.48,0
MASK_BOX     ?= 100,100,110,101

# A run passes only with a zero exit and a PASS verdict as the last line of
# its report. A crash or a time-out that left no verdict gets a FAIL line of
# its own.
mask_run = test -n "$(MASK_PYTHON)" || { echo "mask-diff: FAIL PYTHON_EXE with the klayout module is not set"; exit 1; }; \
    mkdir -p $(MASK_CHECKS); \
    $(MASK_DIFF) --base $(1) --eco $(2) --report $(3); status=$$?; \
    case "$$status $$(tail -n 1 $(3) 2>/dev/null)" in \
        "0 mask-diff: PASS"*) ;; \
        "1 mask-diff: FAIL"*) exit 1 ;; \
        *) echo "mask-diff: FAIL no verdict, exit status $$status" | tee -a $(3); exit 1 ;; \
    esac

.PHONY: mask-diff mask-diff-negative

mask-diff:
	@$(call mask_run,$(MASK_BASE),$(MASK_ECO),$(MASK_CHECKS)/mask_diff.txt)

# ------------------------------------------------------------------------------
# Negative test
# ------------------------------------------------------------------------------

# The check must pass MASK_BASE against itself and a copy with a Metal3 box,
# and fail, with exit status 1 and a FAIL verdict, on a copy with one cell
# moved and on one with a TopMetal1 box.
mask-diff-negative:
	@test -n "$(MASK_PYTHON)" || { echo "mask-diff-negative: FAIL PYTHON_EXE with the klayout module is not set"; exit 1; }
	@mkdir -p $(MASK_WORK)
	$(MASK_EDIT) --gds $(MASK_BASE) --out $(MASK_WORK)/moved.gds --move '$(MASK_MOVE)' --by $(MASK_BY)
	$(MASK_EDIT) --gds $(MASK_BASE) --out $(MASK_WORK)/metal3.gds --box 30/0 --at $(MASK_BOX)
	$(MASK_EDIT) --gds $(MASK_BASE) --out $(MASK_WORK)/topmetal1.gds --box 126/0 --at $(MASK_BOX)
	@summary=$(MASK_CHECKS)/mask_diff_negative.txt; failed=0; : > $$summary; \
	expect() { \
	    if eval "$$2"; then echo "pass  $$1" | tee -a $$summary; \
	    else echo "FAIL  $$1" | tee -a $$summary; failed=$$((failed + 1)); fi; \
	}; \
	for copy in base metal3 moved topmetal1; do \
	    case $$copy in base) gds=$(MASK_BASE) ;; *) gds=$(MASK_WORK)/$$copy.gds ;; esac; \
	    report=$(MASK_CHECKS)/mask_diff_$$copy.txt; \
	    start=$$(date +%s); \
	    $(MASK_DIFF) --base $(MASK_BASE) --eco $$gds --report $$report > /dev/null 2>&1; status=$$?; \
	    echo "$$copy against the base in $$(( $$(date +%s) - start )) s, report $$report:"; \
	    grep "^FAIL\|^metal\|^mask-diff:" $$report | head -n 12; \
	    case $$copy in \
	        base|metal3) expect "$$copy: check exits with status 0 (got $$status)" "[ $$status -eq 0 ]"; \
	                     expect "$$copy: PASS verdict" "tail -n 1 $$report | grep -q '^mask-diff: PASS'" ;; \
	        *) expect "$$copy: check exits with status 1 (got $$status)" "[ $$status -eq 1 ]"; \
	           expect "$$copy: FAIL verdict" "tail -n 1 $$report | grep -q '^mask-diff: FAIL'" ;; \
	    esac; \
	done; \
	expect "base: no layer differs" "grep -q 'no metal or via change' $(MASK_CHECKS)/mask_diff_base.txt"; \
	expect "metal3: Metal3 listed" "grep -q '^metal Metal3.drawing 30/0: ' $(MASK_CHECKS)/mask_diff_metal3.txt"; \
	expect "moved: Activ and GatPoly named" \
	    "grep -q '^FAIL  Activ.drawing 1/0 (base) differs' $(MASK_CHECKS)/mask_diff_moved.txt && \
	     grep -q '^FAIL  GatPoly.drawing 5/0 (base) differs' $(MASK_CHECKS)/mask_diff_moved.txt"; \
	expect "topmetal1: TopMetal1 named" \
	    "grep -q '^FAIL  TopMetal1.drawing 126/0 (frozen metal) differs' $(MASK_CHECKS)/mask_diff_topmetal1.txt"; \
	if [ $$failed -ne 0 ]; then echo "mask-diff-negative: FAIL $$failed expectations unmet" | tee -a $$summary; exit 1; fi; \
	echo "mask-diff-negative: PASS the check passes the base and a Metal3 box, and fails a moved cell and a TopMetal1 box" | tee -a $$summary
