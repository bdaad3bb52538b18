# ------------------------------------------------------------------
# readout.mk  Unit test of the readout, FIFO and host port
# ------------------------------------------------------------------

include tools/tools.mk
include tests/unit/four_state.mk

VERILATOR  ?= verilator
THREADS    ?= 4
UNIT_BUILD ?= build/unit
SEEDS      ?= 1 2 3 4 5 6 7 8

READOUT_RTL := tests/unit/sg13g2_slgcp_1.v rtl/pna_clock_gate.sv rtl/pna_sync.sv rtl/pna_reset_sync.sv \
               rtl/pna_async_fifo.sv rtl/pna_readout.sv rtl/pna_readout_host.sv

.PHONY: all readout four-state

all: readout four-state

$(UNIT_BUILD)/readout/sim: tests/unit/pna_readout_tb.sv $(READOUT_RTL)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module pna_readout_tb \
	  --build-jobs $(THREADS) -j $(THREADS) --Mdir $(@D)/obj -o ../sim tests/unit/pna_readout_tb.sv $(READOUT_RTL) \
	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

readout: $(UNIT_BUILD)/readout/sim
	$(foreach seed,$(SEEDS),$(UNIT_BUILD)/readout/sim +seed=$(seed) | grep -q "^UNIT PASS" &&) true

FOUR_STATE_CASES := $(foreach seed,$(SEEDS),readout_seed$(seed))

four-state:
	@$(foreach seed,$(SEEDS),$(call four_state_case,readout_seed$(seed),pna_readout_tb,1, \
	  tests/unit/pna_readout_tb.sv $(READOUT_RTL) +seed=$(seed)) &&) true
	$(call four_state_judge,$(FOUR_STATE_CASES))
