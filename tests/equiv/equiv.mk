# ==============================================================================
# equiv.mk
# Equivalence proofs of the RTL
# ==============================================================================

EQUIV_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
EQUIV_RELEASE ?= cdcf404
EQUIV_WORK    ?= $(EQUIV_ROOT)/build/equiv

.PHONY: late-carry

# The script also exits 0 on a butterfly proof without $equiv cells, since
# equiv_status then finds nothing unproven. The target therefore requires
# both closing lines, a proven count above zero and no unproven cell.
late-carry:
	@mkdir -p $(EQUIV_WORK)
	@rm -f $(EQUIV_WORK)/late_carry.log $(EQUIV_WORK)/adder.log $(EQUIV_WORK)/butterfly.log
	@bash $(EQUIV_ROOT)/tests/equiv/late_carry.sh $(EQUIV_RELEASE) $(EQUIV_WORK) > $(EQUIV_WORK)/late_carry.log 2>&1; \
	status=$$?; cat $(EQUIV_WORK)/late_carry.log; \
	if [ $$status -ne 0 ]; then echo "FAIL  late_carry.sh exited $$status"; exit 1; fi; \
	grep -q '^late_carry: adder equals augend + addend + carry_in$$' $(EQUIV_WORK)/late_carry.log && \
	grep -q 'SAT proof finished - no model found: SUCCESS' $(EQUIV_WORK)/adder.log && \
	grep -Eq '^late_carry: butterfly equals release .*, [1-9][0-9]* equivalence points$$' $(EQUIV_WORK)/late_carry.log && \
	grep -Eq 'Of those cells [1-9][0-9]* are proven and 0 are unproven' $(EQUIV_WORK)/butterfly.log && \
	grep -q 'Equivalence successfully proven' $(EQUIV_WORK)/butterfly.log || { echo "FAIL  the late-carry proofs did not both close"; exit 1; }; \
	echo "late-carry: PASS"
