# ------------------------------------------------------------------
# readout.mk  Unit test of the readout, FIFO and host port
# ------------------------------------------------------------------

VERILATOR  ?= verilator
THREADS    ?= 4
UNIT_BUILD ?= build/unit
SEEDS      ?= 1 2 3 4 5 6 7 8

READOUT_RTL := rtl/pna_sync.sv rtl/pna_reset_sync.sv rtl/pna_async_fifo.sv rtl/pna_readout.sv rtl/pna_readout_host.sv

.PHONY: all readout

all: readout

$(UNIT_BUILD)/readout/sim: tests/unit/pna_readout_tb.sv $(READOUT_RTL)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module pna_readout_tb \
	  --build-jobs $(THREADS) -j $(THREADS) --Mdir $(@D)/obj -o ../sim tests/unit/pna_readout_tb.sv $(READOUT_RTL) \
	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

readout: $(UNIT_BUILD)/readout/sim
	$(foreach seed,$(SEEDS),$(UNIT_BUILD)/readout/sim +seed=$(seed) | grep -q "^UNIT PASS" &&) true
