# ------------------------------------------------------------------
# metal.mk  Metal-only trial change of the routed pna5
# ------------------------------------------------------------------

METAL_BUILD   := build/pna5_metal
METAL_CONFIG  := signoff/pna5_metal.toml
METAL_PATCH   := eco/trial/netlist.patch
METAL_SOURCE  := $(METAL_BUILD)/source
METAL_UNTESTED = $(METAL_BUILD)/untested
METAL_REVISION = 0x01
METAL_WORD0    = 0xC500000000000501
METAL_RTL      = $(shell $(PYTHON) -c 'import json; \
                 print(" ".join(json.load(open("$(METAL_SOURCE)/design.json"))["files"]))' 2>/dev/null)

.PHONY: metal-synth metal-patch metal-patch-negative metal-eco metal-gds metal-compare metal-compare-negative \
        metal-checks metal-signoff metal-tests-negative

# ------------------------------------------------------------------
# Benches of the patched copy
# ------------------------------------------------------------------

# Target of tb/sim.mk, run on the copy's RTL and bench
metal_bench = $(MAKE) --no-print-directory -f tb/sim.mk $(1) THREADS=$(THREADS) PYTHON=$(PYTHON) \
              BENCH_DIR=$(METAL_BUILD)/bench RTL_FILES="$(METAL_RTL)" TB_FILES=$(METAL_SOURCE)/tb/pna_tb.sv \
              CELL_FILES="$(wildcard $(METAL_SOURCE)/tb/cells/*.v)"

# Copy folder under METAL_BUILD. The copy's bench reads every case below its own case folder, so bench_smoke of
# another copy is named from there.
metal_smoke = $(METAL_BUILD)/bench/Vpna_tb +test=bench_smoke +period_ns=$(PERIOD_NS) \
              +case=../../../$(notdir $(1))/tests/cases/bench_smoke

# Copy, work folder: the register block's unit bench, the only one that the trial's RTL reaches, in both
# simulators as make unit runs it
metal_regs      = mkdir -p $(2) && $(MAKE) --no-print-directory -C $(1) -f tests/unit/unit.mk regs \
                  UNIT_BUILD=$(abspath $(2)) VFLAGS='--binary --timing -Wno-fatal -j $(THREADS)' > $(2)/regs.log 2>&1
metal_regs_four = printf '%s\n' $(1)/tests/unit/sg13g2_slgcp_1.v $(1)/rtl/pna_clock_gate.sv $(1)/rtl/pna_regs.sv \
                  $(1)/tests/unit/pna_regs_tb.sv > $(2)/regs.f && \
                  $(call sim_run,$(2)/regs.f,pna_regs_tb,1) > $(2)/regs_four_state.log 2>&1

define metal_unit
	$(call metal_regs,$(1),$(2))
	$(call metal_regs_four,$(1),$(2))
	grep -q '^UNIT PASS: pna_regs' $(2)/regs.log
	grep -q '^UNIT PASS: pna_regs' $(2)/regs_four_state.log
	@echo "metal-unit: pna_regs passed in $(1), two-state and four-state"
endef

# A copy with every patch but tests.patch must fail the register block's unit bench in both simulators, on THRESH's
# reset value, and bench_smoke, on status word 0.
metal-tests-negative: metal-source
	$(call metal_bench,bench-build)
	$(call copy_sources,$(METAL_UNTESTED))
	$(foreach part,rtl model cases,$(call apply_patch,$(METAL_UNTESTED),$(TRIAL)/$(part).patch) &&) true
	$(call metal_regs,$(METAL_UNTESTED),$(METAL_UNTESTED)/unit); echo $$? > $(METAL_UNTESTED)/unit/regs.status
	! grep -qx 0 $(METAL_UNTESTED)/unit/regs.status
	grep -q '^reset values: register outputs differ from the map' $(METAL_UNTESTED)/unit/regs.log
	! ( $(call metal_regs_four,$(METAL_UNTESTED),$(METAL_UNTESTED)/unit) )
	grep -q '^reset values: register outputs differ from the map' $(METAL_UNTESTED)/unit/regs_four_state.log
	$(call metal_smoke,$(METAL_UNTESTED)) > $(METAL_UNTESTED)/bench_smoke.log
	grep -q '^BENCH FAIL$$' $(METAL_UNTESTED)/bench_smoke.log
	grep -q 'status 0 word 0: c500000000000501, model c500000000000500' $(METAL_UNTESTED)/bench_smoke.log
	@echo "metal-tests-negative: the copy without tests.patch failed its register bench and bench_smoke as it must"

