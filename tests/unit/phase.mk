# ------------------------------------------------------------------
# phase.mk  Unit tests of the phase path and tracker
# ------------------------------------------------------------------
# Run from the repository root: make -f tests/unit/phase.mk

include tools/tools.mk
include tests/unit/four_state.mk

UNIT_BUILD ?= build/unit
VERILATOR  ?= verilator
VFLAGS     := --binary --timing -Wno-fatal -j 4
GATE_FILES := tests/unit/sg13g2_slgcp_1.v rtl/pna_clock_gate.sv
CASES      := tests/cases
SPACINGS   := 31 32 33 34 35 36 48

.PHONY: all lint cordic cordic_atan2 unwrap divider tracker tracker_saturate estimate four-state tracker-wrap-negative
.DELETE_ON_ERROR:

all: lint cordic cordic_atan2 unwrap divider tracker tracker_saturate estimate four-state

# ------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------

lint:
	$(VERILATOR) --lint-only -Wall rtl/pna_cordic.sv
	$(VERILATOR) --lint-only -Wall rtl/pna_unwrap.sv
	$(VERILATOR) --lint-only -Wall --top-module pna_divider $(GATE_FILES) rtl/pna_divider.sv
	$(VERILATOR) --lint-only -Wall --top-module pna_tracker $(GATE_FILES) rtl/pna_tracker.sv rtl/pna_divider.sv

# ------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------

$(UNIT_BUILD)/cordic/sim: rtl/pna_cordic.sv tests/unit/pna_cordic_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_cordic_tb -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

$(UNIT_BUILD)/unwrap/sim: rtl/pna_unwrap.sv tests/unit/pna_unwrap_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_unwrap_tb -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

$(UNIT_BUILD)/divider/sim: $(GATE_FILES) rtl/pna_divider.sv tests/unit/pna_divider_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_divider_tb -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

$(UNIT_BUILD)/tracker/sim: $(GATE_FILES) rtl/pna_tracker.sv rtl/pna_divider.sv tests/unit/pna_tracker_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_tracker_tb -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

$(UNIT_BUILD)/estimate/sim: $(GATE_FILES) rtl/pna_burst.sv rtl/pna_tracker.sv rtl/pna_divider.sv tests/unit/pna_estimate_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_estimate_tb -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

cordic: $(UNIT_BUILD)/cordic/sim
	$<

# Accuracy against atan2, 2 LSB for vectors of magnitude 16384 and above
cordic_atan2: $(UNIT_BUILD)/cordic/sim
	$< +atan2_limit=2

unwrap: $(UNIT_BUILD)/unwrap/sim
	$<

divider: $(UNIT_BUILD)/divider/sim
	$<

tracker: $(UNIT_BUILD)/tracker/sim
	$< +scenario=random +verilator+seed+1
	$< +scenario=random +verilator+seed+2
	$< +scenario=random +verilator+seed+3
	$< +scenario=directed
	$< +scenario=wrap +verilator+seed+1

# About 17 million cycles: a gap that saturates G, then a load
tracker_saturate: $(UNIT_BUILD)/tracker/sim
	$< +scenario=saturate

# A load followed by the next burst 31 to 48 cycles later, through the estimator and the tracker
estimate: $(UNIT_BUILD)/estimate/sim
	$(foreach d,$(SPACINGS),$< +case=$(CASES)/unit_estimate/spacing_$(d) &&) true

# ------------------------------------------------------------------
# Four states
# ------------------------------------------------------------------

CORDIC_FILES     := rtl/pna_cordic.sv tests/unit/pna_cordic_tb.sv
TRACKER_FILES    := $(GATE_FILES) rtl/pna_tracker.sv rtl/pna_divider.sv tests/unit/pna_tracker_tb.sv
TRACKER_SEEDS    := 1 2 3
ESTIMATE_FILES   := $(GATE_FILES) rtl/pna_burst.sv rtl/pna_tracker.sv rtl/pna_divider.sv tests/unit/pna_estimate_tb.sv
FOUR_STATE_CASES := cordic cordic_atan2 unwrap divider $(foreach seed,$(TRACKER_SEEDS),tracker_random_seed$(seed)) \
                    tracker_directed tracker_wrap tracker_saturate $(foreach d,$(SPACINGS),estimate_spacing$(d))

