# ============================================================================
# unit.mk
# Unit tests of the IFFT lane arithmetic
# ============================================================================

ARITH_UNIT_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ARITH_ROOT     := $(abspath $(ARITH_UNIT_DIR)/../..)
ARITH_RTL      ?= $(ARITH_ROOT)/rtl
ARITH_BUILD    ?= $(ARITH_ROOT)/build/arith/unit
ARITH_SEED     ?= 1
VERILATOR      ?= verilator

ARITH_UNITS   := booth_mult complex_mult butterfly
ARITH_SOURCES := $(addprefix $(ARITH_RTL)/,tgen_booth_mult.sv tgen_complex_mult.sv tgen_butterfly.sv)
ARITH_VFLAGS  := --cc --exe --build -j 2 -Wall -Wno-PINCONNECTEMPTY -O3 \
                 -CFLAGS "-I$(abspath $(ARITH_UNIT_DIR))" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1"

.PHONY: unit-arith

# Every unit runs, and the target fails if any of them fails
unit-arith: $(foreach unit,$(ARITH_UNITS),$(ARITH_BUILD)/$(unit)/Vtb)
	@status=0; \
	for unit in $(ARITH_UNITS); do \
	  $(ARITH_BUILD)/$$unit/Vtb +seed=$(ARITH_SEED) || status=1; \
	done; \
	exit $$status

$(ARITH_BUILD)/%/Vtb: $(ARITH_UNIT_DIR)/tb_%.sv $(ARITH_UNIT_DIR)/tb_%.cpp $(ARITH_UNIT_DIR)/arith_model.h $(ARITH_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) $(ARITH_VFLAGS) --top-module tb_$* --Mdir $(@D) -o Vtb \
	  $(ARITH_SOURCES) $(abspath $(ARITH_UNIT_DIR)/tb_$*.sv $(ARITH_UNIT_DIR)/tb_$*.cpp)