# ------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------

metal-synth: $(METAL_BUILD)/synth.v

$(METAL_BUILD)/synth.md5: metal-source FORCE
	$(call stamp,$(METAL_RTL) tools/synth.tcl tools/tools.mk constraints/pna_func.sdc constraints/pna_common.tcl \
	  $(KIT_VIEWS))

$(METAL_BUILD)/synth.v: $(METAL_BUILD)/synth.md5
	@mkdir -p $(METAL_BUILD)/logs
	rm -rf $(METAL_BUILD)/stages
	$(call synth_run,$@,$(METAL_BUILD)/stages,$(METAL_RTL)) > $(METAL_BUILD)/logs/synth.log 2>&1 \
	  || (tail -30 $(METAL_BUILD)/logs/synth.log; false)

# ------------------------------------------------------------------
# Netlist patch
# ------------------------------------------------------------------

# Written from the routed layout as it stands, which metal-patch does not rebuild. METAL_CLUSTERS=BIT:CLUSTER,...
# sets the spare cluster of a THRESH bit, as where metal-compare refused the nearest one.
METAL_CLUSTERS ?=
METAL_PATCH_RUN = $(PYTHON) eco/trial/netlist_patch.py --base-synth $(BUILD)/synth.v \
                  --trial-synth $(METAL_BUILD)/synth.v $(if $(METAL_CLUSTERS),--clusters $(METAL_CLUSTERS))

metal-patch: $(METAL_BUILD)/synth.v
	$(METAL_PATCH_RUN) --def $(BUILD)/final.def --out $(METAL_PATCH)

# The changed layout holds the patch already and must be refused.
metal-patch-negative: $(METAL_BUILD)/final.def
	! $(METAL_PATCH_RUN) --def $(METAL_BUILD)/final.def --out $(METAL_BUILD)/patched_twice.patch \
	  > $(METAL_BUILD)/logs/patched_twice.log
	grep -q "netlist_patch: FAIL .* is patched already" $(METAL_BUILD)/logs/patched_twice.log
	test ! -e $(METAL_BUILD)/patched_twice.patch
	@echo "metal-patch-negative: the changed layout was refused as it must"

# ------------------------------------------------------------------
# Metal-only stage on the released layout
# ------------------------------------------------------------------

METAL_INPUTS = $(BUILD)/final.odb $(METAL_PATCH) flow/metal_eco.tcl $(LAYOUT_TCL)

$(METAL_BUILD)/final.md5: $(BUILD)/final.def FORCE
	@mkdir -p $(METAL_BUILD)/logs
	$(call stamp,$(METAL_INPUTS))

metal-eco: $(METAL_BUILD)/final.def

$(METAL_BUILD)/final.def: $(METAL_BUILD)/final.md5
	PNA_BUILD=$(METAL_BUILD) PNA_ECO_BASE=$(BUILD)/final.odb PNA_ECO_PATCH=$(METAL_PATCH) \
	  $(call layout_run,flow/metal_eco.tcl,$(METAL_BUILD)/logs/metal_eco.log) > /dev/null \
	  || (tail -30 $(METAL_BUILD)/logs/metal_eco.log; false)
	@grep -h '^metal_eco: \|^final: ' $(METAL_BUILD)/logs/metal_eco.log