four-state:
	@$(call four_state_case,cordic,pna_cordic_tb,1,$(CORDIC_FILES))
	@$(call four_state_case,cordic_atan2,pna_cordic_tb,1,$(CORDIC_FILES) +atan2_limit=2)
	@$(call four_state_case,unwrap,pna_unwrap_tb,1,rtl/pna_unwrap.sv tests/unit/pna_unwrap_tb.sv)
	@$(call four_state_case,divider,pna_divider_tb,1,$(GATE_FILES) rtl/pna_divider.sv \
	  tests/unit/pna_divider_tb.sv)
	@$(foreach seed,$(TRACKER_SEEDS),$(call four_state_case,tracker_random_seed$(seed),pna_tracker_tb,$(seed), \
	  $(TRACKER_FILES) +scenario=random) &&) true
	@$(call four_state_case,tracker_directed,pna_tracker_tb,1,$(TRACKER_FILES) +scenario=directed)
	@$(call four_state_case,tracker_wrap,pna_tracker_tb,1,$(TRACKER_FILES) +scenario=wrap)
	@$(call four_state_case,tracker_saturate,pna_tracker_tb,1,$(TRACKER_FILES) +scenario=saturate)
	@$(foreach d,$(SPACINGS),$(call four_state_case,estimate_spacing$(d),pna_estimate_tb,1,$(ESTIMATE_FILES) \
	  +case=$(CASES)/unit_estimate/spacing_$(d)) &&) true
	$(call four_state_judge,$(FOUR_STATE_CASES))

# ------------------------------------------------------------------
# Error subtract folded into the carry-save stage
# ------------------------------------------------------------------

# The tracker with uw_phase and p[31:16] shifted apart must fail the half-turn run in every burst at KP 1 to 15.
# At KP 0 the lost sign term is a whole turn and drops out of p, so those bursts must still match.
TRACKER_FOLDED := $(UNIT_BUILD)/tracker_folded

tracker-wrap-negative:
	rm -rf $(TRACKER_FOLDED)
	mkdir -p $(TRACKER_FOLDED)/rtl
	cp rtl/pna_tracker.sv $(TRACKER_FOLDED)/rtl/
	patch -d $(TRACKER_FOLDED) -p1 --fuzz=0 --forward --no-backup-if-mismatch -s -i $(abspath tests/cases/tracker_carry_save.patch)
	! cmp -s rtl/pna_tracker.sv $(TRACKER_FOLDED)/rtl/pna_tracker.sv
	$(VERILATOR) $(VFLAGS) --top-module pna_tracker_tb -Mdir $(TRACKER_FOLDED)/sim -o sim $(GATE_FILES) \
	  $(TRACKER_FOLDED)/rtl/pna_tracker.sv rtl/pna_divider.sv tests/unit/pna_tracker_tb.sv > $(TRACKER_FOLDED)/build.log 2>&1 || (cat $(TRACKER_FOLDED)/build.log; false)
	! $(TRACKER_FOLDED)/sim/sim +scenario=wrap +verilator+seed+1 > $(TRACKER_FOLDED)/wrap.log
	grep -q "^UNIT FAIL pna_tracker wrap: " $(TRACKER_FOLDED)/wrap.log
	grep -q "^tracker wrap: KP  0: 0 of 64 bursts differ$$" $(TRACKER_FOLDED)/wrap.log
	test $$(grep -c "^tracker wrap: KP [ 1][0-9]: 64 of 64 bursts differ$$" $(TRACKER_FOLDED)/wrap.log) -eq 15
	@grep "^tracker wrap: \|^UNIT" $(TRACKER_FOLDED)/wrap.log
	@echo "tracker-wrap-negative: the error folded into the carry-save stage failed as it must"
