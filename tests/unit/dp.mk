# ==============================================================================
# dp.mk
# Datapath unit benches and lint
# ==============================================================================

DP_DIR       := build/dp
DP_MODELS    := tests/unit/models/sg13g2_slgcp_1.sv tests/unit/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv
DP_COMMON    := rtl/tgen_clock_gate.sv rtl/tgen_sram_64x64.sv $(DP_MODELS)
DP_LANE      := rtl/tgen_butterfly.sv rtl/tgen_complex_mult.sv rtl/tgen_booth_mult.sv
DP_IFFT      := rtl/tgen_ifft.sv rtl/tgen_twiddle_rom.sv $(DP_LANE)
DP_OLA       := rtl/tgen_ola.sv rtl/tgen_window_rom.sv rtl/tgen_booth_mult.sv
DP_BENCH     := tests/unit/dp_sequencer.sv tests/unit/dp_ref.svh
DP_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Itests/unit

# The butterfly clears its valid bits asynchronously and the Booth multiplier
# leaves its unused outputs open, both on purpose
DP_LINT      := verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET

.PHONY: unit-dp dp-lint dp-ifft dp-placer dp-ola dp-synth

unit-dp: dp-lint dp-ifft dp-placer dp-ola

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

dp-lint:
	$(DP_LINT) --top-module tgen_ifft -GMULTS=4 $(DP_IFFT) rtl/tgen_clock_gate.sv $(DP_MODELS)
	$(DP_LINT) --top-module tgen_ifft -GMULTS=3 $(DP_IFFT) rtl/tgen_clock_gate.sv $(DP_MODELS)
	$(DP_LINT) --top-module tgen_ola $(DP_OLA) rtl/tgen_clock_gate.sv $(DP_MODELS)
	$(DP_LINT) --top-module tgen_bin_placer rtl/tgen_bin_placer.sv rtl/tgen_clock_gate.sv $(DP_MODELS)

# ------------------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------------------

$(DP_DIR)/ifft4/ifft_tb: tests/unit/ifft_tb.sv $(DP_BENCH) $(DP_IFFT) $(DP_COMMON)
	$(DP_VERILATOR) --top-module ifft_tb -GMULTS=4 --Mdir $(@D) -o ifft_tb $(filter %.sv,$^) > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)

$(DP_DIR)/ifft3/ifft_tb: tests/unit/ifft_tb.sv $(DP_BENCH) $(DP_IFFT) $(DP_COMMON)
	$(DP_VERILATOR) --top-module ifft_tb -GMULTS=3 --Mdir $(@D) -o ifft_tb $(filter %.sv,$^) > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)

$(DP_DIR)/placer/placer_tb: tests/unit/placer_tb.sv $(DP_BENCH) rtl/tgen_bin_placer.sv $(DP_IFFT) $(DP_COMMON)
	$(DP_VERILATOR) --top-module placer_tb --Mdir $(@D) -o placer_tb $(filter %.sv,$^) > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)

$(DP_DIR)/ola/ola_tb: tests/unit/ola_tb.sv tests/unit/dp_ref.svh $(DP_OLA) $(DP_COMMON)
	$(DP_VERILATOR) --top-module ola_tb --Mdir $(@D) -o ola_tb $(filter %.sv,$^) > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Every bench also runs once with a wrong expectation (+break) and must fail
# then, so a bench that checks nothing cannot pass.
define dp_run
	$(1) +verilator+seed+$(2) $(3) > $(DP_DIR)/run.log 2>&1 || (cat $(DP_DIR)/run.log; exit 1)
	grep -v '^- ' $(DP_DIR)/run.log | tail -2
endef

define dp_break
	@if $(1) +break > $(DP_DIR)/break.log 2>&1; then echo "$(notdir $(1)) passed a wrong expectation"; exit 1; fi
	@grep -q '^FAIL' $(DP_DIR)/break.log
	@echo "$(notdir $(1)) +break: $$(grep -m1 ERROR $(DP_DIR)/break.log)"
endef

dp-ifft: $(DP_DIR)/ifft4/ifft_tb $(DP_DIR)/ifft3/ifft_tb
	$(call dp_run,$(DP_DIR)/ifft4/ifft_tb,1,)
	$(call dp_run,$(DP_DIR)/ifft4/ifft_tb,2,+stall=30 +gap=12)
	$(call dp_run,$(DP_DIR)/ifft4/ifft_tb,3,+stall=40 +toggle_at_end)
	$(call dp_run,$(DP_DIR)/ifft3/ifft_tb,4,)
	$(call dp_run,$(DP_DIR)/ifft3/ifft_tb,5,+stall=30 +gap=12)
	$(call dp_run,$(DP_DIR)/ifft3/ifft_tb,6,+stall=40 +toggle_at_end)
	$(call dp_break,$(DP_DIR)/ifft4/ifft_tb)
	$(call dp_break,$(DP_DIR)/ifft3/ifft_tb)

dp-placer: $(DP_DIR)/placer/placer_tb
	$(call dp_run,$(DP_DIR)/placer/placer_tb,1,)
	$(call dp_run,$(DP_DIR)/placer/placer_tb,2,+stall=30)
	$(call dp_run,$(DP_DIR)/placer/placer_tb,3,+stall=50)
	$(call dp_break,$(DP_DIR)/placer/placer_tb)

dp-ola: $(DP_DIR)/ola/ola_tb
	$(call dp_run,$(DP_DIR)/ola/ola_tb,1,)
	$(call dp_run,$(DP_DIR)/ola/ola_tb,2,+stall=30)
	$(call dp_run,$(DP_DIR)/ola/ola_tb,3,+stall=50)
	$(call dp_break,$(DP_DIR)/ola/ola_tb)

# ------------------------------------------------------------------------------
# Stand-alone synthesis and timing
# ------------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
DP_LIB    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

define dp_synth
	mkdir -p $(DP_DIR)/synth
	FLOW_HOME=$(FLOW_HOME) DP_LIB=$(DP_LIB) DP_TOP=$(2) DP_FILES="$(3)" DP_PARAMS="$(4)" DP_OUT=$(DP_DIR)/synth/$(1) \
	  yosys -q -l $(DP_DIR)/synth/$(1).synth.log -c tests/unit/dp_synth.tcl
	FLOW_HOME=$(FLOW_HOME) DP_LIB=$(DP_LIB) DP_TOP=$(2) DP_OUT=$(DP_DIR)/synth/$(1) \
	  openroad -no_splash -threads 2 -exit tests/unit/dp_timing.tcl > $(DP_DIR)/synth/$(1).timing 2>&1
	@echo "$(1): $$(grep -m1 '^  Total' $(DP_DIR)/synth/$(1).timing), $$(grep -m1 'worst slack' $(DP_DIR)/synth/$(1).timing)"
endef

dp-synth:
	$(call dp_synth,placer,tgen_bin_placer,rtl/tgen_bin_placer.sv rtl/tgen_clock_gate.sv,)
	$(call dp_synth,ola,tgen_ola,$(DP_OLA) rtl/tgen_clock_gate.sv,)
	$(call dp_synth,ifft4,tgen_ifft,$(DP_IFFT) rtl/tgen_clock_gate.sv,-G MULTS=4)
	$(call dp_synth,ifft3,tgen_ifft,$(DP_IFFT) rtl/tgen_clock_gate.sv,-G MULTS=3)
