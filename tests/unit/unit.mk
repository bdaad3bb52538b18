# ------------------------------------------------------------------
# unit.mk  Unit tests of the front-end modules
# ------------------------------------------------------------------
# Run from the repository root: make -f tests/unit/unit.mk

UNIT_BUILD ?= build/unit
CASES      := tests/cases
VERILATOR  ?= verilator
VFLAGS     := --binary --timing -Wno-fatal -j 4

TAPS_LIST  := 24 32 48

.PHONY: all ingress regs correlator burst
.DELETE_ON_ERROR:

all: ingress regs correlator burst

# ------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------

$(UNIT_BUILD)/ingress/sim: rtl/pna_ingress.sv tests/unit/pna_ingress_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_ingress_tb -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

$(UNIT_BUILD)/regs/sim: rtl/pna_regs.sv tests/unit/pna_regs_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_regs_tb -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

$(UNIT_BUILD)/correlator_t%/sim: rtl/pna_correlator.sv tests/unit/pna_correlator_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_correlator_tb -GTAPS=$* -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

$(UNIT_BUILD)/burst_t%/sim: rtl/pna_burst.sv tests/unit/pna_burst_tb.sv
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

burst: $(foreach t,$(TAPS_LIST),$(UNIT_BUILD)/burst_t$(t)/sim)
	$(foreach t,$(TAPS_LIST),$(UNIT_BUILD)/burst_t$(t)/sim +case=$(CASES)/unit_burst/t$(t).vec &&) true
