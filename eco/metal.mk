# ------------------------------------------------------------------
# metal.mk  Metal-only trial change of the routed pna3
# ------------------------------------------------------------------

METAL_BUILD   := build/pna3_metal
METAL_CONFIG  := signoff/pna3_metal.toml
METAL_PATCH   := eco/trial/netlist.patch
METAL_SOURCE  := $(METAL_BUILD)/source
METAL_REVISION = 0x01
METAL_RTL      = $(shell $(PYTHON) -c 'import json; \
                 print(" ".join(json.load(open("$(METAL_SOURCE)/design.json"))["files"]))' 2>/dev/null)

.PHONY: metal-synth metal-eco metal-gds metal-compare metal-compare-negative metal-checks metal-signoff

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

# The project's own checks of the changed layout, as make signoff runs them on pna3
metal-checks: $(METAL_BUILD)/final.def
	PNA_DEF=$(METAL_BUILD)/final.def PNA_SPEF=$(METAL_BUILD)/final.spef $(call report_run,scripts/clock_report.tcl) \
	  > $(METAL_BUILD)/logs/clock_report.log 2>&1; \
	  status=$$?; sed -n '/^corner/,$$p' $(METAL_BUILD)/logs/clock_report.log; exit $$status
	$(PYTHON) scripts/hold_share.py $(METAL_BUILD)/final.def $(CELL_LEF) $(SRAM_LEFS)
	$(BANNED_CELLS) $(METAL_BUILD)/final.def
	$(CHECK_REVISION) --netlist $(METAL_BUILD)/final.v --expect $(METAL_REVISION)
	$(PYTHON) eco/trial_status.py --before tests/cases --after $(METAL_SOURCE)/tests/cases \
	  --word0 0xC500000000000101 --thresh 0xC0=0xB0
	$(call xcheck,metal,$(METAL_BUILD)/final.v)
	$(call scan_flush,$(METAL_BUILD)/final.v,$(METAL_BUILD)/scan_flush)

METAL_FAILED = build/signoff/metal.failed

metal-signoff: $(METAL_BUILD)/final.gds $(METAL_BUILD)/synth.v
	@mkdir -p build/signoff
	rm -f $(METAL_FAILED)
	$(METAL_COMPARE) --changed $(METAL_BUILD)/final.def || touch $(METAL_FAILED)
	signoff run $(METAL_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/metal || touch $(METAL_FAILED)
	$(MAKE) --no-print-directory -k metal-checks || touch $(METAL_FAILED)
	test ! -e $(METAL_FAILED)
