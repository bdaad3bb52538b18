# ------------------------------------------------------------------
# unit.mk  Unit tests of the front-end modules
# ------------------------------------------------------------------
# Run from the repository root: make -f tests/unit/unit.mk

include tools/tools.mk
include tests/unit/four_state.mk

UNIT_BUILD ?= build/unit
CASES      := tests/cases
VERILATOR  ?= verilator
VFLAGS     := --binary --timing -Wno-fatal -j 4

TAPS_LIST  := 24 32 48
GATE_FILES := tests/unit/sg13g2_slgcp_1.v rtl/pna_clock_gate.sv

.PHONY: all ingress regs correlator burst four-state
.DELETE_ON_ERROR:

all: ingress regs correlator burst four-state

# ------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------

$(UNIT_BUILD)/ingress/sim: $(GATE_FILES) rtl/pna_ingress.sv tests/unit/pna_ingress_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_ingress_tb -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

$(UNIT_BUILD)/regs/sim: $(GATE_FILES) rtl/pna_regs.sv tests/unit/pna_regs_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_regs_tb -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

$(UNIT_BUILD)/correlator_t%/sim: $(GATE_FILES) rtl/pna_correlator.sv tests/unit/pna_correlator_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_correlator_tb -GTAPS=$* -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

$(UNIT_BUILD)/burst_t%/sim: $(GATE_FILES) rtl/pna_burst.sv tests/unit/pna_burst_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_burst_tb -GTAPS=$* -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

ingress: $(UNIT_BUILD)/ingress/sim
	$<

regs: $(UNIT_BUILD)/regs/sim
	$<

correlator: $(foreach t,$(TAPS_LIST),$(UNIT_BUILD)/correlator_t$(t)/sim)
	$(foreach t,$(TAPS_LIST),$(UNIT_BUILD)/correlator_t$(t)/sim +case=$(CASES)/unit_correlator/directed_t$(t) &&) true
	$(foreach t,$(TAPS_LIST),$(UNIT_BUILD)/correlator_t$(t)/sim +case=$(CASES)/unit_correlator/random_t$(t) &&) true
	$(foreach t,$(TAPS_LIST),$(UNIT_BUILD)/correlator_t$(t)/sim +case=$(CASES)/unit_correlator/length_t$(t) &&) true

burst: $(foreach t,$(TAPS_LIST),$(UNIT_BUILD)/burst_t$(t)/sim)
	$(foreach t,$(TAPS_LIST),$(UNIT_BUILD)/burst_t$(t)/sim +case=$(CASES)/unit_burst/t$(t).vec &&) true

# ------------------------------------------------------------------
# Four states
# ------------------------------------------------------------------

CORRELATOR_FILES := $(GATE_FILES) rtl/pna_correlator.sv tests/unit/pna_correlator_tb.sv
BURST_FILES      := $(GATE_FILES) rtl/pna_burst.sv tests/unit/pna_burst_tb.sv
FOUR_STATE_CASES := ingress regs $(foreach t,$(TAPS_LIST),correlator_directed_t$(t) correlator_random_t$(t) \
                    correlator_length_t$(t) burst_t$(t))

four-state:
	@$(call four_state_case,ingress,pna_ingress_tb,1,$(GATE_FILES) rtl/pna_ingress.sv \
	  tests/unit/pna_ingress_tb.sv)
	@$(call four_state_case,regs,pna_regs_tb,1,$(GATE_FILES) rtl/pna_regs.sv tests/unit/pna_regs_tb.sv)
	@$(foreach t,$(TAPS_LIST),$(call four_state_case,correlator_directed_t$(t),pna_correlator_tb,1,-GTAPS=$(t) \
	  $(CORRELATOR_FILES) +case=$(CASES)/unit_correlator/directed_t$(t)) &&) true
	@$(foreach t,$(TAPS_LIST),$(call four_state_case,correlator_random_t$(t),pna_correlator_tb,1,-GTAPS=$(t) \
	  $(CORRELATOR_FILES) +case=$(CASES)/unit_correlator/random_t$(t)) &&) true
	@$(foreach t,$(TAPS_LIST),$(call four_state_case,correlator_length_t$(t),pna_correlator_tb,1,-GTAPS=$(t) \
	  $(CORRELATOR_FILES) +case=$(CASES)/unit_correlator/length_t$(t)) &&) true
	@$(foreach t,$(TAPS_LIST),$(call four_state_case,burst_t$(t),pna_burst_tb,1,-GTAPS=$(t) $(BURST_FILES) \
	  +case=$(CASES)/unit_burst/t$(t).vec) &&) true
	$(call four_state_judge,$(FOUR_STATE_CASES))
