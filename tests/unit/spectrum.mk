# ------------------------------------------------------------------
# spectrum.mk  Unit tests of the decimator, FFT and power units
# ------------------------------------------------------------------
# Run from the repository root: make -f tests/unit/spectrum.mk [TESTS="..."]

include tools/tools.mk
include tests/unit/four_state.mk

VERILATOR ?= verilator
THREADS   ?= 4
SRAM_SIM  := /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OBJ_ROOT  := build/unit_spectrum
TESTS     ?= pna_decimator_tb pna_fft_tb pna_power_tb

SRAM_MODELS := $(SRAM_SIM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_SIM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(SRAM_SIM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
               $(SRAM_SIM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v

CHAIN_RTL := rtl/pna_multiplier.sv rtl/pna_fft.sv rtl/pna_power.sv rtl/pna_clock_gate.sv \
             rtl/pna_sram_256x32.sv rtl/pna_sram_256x16.sv rtl/pna_sram_256x48.sv

pna_fft_tb_FILES       := $(SRAM_MODELS) $(CHAIN_RTL) tests/unit/sg13g2_slgcp_1.v \
                          tests/unit/pna_spectrum_chain.sv tests/unit/pna_fft_tb.sv
pna_power_tb_FILES     := $(SRAM_MODELS) rtl/pna_multiplier.sv rtl/pna_power.sv rtl/pna_clock_gate.sv \
                          rtl/pna_sram_256x48.sv tests/unit/sg13g2_slgcp_1.v tests/unit/pna_power_tb.sv
pna_decimator_tb_FILES := rtl/pna_multiplier.sv rtl/pna_decimator.sv rtl/pna_clock_gate.sv \
                          tests/unit/sg13g2_slgcp_1.v tests/unit/pna_decimator_tb.sv

VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads $(THREADS) -j $(THREADS) \
          +define+FUNCTIONAL --x-initial unique --x-assign unique

.PHONY: all four-state gate-check-negative $(TESTS)

all: $(TESTS) four-state gate-check-negative

$(TESTS):
	@mkdir -p $(OBJ_ROOT)
	$(VERILATOR) $(VFLAGS) --top-module $@ -Mdir $(OBJ_ROOT)/$@ -o $@ $($@_FILES) > $(OBJ_ROOT)/$@.build.log 2>&1 \
	    || (tail -30 $(OBJ_ROOT)/$@.build.log; false)
	$(OBJ_ROOT)/$@/$@ +verilator+rand+reset+2 > $(OBJ_ROOT)/$@.log 2>&1; status=$$?; cat $(OBJ_ROOT)/$@.log; \
	    grep -q "^UNIT PASS" $(OBJ_ROOT)/$@.log && test $$status -eq 0

# ------------------------------------------------------------------
# Four states
# ------------------------------------------------------------------

# Every register and memory word starts unknown here, where the two-state runs above start them at random
four_state_name  = $(patsubst pna_%_tb,%,$(1))
FOUR_STATE_CASES := $(foreach test,$(TESTS),$(call four_state_name,$(test)))

four-state:
	@$(foreach test,$(TESTS),$(call four_state_case,$(call four_state_name,$(test)),$(test),1, \
	  +define+FUNCTIONAL $($(test)_FILES)) &&) true
	$(call four_state_judge,$(FOUR_STATE_CASES))

# ------------------------------------------------------------------
# Clock request check on a bad input
# ------------------------------------------------------------------

# A unit whose request drops its last pipeline step must stop on its own clock request check
GATE_NEGATIVE := $(OBJ_ROOT)/gate_check_negative

# Unit, testbench, sed script
define gate_negative
	@mkdir -p $(GATE_NEGATIVE)/$(1)
	sed -f $(3) rtl/pna_$(1).sv > $(GATE_NEGATIVE)/$(1)/pna_$(1).sv
	! cmp -s rtl/pna_$(1).sv $(GATE_NEGATIVE)/$(1)/pna_$(1).sv
	$(VERILATOR) $(VFLAGS) --top-module $(2) -Mdir $(GATE_NEGATIVE)/$(1)/obj -o $(2) \
	    $(patsubst rtl/pna_$(1).sv,$(GATE_NEGATIVE)/$(1)/pna_$(1).sv,$($(2)_FILES)) > $(GATE_NEGATIVE)/$(1)/build.log 2>&1 \
	    || (tail -30 $(GATE_NEGATIVE)/$(1)/build.log; false)
	! $(GATE_NEGATIVE)/$(1)/obj/$(2) +verilator+rand+reset+2 > $(GATE_NEGATIVE)/$(1)/run.log 2>&1
	grep -q "pna_$(1)\.sv:[0-9]*: Assertion failed in .*gate_request_covers_loads" $(GATE_NEGATIVE)/$(1)/run.log
endef

gate-check-negative:
	$(call gate_negative,power,pna_power_tb,tests/cases/gate_power_early.sed)
	$(call gate_negative,fft,pna_fft_tb,tests/cases/gate_fft_early.sed)
	@echo "gate-check-negative: both early gates failed their checks as they must"
