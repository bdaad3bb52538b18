# ------------------------------------------------------------------
# phase.mk  Unit tests of the phase path and tracker
# ------------------------------------------------------------------
# Run from the repository root: make -f tests/unit/phase.mk

UNIT_BUILD ?= build/unit
VERILATOR  ?= verilator
VFLAGS     := --binary --timing -Wno-fatal -j 4

.PHONY: all lint cordic cordic_atan2 unwrap divider tracker tracker_saturate
.DELETE_ON_ERROR:

all: lint cordic cordic_atan2 unwrap divider tracker tracker_saturate

# ------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------

lint:
	$(VERILATOR) --lint-only -Wall rtl/pna_cordic.sv
	$(VERILATOR) --lint-only -Wall rtl/pna_unwrap.sv
	$(VERILATOR) --lint-only -Wall rtl/pna_divider.sv
	$(VERILATOR) --lint-only -Wall rtl/pna_tracker.sv rtl/pna_divider.sv

# ------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------

$(UNIT_BUILD)/cordic/sim: rtl/pna_cordic.sv tests/unit/pna_cordic_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_cordic_tb -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

$(UNIT_BUILD)/unwrap/sim: rtl/pna_unwrap.sv tests/unit/pna_unwrap_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_unwrap_tb -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

$(UNIT_BUILD)/divider/sim: rtl/pna_divider.sv tests/unit/pna_divider_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_divider_tb -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

$(UNIT_BUILD)/tracker/sim: rtl/pna_tracker.sv rtl/pna_divider.sv tests/unit/pna_tracker_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module pna_tracker_tb -Mdir $(@D) -o sim $^ > $(@D).log 2>&1 || (cat $(@D).log; false)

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

# About 17 million cycles: a gap that saturates G, then a load
tracker_saturate: $(UNIT_BUILD)/tracker/sim
	$< +scenario=saturate
