# ------------------------------------------------------------------
# readout.mk  Unit tests of the readout, FIFO and host port
# ------------------------------------------------------------------

include tools/tools.mk
include tests/unit/four_state.mk

VERILATOR  ?= verilator
THREADS    ?= 4
UNIT_BUILD ?= build/unit
SEEDS      ?= 1 2 3 4 5 6 7 8

# Core clocks of releases 3.0 and 2.1, each a period and its half period in ps
CORE_CLOCKS ?= 6666:3333 7518:3759
period      = $(word 1,$(subst :, ,$(1)))
half        = $(word 2,$(subst :, ,$(1)))

READOUT_RTL := tests/unit/sg13g2_slgcp_1.v rtl/pna_clock_gate.sv rtl/pna_sync.sv rtl/pna_reset_sync.sv \
               rtl/pna_async_fifo.sv rtl/pna_readout.sv rtl/pna_readout_host.sv

.PHONY: all readout status four-state unknown-negative

all: readout status four-state

$(UNIT_BUILD)/readout/sim: tests/unit/pna_readout_tb.sv $(READOUT_RTL)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module pna_readout_tb \
	  --build-jobs $(THREADS) -j $(THREADS) --Mdir $(@D)/obj -o ../sim tests/unit/pna_readout_tb.sv $(READOUT_RTL) \
	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

# Clock, seed: a log of its own and a verdict line
readout_run = log=$(UNIT_BUILD)/readout/clk$(call period,$(1))_seed$(2).log && \
              $(UNIT_BUILD)/readout/sim +seed=$(2) +clk_half=$(call half,$(1)) > $$log 2>&1; \
              grep -q "^UNIT PASS" $$log || { tail -25 $$log; exit 1; }; \
              echo "readout clk $(call period,$(1)) ps seed $(2): UNIT PASS"

readout: $(UNIT_BUILD)/readout/sim
	@$(foreach clock,$(CORE_CLOCKS),$(foreach seed,$(SEEDS),$(call readout_run,$(clock),$(seed)) &&)) true

# Status record against the registers, with the ingress and register block in front of the readout
STATUS_RTL := $(READOUT_RTL) rtl/pna_ingress.sv rtl/pna_regs.sv

$(UNIT_BUILD)/status/sim: tests/unit/pna_status_tb.sv $(STATUS_RTL)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module pna_status_tb \
	  --build-jobs $(THREADS) -j $(THREADS) --Mdir $(@D)/obj -o ../sim tests/unit/pna_status_tb.sv $(STATUS_RTL) \
	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

status_run = log=$(UNIT_BUILD)/status/clk$(call period,$(1)).log && \
             $(UNIT_BUILD)/status/sim +clk_half=$(call half,$(1)) > $$log 2>&1; \
             grep -q "^UNIT PASS" $$log || { tail -25 $$log; exit 1; }; \
             echo "status clk $(call period,$(1)) ps: UNIT PASS"

status: $(UNIT_BUILD)/status/sim
	@$(foreach clock,$(CORE_CLOCKS),$(call status_run,$(clock)) &&) true

FOUR_STATE_CASES := $(foreach clock,$(CORE_CLOCKS),$(foreach seed,$(SEEDS),readout_clk$(call period,$(clock))_seed$(seed))) \
                    $(foreach clock,$(CORE_CLOCKS),status_clk$(call period,$(clock)))

four-state:
	@$(foreach clock,$(CORE_CLOCKS),$(foreach seed,$(SEEDS), \
	  $(call four_state_case,readout_clk$(call period,$(clock))_seed$(seed),pna_readout_tb,1, \
	  tests/unit/pna_readout_tb.sv $(READOUT_RTL) +seed=$(seed) +clk_half=$(call half,$(clock))) &&)) true
	@$(foreach clock,$(CORE_CLOCKS), \
	  $(call four_state_case,status_clk$(call period,$(clock)),pna_status_tb,1, \
	  tests/unit/pna_status_tb.sv $(STATUS_RTL) +clk_half=$(call half,$(clock))) &&) true
	$(call four_state_judge,$(FOUR_STATE_CASES))

# ------------------------------------------------------------------
# Bad input: an output driven unknown
# ------------------------------------------------------------------

# A copy of the readout drives record_dropped to X, and the bench must fail in both simulators. Verilator has two
# states and makes the X a value, which the bench must catch as a wrong value. The four-state simulator keeps the
# X, which only a four-state comparison or an unknown check catches.
UNKNOWN_WORK  = $(UNIT_BUILD)/readout_unknown
UNKNOWN_RTL   = $(UNKNOWN_WORK)/pna_readout.sv
UNKNOWN_FILES = $(patsubst rtl/pna_readout.sv,$(UNKNOWN_RTL),$(READOUT_RTL))
UNKNOWN_ARGS  = +seed=1 +clk_half=3333

unknown-negative:
	rm -rf $(UNKNOWN_WORK) && mkdir -p $(UNKNOWN_WORK)
	sed -f tests/cases/mutant_readout_dropped_unknown.sed rtl/pna_readout.sv > $(UNKNOWN_RTL)
	grep -q "record_dropped <= 1'bx;" $(UNKNOWN_RTL)
	$(VERILATOR) --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module pna_readout_tb \
	  --build-jobs $(THREADS) -j $(THREADS) --Mdir $(UNKNOWN_WORK)/obj -o ../sim tests/unit/pna_readout_tb.sv \
	  $(UNKNOWN_FILES) > $(UNKNOWN_WORK)/build.log 2>&1 || (tail -30 $(UNKNOWN_WORK)/build.log; false)
	! $(UNKNOWN_WORK)/sim $(UNKNOWN_ARGS) > $(UNKNOWN_WORK)/two_state.log 2>&1
	grep -q "^UNIT FAIL" $(UNKNOWN_WORK)/two_state.log
	grep -q "^ERROR .*record_dropped [01], expected [01]" $(UNKNOWN_WORK)/two_state.log
	printf '%s\n' tests/unit/pna_readout_tb.sv $(UNKNOWN_FILES) $(UNKNOWN_ARGS) > $(UNKNOWN_WORK)/files.f
	! $(call sim_run,$(UNKNOWN_WORK)/files.f,pna_readout_tb,1) > $(UNKNOWN_WORK)/four_state.log 2>&1
	grep -q "^UNIT FAIL" $(UNKNOWN_WORK)/four_state.log
	grep -q "^ERROR .*record_dropped x" $(UNKNOWN_WORK)/four_state.log
	@echo "unknown-negative: Verilator, two states: $$(grep -m1 '^ERROR' $(UNKNOWN_WORK)/two_state.log)"
	@echo "unknown-negative: the four-state simulator: $$(grep -m1 '^ERROR' $(UNKNOWN_WORK)/four_state.log)"
	@echo "unknown-negative: record_dropped at X failed the bench in both simulators"