metal-gds: $(METAL_BUILD)/final.gds

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.def scripts/merge_gds.py
	$(call gds_run,$(METAL_BUILD)/final.def,$@) > $(METAL_BUILD)/logs/gds.log 2>&1 \
	  || (tail -20 $(METAL_BUILD)/logs/gds.log; false)
	@tail -1 $(METAL_BUILD)/logs/gds.log

# Wires of nets that the patch does not name must come out as they went in.
METAL_COMPARE = $(PYTHON) scripts/metal_eco_compare.py --base $(BUILD)/final.def --patch $(METAL_PATCH)

metal-compare: $(METAL_BUILD)/final.def
	$(METAL_COMPARE) --changed $(METAL_BUILD)/final.def

metal-compare-negative: $(METAL_BUILD)/final.def
	sed -f tests/cases/metal_eco_moved_wire.sed $(METAL_BUILD)/final.def > $(METAL_BUILD)/moved_wire.def
	! cmp -s $(METAL_BUILD)/final.def $(METAL_BUILD)/moved_wire.def
	! $(METAL_COMPARE) --changed $(METAL_BUILD)/moved_wire.def > $(METAL_BUILD)/logs/moved_wire.log
	grep -q "metal_eco_compare: FAIL net .* is not in the patch and was rerouted" $(METAL_BUILD)/logs/moved_wire.log
	@echo "metal-compare-negative: the wire moved outside the patch failed as it must"

# ------------------------------------------------------------------
# Sign-off of the trial
# ------------------------------------------------------------------

# The project's own checks of the changed layout, as make signoff runs them on pna5. The X check works in the
# trial's folder, since the xcheck macro's folder is the released layout's.
metal-checks: $(METAL_BUILD)/final.def
	PNA_DEF=$(METAL_BUILD)/final.def PNA_SPEF=$(METAL_BUILD)/final.spef $(call report_run,scripts/clock_report.tcl) \
	  > $(METAL_BUILD)/logs/clock_report.log 2>&1; \
	  status=$$?; sed -n '/^corner/,$$p' $(METAL_BUILD)/logs/clock_report.log; exit $$status
	$(PYTHON) scripts/hold_share.py $(METAL_BUILD)/final.def $(CELL_LEF) $(SRAM_LEFS)
	$(BANNED_CELLS) $(METAL_BUILD)/final.def
	$(CHECK_REVISION) --netlist $(METAL_BUILD)/final.v --expect $(METAL_REVISION)
	$(PYTHON) eco/trial_status.py --before tests/cases --after $(METAL_SOURCE)/tests/cases \
	  --word0 $(METAL_WORD0) --thresh 0xC0=0xB0
	$(PYTHON) scripts/xcheck.py --name metal --work $(METAL_BUILD)/xcheck \
	  --run '$(call sim_run,$(METAL_BUILD)/xcheck/files.f,pna_xcheck_tb)' $(CELL_MODELS) $(SRAM_MODELS) \
	  $(METAL_BUILD)/final.v
	$(call scan_flush,$(METAL_BUILD)/final.v,$(METAL_BUILD)/scan_flush)

METAL_FAILED = build/signoff/metal.failed

metal-signoff: $(METAL_BUILD)/final.gds $(METAL_BUILD)/synth.v
	@mkdir -p build/signoff
	rm -f $(METAL_FAILED)
	$(MAKE) --no-print-directory metal-source-check || touch $(METAL_FAILED)
	$(MAKE) --no-print-directory metal-tests-negative || touch $(METAL_FAILED)
	$(METAL_COMPARE) --changed $(METAL_BUILD)/final.def || touch $(METAL_FAILED)
	signoff run $(METAL_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/metal || touch $(METAL_FAILED)
	$(MAKE) --no-print-directory -k metal-checks || touch $(METAL_FAILED)
	test ! -e $(METAL_FAILED)
