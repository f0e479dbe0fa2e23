# ============================================================================
# ctrl.mk
# Unit testbenches of the control and tone units
# ============================================================================

CTRL_UNIT_DIR  := tests/unit
CTRL_BUILD_DIR ?= build/ctrl/unit
CTRL_MODELS    := $(CTRL_UNIT_DIR)/models/sg13g2_slgcp_1.sv $(CTRL_UNIT_DIR)/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv
CTRL_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC

CTRL_BENCHES := frame_seq_tb update_queue_tb out_fifo_tb regs_tb reset_sync_tb tone_engine_tb

frame_seq_tb_RTL    := rtl/tgen_frame_seq.sv rtl/tgen_update_queue.sv rtl/tgen_clock_gate.sv
update_queue_tb_RTL := rtl/tgen_update_queue.sv rtl/tgen_clock_gate.sv
out_fifo_tb_RTL     := rtl/tgen_out_fifo.sv rtl/tgen_clock_gate.sv
regs_tb_RTL         := rtl/tgen_regs.sv
reset_sync_tb_RTL   := rtl/tgen_reset_sync.sv
tone_engine_tb_RTL  := rtl/tgen_frame_seq.sv rtl/tgen_update_queue.sv rtl/tgen_tone_engine.sv \
                       rtl/tgen_booth_mult.sv rtl/tgen_sram_64x64.sv rtl/tgen_clock_gate.sv

.PHONY: unit-ctrl

# A bench passes when it runs to its closing PASS line, and when the same run
# with +break, which expects one wrong value, fails.
unit-ctrl: $(foreach bench,$(CTRL_BENCHES),$(CTRL_BUILD_DIR)/$(bench)/$(bench))
	@passed=0; failed=0; \
	for bench in $(CTRL_BENCHES); do \
	  log=$(CTRL_BUILD_DIR)/$$bench.log; \
	  break_log=$(CTRL_BUILD_DIR)/$$bench.break.log; \
	  if ! ($(CTRL_BUILD_DIR)/$$bench/$$bench > $$log 2>&1 && grep -q '^PASS$$' $$log); then \
	    echo "FAIL $$bench, see $$log"; failed=$$((failed + 1)); \
	  elif $(CTRL_BUILD_DIR)/$$bench/$$bench +break > $$break_log 2>&1 || grep -q '^PASS$$' $$break_log; then \
	    echo "FAIL $$bench passed a wrong expectation, see $$break_log"; failed=$$((failed + 1)); \
	  else \
	    echo "PASS $$bench ($$(grep -m1 'checks' $$log)), +break: $$(grep -m1 'expected' $$break_log)"; \
	    passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "unit-ctrl: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

define CTRL_BENCH_RULE
$(CTRL_BUILD_DIR)/$(1)/$(1): $(CTRL_UNIT_DIR)/$(1).sv $($(1)_RTL) $(CTRL_MODELS)
	@mkdir -p $(CTRL_BUILD_DIR)
	$(CTRL_VERILATOR) --top-module $(1) -Mdir $(CTRL_BUILD_DIR)/$(1) -o $(1) $$^ > $(CTRL_BUILD_DIR)/$(1).build.log 2>&1 \
	  || (tail -20 $(CTRL_BUILD_DIR)/$(1).build.log; exit 1)
endef

$(foreach bench,$(CTRL_BENCHES),$(eval $(call CTRL_BENCH_RULE,$(bench))))
