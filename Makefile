# ------------------------------------------------------------------
# Makefile  Build of the pna block
# ------------------------------------------------------------------

include tools/tools.mk
include eco/kit.mk
include eco/eco.mk
include tb/sim.mk
include model/model.mk
include tests/unit/four_state.mk

TOP       := pna
BUILD     := build/$(TOP)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export THREADS

.PHONY: crossings-synth unit-pending-negative unit-proofs unit-proofs-negative mutant-proofs mutant-proofs-negative handoff check-place-negative path-classes doc-picture unit function all tools synth floorplan place equivalence early check-floorplan check-floorplan-negative check-eco-count \
        check-eco-count-negative scan-flush scan-flush-negative xcheck xcheck-negative picture ci clean FORCE
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates: each stamp is rewritten only when the
# sum of its inputs differs from the one it holds.
define stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS     = $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/pna_func.sdc constraints/pna_common.tcl
FLOORPLAN_INPUTS = $(BUILD)/synth.v flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
PLACE_INPUTS     = $(BUILD)/floorplan.odb flow/setup.tcl flow/scan.tcl flow/place.tcl \
                   constraints/pna_func.sdc constraints/pna_common.tcl

$(BUILD)/synth.md5: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(BUILD)/floorplan.md5: $(BUILD)/synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(BUILD)/place.md5: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(BUILD)/synth.md5
	@mkdir -p $(BUILD)/logs
	rm -rf $(BUILD)/stages
	$(call synth_run,$@,$(BUILD)/stages,$(RTL_FILES)) > $(BUILD)/logs/synth.log 2>&1 || (tail -30 $(BUILD)/logs/synth.log; false)

# ------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ------------------------------------------------------------------

floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.md5
	PNA_NETLIST=$(BUILD)/synth.v PNA_BUILD=$(BUILD) $(call layout_run,flow/floorplan.tcl,$(BUILD)/logs/floorplan.log) \
	  > /dev/null || (tail -30 $(BUILD)/logs/floorplan.log; false)

# ------------------------------------------------------------------
# Placement and scan chains
# ------------------------------------------------------------------

place: $(BUILD)/place.def

$(BUILD)/place.def: $(BUILD)/place.md5
	PNA_BUILD=$(BUILD) $(call layout_run,flow/place.tcl,$(BUILD)/logs/place.log) \
	  > /dev/null || (tail -30 $(BUILD)/logs/place.log; false)

# ------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------

EQ_DIR := $(BUILD)/equivalence

equivalence: $(BUILD)/place.def $(BUILD)/synth.v
	@mkdir -p $(BUILD)/reference
	$(call eq_reference,$(BUILD)/reference/ref.v,$(RTL_FILES)) > $(BUILD)/logs/reference.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/reference.log; false)
	$(call eq_job,$(BUILD)/place.v,$(BUILD)/reference/ref.v,$(BUILD)/stages,$(EQ_DIR))
	($(call eq_run,$(EQ_DIR))); status=$$?; tail -3 $(EQ_DIR)/run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi

# ------------------------------------------------------------------
# Early sign-off on the placed design
# ------------------------------------------------------------------

early: $(BUILD)/place.def
	signoff run signoff/pna.toml --early $(BUILD)/place.def --out build/signoff/early

# ------------------------------------------------------------------
# Floorplan, scan and ECO-count checks
# ------------------------------------------------------------------

FLOW_SETTINGS   = flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/place.tcl
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --netlist $(BUILD)/synth.v --lef $(CELL_LEF) $(SRAM_LEFS)

check-floorplan: $(BUILD)/place.def
	$(CHECK_FLOORPLAN) --def $(BUILD)/place.def --settings $(FLOW_SETTINGS)

# Each bad input must fail with the fault that it carries.
check-floorplan-negative: $(BUILD)/place.def
	sed -f tests/cases/floorplan_turned_sram.sed $(BUILD)/place.def > $(BUILD)/turned_sram.def
	! $(CHECK_FLOORPLAN) --def $(BUILD)/turned_sram.def --settings $(FLOW_SETTINGS) > $(BUILD)/logs/turned_sram.log
	grep -q "bank2.u_sram has orientation E" $(BUILD)/logs/turned_sram.log
	grep -q "window.u_sram has no halo" $(BUILD)/logs/turned_sram.log
	grep -q "m_axis_tvalid at y .* outside the middle band" $(BUILD)/logs/turned_sram.log
	! $(CHECK_FLOORPLAN) --def $(BUILD)/place.def --settings tests/cases/routing_above_metal5.tcl > $(BUILD)/logs/routing_above_metal5.log
	grep -q "routing layer TopMetal1 is outside Metal1 to Metal5" $(BUILD)/logs/routing_above_metal5.log
	sed -f tests/cases/floorplan_moved_outline.sed $(BUILD)/place.def > $(BUILD)/moved_outline.def
	! $(CHECK_FLOORPLAN) --def $(BUILD)/moved_outline.def --settings $(FLOW_SETTINGS) > $(BUILD)/logs/moved_outline.log
	grep -q "die .* differs from the frozen outline" $(BUILD)/logs/moved_outline.log
	grep -q "core .* differs from the frozen core" $(BUILD)/logs/moved_outline.log
	@echo "check-floorplan-negative: the three bad inputs failed as they must"

# A supply pin taken off its net and outputs without delays must each fail the placement checks.
check-place-negative: $(BUILD)/place.def
	sed -f tests/cases/sdc_no_marker_delay.sed constraints/pna_func.sdc > $(BUILD)/no_marker_delay.sdc
	PNA_BUILD=$(BUILD) PNA_BAD_SDC=$(BUILD)/no_marker_delay.sdc \
	  $(call layout_run,flow/checks_negative.tcl,$(BUILD)/logs/checks_negative.log) > /dev/null \
	  || (tail -20 $(BUILD)/logs/checks_negative.log; false)
	grep -q "checks_negative: checks: 1 supply pins on no net" $(BUILD)/logs/checks_negative.log
	grep -qi "checks_negative: checks: .*unconstrained endpoint" $(BUILD)/logs/checks_negative.log
	@echo "check-place-negative: both bad inputs failed as they must"

check-eco-count: $(BUILD)/place.def
	$(PYTHON) scripts/eco_count.py $(BUILD)/place.def

check-eco-count-negative:
	! $(PYTHON) scripts/eco_count.py tests/cases/eco_count_over.def
	! $(PYTHON) scripts/eco_count.py tests/cases/eco_count_broken.def
	@echo "check-eco-count-negative: both bad inputs failed as they must"

# ------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------

# Netlist, work folder
SCAN_NETLIST ?= $(BUILD)/place.v
scan_flush    = $(PYTHON) scripts/scan_flush.py --netlist $(1) --work $(2) \
                --run '$(call sim_run,$(2)/files.f,pna_scan_flush_tb)' $(CELL_MODELS) $(SRAM_MODELS)

scan-flush: $(BUILD)/place.def
	$(call scan_flush,$(SCAN_NETLIST),$(BUILD)/scan_flush)

# Chain 3 is cut at its first link, and chains 5 and 6 are crossed there.
scan-flush-negative: $(BUILD)/place.def
	sed -f tests/cases/scan_flush_broken_link.sed $(SCAN_NETLIST) > $(BUILD)/scan_broken.v
	! $(call scan_flush,$(BUILD)/scan_broken.v,$(BUILD)/scan_flush_negative) > $(BUILD)/logs/scan_broken.log
	grep -q "chain 3: tied to the constant 1'b0" $(BUILD)/logs/scan_broken.log
	grep -q "chain 5: starts at scan_in\[6\], not at scan_in\[5\]" $(BUILD)/logs/scan_broken.log
	grep -q "chain 6: starts at scan_in\[5\], not at scan_in\[6\]" $(BUILD)/logs/scan_broken.log
	grep -q "flush: chain 3 no pattern" $(BUILD)/logs/scan_broken.log
	grep -q "flush: chain 5 no pattern" $(BUILD)/logs/scan_broken.log
	grep -q "flush: chain 6 no pattern" $(BUILD)/logs/scan_broken.log
	! $(call scan_flush,$(BUILD)/missing.v,$(BUILD)/scan_flush_negative) > $(BUILD)/logs/scan_missing.log
	grep -q "missing.v is missing" $(BUILD)/logs/scan_missing.log
	@echo "scan-flush-negative: the broken chains and the missing netlist failed as they must"

# ------------------------------------------------------------------
# Unknown outputs after reset
# ------------------------------------------------------------------

# Run name, sources
xcheck = $(PYTHON) scripts/xcheck.py --name $(1) --work $(BUILD)/xcheck_$(1) \
         --run '$(call sim_run,$(BUILD)/xcheck_$(1)/files.f,pna_xcheck_tb)' $(CELL_MODELS) $(SRAM_MODELS) $(2)

xcheck: $(BUILD)/place.def
	$(call xcheck,rtl,$(RTL_FILES))
	$(call xcheck,place,$(BUILD)/place.v)

# m_axis_tvalid loses its reset in a copy of the host stream register
XCHECK_MUTANT = $(BUILD)/xcheck_negative/rtl/pna_readout_host.sv

xcheck-negative:
	@mkdir -p $(dir $(XCHECK_MUTANT)) $(BUILD)/logs
	sed -f tests/cases/xcheck_tvalid_no_reset.sed rtl/pna_readout_host.sv > $(XCHECK_MUTANT)
	! cmp -s rtl/pna_readout_host.sv $(XCHECK_MUTANT)
	! $(call xcheck,negative,$(patsubst rtl/pna_readout_host.sv,$(XCHECK_MUTANT),$(RTL_FILES))) \
	  > $(BUILD)/logs/xcheck_negative.log
	grep -q "XCHECK m_axis_tvalid unknown" $(BUILD)/logs/xcheck_negative.log
	@echo "xcheck-negative: the register without reset failed as it must"

# ------------------------------------------------------------------
# Mutants that change no output
# ------------------------------------------------------------------

# Name, mutated file, unit, unit sources beyond design.json, check (none for the Yosys and ABC proof)
mutant_proof = $(PYTHON) scripts/mutant_proof.py --name $(1) --sed tests/cases/mutant_$(1).sed --file $(2) --unit $(3) \
               $(foreach source,$(4),--extra $(source)) --work $(BUILD)/mutant_proofs/$(1) $(if $(5),--check '$(5)')

mutant-proofs:
	$(call mutant_proof,power_sequence,rtl/pna_power.sv,pna_power,,$(unit_proof))
	$(call mutant_proof,burst_est_valid,rtl/pna_burst.sv,pna_estimate_path,tests/mutants/pna_estimate_path.sv,$(unit_proof))
	$(call mutant_proof,fft_run_start,rtl/pna_fft.sv,pna_fft)
	$(call mutant_proof,tracker_record_first,rtl/pna_tracker.sv,pna_record_path,tests/mutants/pna_record_path.sv)

# The header sequence one too high must fail both proofs, and a buffer address without reset, which shows from
# the first cycle, the check's
MUTANT_NEGATIVE = $(BUILD)/mutant_proofs/negative

mutant-proofs-negative:
	@mkdir -p $(MUTANT_NEGATIVE)
	! $(call mutant_proof,power_sequence_visible,rtl/pna_power.sv,pna_power) > $(MUTANT_NEGATIVE)/sequence.log
	grep -q "power_sequence_visible: FAIL not equivalent" $(MUTANT_NEGATIVE)/sequence.log
	! $(call mutant_proof,power_sequence_visible,rtl/pna_power.sv,pna_power,,$(unit_proof)) \
	  > $(MUTANT_NEGATIVE)/sequence_check.log
	grep -q "power_sequence_visible: FAIL not equivalent" $(MUTANT_NEGATIVE)/sequence_check.log
	! $(call mutant_proof,power_address_visible,rtl/pna_power.sv,pna_power,,$(unit_proof)) \
	  > $(MUTANT_NEGATIVE)/address_check.log
	grep -q "free at power-up: power_addr" $(MUTANT_NEGATIVE)/address_check.log
	grep -q "power_address_visible: FAIL not equivalent" $(MUTANT_NEGATIVE)/address_check.log
	@echo "mutant-proofs-negative: the visible mutants failed as they must"

# ------------------------------------------------------------------
# Crossings of the synthesized netlist
# ------------------------------------------------------------------

# The crossings check of signoff/pna.toml on the synthesized netlist, before any layout: a copy of the
# configuration in the build folder names the netlist's DEF, and the committed one is left as it is.
CROSSINGS_SYNTH = $(BUILD)/crossings_synth

crossings-synth: $(BUILD)/synth.v
	@mkdir -p $(CROSSINGS_SYNTH) $(BUILD)/logs
	PNA_NETLIST=$(BUILD)/synth.v PNA_DEF=$(CROSSINGS_SYNTH)/synth.def $(call report_run,scripts/netlist_def.tcl) \
	  > $(BUILD)/logs/netlist_def.log 2>&1 || (tail -20 $(BUILD)/logs/netlist_def.log; false)
	sed -e 's#^synth = .*#synth = "$(BUILD)/synth.v"\ndef   = "$(CROSSINGS_SYNTH)/synth.def"#' -e '/^def   = /d' \
	  -e '/^gds   = /d' -e 's#^include = #name = "pna"\ninclude = #' signoff/pna.toml > $(CROSSINGS_SYNTH)/pna.toml
	signoff run $(CROSSINGS_SYNTH)/pna.toml --only crossings --out build/signoff/crossings-synth -v

# ------------------------------------------------------------------
# Units of release 2.0 against release 1.0.1
# ------------------------------------------------------------------

RELEASE_1_0_1 := 73e6074
UNIT_PROOFS    = $(BUILD)/unit_proofs

# Name, unit, release 1.0.1 sources, release 2.0 sources. Each side is wrapped in tests/proofs, which holds the
# inputs to what the rest of the block can send. The decimator comes last, because its shared stage word has no
# partner in release 1.0.1 and the proof has given no answer within its budget.
unit_equal = mkdir -p $(UNIT_PROOFS)/reference && \
             $(foreach file,$(3),git show $(RELEASE_1_0_1):$(file) > $(UNIT_PROOFS)/reference/$(notdir $(file)) &&) \
             $(unit_proof) --unit $(2)_proof --work $(UNIT_PROOFS)/$(1) \
             --reference $(addprefix $(UNIT_PROOFS)/reference/,$(notdir $(3))) tests/proofs/$(2)_reference.sv \
             --design $(4) tests/proofs/$(2)_design.sv

unit-proofs:
	$(call unit_equal,readout,pna_readout,rtl/pna_readout.sv,rtl/pna_clock_gate.sv rtl/pna_readout.sv)
	$(call unit_equal,fifo,pna_async_fifo,rtl/pna_sync.sv rtl/pna_async_fifo.sv, \
	  rtl/pna_sync.sv rtl/pna_clock_gate.sv rtl/pna_async_fifo.sv)
	$(call unit_equal,decimator,pna_decimator,rtl/pna_multiplier.sv rtl/pna_decimator.sv, \
	  rtl/pna_multiplier.sv rtl/pna_clock_gate.sv rtl/pna_decimator.sv)

# The readout with word 1's sign copies rebuilt as zeros must fail its proof
UNIT_PROOF_MUTANT = $(UNIT_PROOFS)/mutant/pna_readout.sv

unit-proofs-negative:
	@mkdir -p $(dir $(UNIT_PROOF_MUTANT)) $(BUILD)/logs
	sed -f tests/cases/unit_proof_sign_copy.sed rtl/pna_readout.sv > $(UNIT_PROOF_MUTANT)
	! cmp -s rtl/pna_readout.sv $(UNIT_PROOF_MUTANT)
	! ($(call unit_equal,negative,pna_readout,rtl/pna_readout.sv,rtl/pna_clock_gate.sv $(UNIT_PROOF_MUTANT))) \
	  > $(BUILD)/logs/unit_proofs_negative.log
	grep -q "Verdict: NOT-EQUIVALENT" $(BUILD)/logs/unit_proofs_negative.log
	@echo "unit-proofs-negative: the readout without its sign copies failed as it must"

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

picture: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/place.def scripts/picture.tcl
	PNA_DEF=$(BUILD)/place.def PNA_PICTURE=$@ $(call picture_run,scripts/picture.tcl) > $(BUILD)/logs/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/picture.log; false)

# The README's small picture, committed, from the latest layout stage
LAYOUT_DEF ?= $(BUILD)/place.def

doc-picture: $(LAYOUT_DEF) scripts/picture.tcl
	PNA_DEF=$(LAYOUT_DEF) PNA_PICTURE=doc/layout.png PNA_PICTURE_WIDTH=900 $(call picture_run,scripts/picture.tcl) \
	  > $(BUILD)/logs/doc_picture.log 2>&1 || (tail -20 $(BUILD)/logs/doc_picture.log; false)

# ------------------------------------------------------------------
# Clock trees, routing and final views
# ------------------------------------------------------------------

.PHONY: path-record path-record-eco clock route finish gds power-sources clock-report clock-report-negative hold-share hold-share-negative \
        check-eco-count-final layout-check project-checks eco-project-checks signoff

LAYOUT_TCL    = flow/setup.tcl flow/report.tcl constraints/pna_func.sdc constraints/pna_common.tcl
CLOCK_INPUTS  = $(BUILD)/place.odb flow/clock.tcl $(LAYOUT_TCL)
ROUTE_INPUTS  = $(BUILD)/clock.odb flow/route.tcl $(LAYOUT_TCL)
FINISH_INPUTS = $(BUILD)/route.odb flow/finish.tcl $(LAYOUT_TCL)

$(BUILD)/clock.md5: $(BUILD)/place.def FORCE
	$(call stamp,$(CLOCK_INPUTS))
$(BUILD)/route.md5: $(BUILD)/clock.def FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(BUILD)/final.md5: $(BUILD)/route.def FORCE
	$(call stamp,$(FINISH_INPUTS))

clock: $(BUILD)/clock.def

$(BUILD)/clock.def: $(BUILD)/clock.md5
	PNA_BUILD=$(BUILD) $(call layout_run,flow/clock.tcl,$(BUILD)/logs/clock.log) \
	  > /dev/null || (tail -30 $(BUILD)/logs/clock.log; false)
	@grep -h '^clock: ' $(BUILD)/logs/clock.log

route: $(BUILD)/route.def

$(BUILD)/route.def: $(BUILD)/route.md5
	PNA_BUILD=$(BUILD) $(call layout_run,flow/route.tcl,$(BUILD)/logs/route.log) \
	  > /dev/null || (tail -30 $(BUILD)/logs/route.log; false)
	@grep -hE '^global_(route|repair): |GRT-9010|GRT-9011|DRT-9910|violations are left' $(BUILD)/logs/route.log || true

finish: $(BUILD)/final.def

$(BUILD)/final.def: $(BUILD)/final.md5
	PNA_BUILD=$(BUILD) $(call layout_run,flow/finish.tcl,$(BUILD)/logs/finish.log) \
	  > /dev/null || (tail -30 $(BUILD)/logs/finish.log; false)
	@grep -h '^final: ' $(BUILD)/logs/finish.log

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.def scripts/merge_gds.py
	$(call gds_run,$(BUILD)/final.def,$@) > $(BUILD)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/logs/gds.log; false)
	@tail -1 $(BUILD)/logs/gds.log

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

HANDOFF          := $(BUILD)/handoff
ECO_HANDOFF      := $(ECO_BUILD)/handoff
HANDOFF_NEGATIVE := $(BUILD)/handoff_negative
CHECK_HANDOFF     = $(PYTHON) scripts/check_handoff.py
RESET_ARCS        = $(PYTHON) scripts/reset_arcs.py

# The resets are bounded by set_max_delay without clock latency. A view's own reset arcs subtract the capture
# clock's insertion delay, which that bound does not allow, so each view takes them from a view with ideal clocks.
RESET_PORTS      := rst_n host_rst_n

# Each view is timed against the routed block in sta, one session per side and view. The block is timed once
# more in the layout tool, which wrote the views, to check the premises of the tolerance. The script name is
# appended by compare_views.py, and its output is read from the session's standard output.
STA              ?= sta
COMPARE_VIEWS     = $(PYTHON) scripts/compare_views.py --run '$(STA) -exit -no_init -no_splash -threads 1' \
                    --router-run '$(call layout_run,,/dev/null)' --jobs $(THREADS)

# The ECO's views are written from the updated kit.
ECO_KIT_VIEWS = PNA_TECH_LEF=$(KIT_TECH_LEF) PNA_SLOW_LIBS="$(KIT_SLOW_LIBS)" PNA_TYP_LIBS="$(KIT_TYP_LIBS)" \
                PNA_FAST_LIBS="$(KIT_FAST_LIBS)" PNA_RCX_RULES=$(KIT_RCX_RULES)

# Abstract and Liberty come from the router's database. The corner SPEFs are extracted in openroad from the DEF,
# because the router has no adjust_rc, and each is written before the views of its corner, which are timed on it.
# pna.spef stays the flow's own nominal extraction. Mode shift has views at slow and fast alone.
# Design, build folder, hand-off folder, kit views
define handoff_views
	rm -rf $(3) $(2)/handoff_ideal
	@mkdir -p $(3) $(2)/logs $(2)/handoff_ideal
	for corner in slow typ fast; do \
	  $(4) PNA_BUILD=$(2) PNA_CORNER=$$corner PNA_HANDOFF=$(3) \
	    $(call report_run,scripts/handoff_spef.tcl) > $(2)/logs/handoff_spef_$$corner.log 2>&1 \
	    || { tail -20 $(2)/logs/handoff_spef_$$corner.log; exit 1; }; \
	  modes=func; [ $$corner = typ ] || modes="func shift"; \
	  for mode in $$modes; do \
	    $(4) PNA_BUILD=$(2) PNA_CORNER=$$corner PNA_MODE=$$mode PNA_HANDOFF=$(3) PNA_SPEF=$(3)/pna_$$corner.spef \
	      PNA_IDEAL=$(2)/handoff_ideal $(call layout_run,flow/handoff.tcl,$(2)/logs/handoff_$${mode}_$$corner.log) \
	      > /dev/null || { tail -20 $(2)/logs/handoff_$${mode}_$$corner.log; exit 1; }; \
	    view=$$([ $$mode = func ] && echo pna_$$corner || echo pna_$${mode}_$$corner); \
	    $(RESET_ARCS) $(3)/$$view.lib $(2)/handoff_ideal/$$view.lib $(RESET_PORTS) > $(2)/logs/reset_arcs_$$view.log \
	      || { cat $(2)/logs/reset_arcs_$$view.log; exit 1; }; \
	  done; \
	done
	cp $(2)/final.gds $(3)/pna.gds
	cp $(2)/final.v $(3)/pna.v
	cp $(2)/final.spef $(3)/pna.spef
	cp $(2)/final.odb $(3)/pna.odb
	cp $(2)/final.def $(3)/pna.def
	$(call handoff_sdc,$(1),$(2),$(3),$(4))
	$(CHECK_HANDOFF) --design $(1) $(3)
	$(4) $(COMPARE_VIEWS) --design $(1) --handoff $(3) --netlist $(2)/final.v --work $(2)/compare_views
endef

.PHONY: handoff-frozen handoff-eco handoff-negative handoff-derates

handoff: handoff-frozen handoff-eco

# The comparison counts each margin once only if the view writer puts the derates into the check arcs alone and
# the uncertainty into no arc. A small netlist is written plain, with the derates and with the uncertainty.
VIEW_DERATES := $(BUILD)/view_derates

handoff-derates:
	@mkdir -p $(VIEW_DERATES)
	for margins in plain derates uncertainty; do \
	  PNA_MARGINS=$$margins PNA_OUT=$(VIEW_DERATES) \
	    $(call layout_run,scripts/view_derates.tcl,$(VIEW_DERATES)/view_$$margins.log) > /dev/null \
	    || { tail -20 $(VIEW_DERATES)/view_$$margins.log; exit 1; }; \
	done
	$(PYTHON) scripts/view_derates.py $(foreach margins,plain derates uncertainty,$(VIEW_DERATES)/view_$(margins).lib)

handoff-frozen: $(BUILD)/final.gds handoff-derates
	$(call handoff_views,frozen,$(BUILD),$(HANDOFF))
	$(MAKE) --no-print-directory check-handoff-sdc-frozen

handoff-eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.def $(KIT_BUILD)/kit_update.log handoff-derates
	$(call handoff_views,eco,$(ECO_BUILD),$(ECO_HANDOFF),$(ECO_KIT_VIEWS))
	$(MAKE) --no-print-directory check-handoff-sdc-eco

# A copy of the frozen hand-off without its abstract, with an empty slow SPEF and with the slow Liberty in place
# of the typical one must fail on those three views and leave no manifest. The copy is hard-linked, so each view
# is removed before it is replaced. A slow view timed on the nominal extraction must fail the comparison with the
# block on the slow SPEF, the empty SPEF must fail it as unmeasured, and a tolerance of 2 ps must fail on the
# typical view's interpolation bound and timer difference. The plain view given as the derated one must fail the
# writer's margin check, and reset arcs that keep the tree's credit must fail the move of the ideal-clock arcs.
handoff-negative: handoff-derates handoff-sdc-negative
	rm -rf $(HANDOFF_NEGATIVE)
	cp -al $(HANDOFF) $(HANDOFF_NEGATIVE)
	rm $(HANDOFF_NEGATIVE)/pna.lef $(HANDOFF_NEGATIVE)/pna_slow.spef $(HANDOFF_NEGATIVE)/pna_typ.lib
	touch $(HANDOFF_NEGATIVE)/pna_slow.spef
	cp $(HANDOFF)/pna_slow.lib $(HANDOFF_NEGATIVE)/pna_typ.lib
	! $(CHECK_HANDOFF) --design frozen $(HANDOFF_NEGATIVE) > $(BUILD)/logs/handoff_negative.log
	grep -q "check_handoff: FAIL frozen pna.lef is missing$$" $(BUILD)/logs/handoff_negative.log
	grep -q "check_handoff: FAIL frozen pna_slow.spef is empty$$" $(BUILD)/logs/handoff_negative.log
	grep -q "check_handoff: FAIL frozen pna_typ.lib lacks b'library (pna_typ)'" $(BUILD)/logs/handoff_negative.log
	grep -q "check_handoff: FAIL frozen: 3 of 16 views fail" $(BUILD)/logs/handoff_negative.log
	test ! -e $(HANDOFF_NEGATIVE)/MANIFEST.txt
	@mkdir -p $(HANDOFF_NEGATIVE)/nominal
	@mkdir -p $(HANDOFF_NEGATIVE)/nominal_ideal
	PNA_BUILD=$(BUILD) PNA_CORNER=slow PNA_MODE=func PNA_HANDOFF=$(HANDOFF_NEGATIVE)/nominal PNA_SPEF=$(BUILD)/final.spef \
	  PNA_IDEAL=$(HANDOFF_NEGATIVE)/nominal_ideal \
	  $(call layout_run,flow/handoff.tcl,$(BUILD)/logs/handoff_negative_nominal.log) > /dev/null \
	  || (tail -20 $(BUILD)/logs/handoff_negative_nominal.log; false)
	cp $(HANDOFF_NEGATIVE)/nominal_ideal/pna_slow.lib $(HANDOFF_NEGATIVE)/nominal_ideal/swapped.lib
	! $(RESET_ARCS) $(HANDOFF_NEGATIVE)/nominal_ideal/swapped.lib $(HANDOFF_NEGATIVE)/nominal/pna_slow.lib $(RESET_PORTS) \
	  > $(BUILD)/logs/reset_arcs_negative.log
	grep -q "reset_arcs: FAIL .*swapped.lib: rst_n clk setup_rising rise_constraint: the ideal arc is .* ns smaller" \
	  $(BUILD)/logs/reset_arcs_negative.log
	cmp -s $(HANDOFF_NEGATIVE)/nominal_ideal/pna_slow.lib $(HANDOFF_NEGATIVE)/nominal_ideal/swapped.lib
	! $(COMPARE_VIEWS) --design frozen --handoff $(HANDOFF_NEGATIVE)/nominal --spef-dir $(HANDOFF) --view pna_slow \
	  --netlist $(BUILD)/final.v --work $(HANDOFF_NEGATIVE)/compare_nominal > $(BUILD)/logs/compare_nominal.log
	grep -q "compare_views: FAIL frozen pna_slow markers setup: model slack .* ns above the block's" \
	  $(BUILD)/logs/compare_nominal.log
	! $(COMPARE_VIEWS) --design frozen --handoff $(HANDOFF_NEGATIVE) --view pna_slow \
	  --netlist $(BUILD)/final.v --work $(HANDOFF_NEGATIVE)/compare_empty > $(BUILD)/logs/compare_empty.log
	grep -q "compare_views: FAIL frozen pna_slow: cannot measure: .*pna_slow.spef is missing or empty" \
	  $(BUILD)/logs/compare_empty.log
	! $(COMPARE_VIEWS) --design frozen --handoff $(HANDOFF) --view pna_typ --tolerance 0.002 \
	  --netlist $(BUILD)/final.v --work $(HANDOFF_NEGATIVE)/compare_tight > $(BUILD)/logs/compare_tight.log
	grep -q "compare_views: FAIL frozen pna_typ: interpolation bound .* whose derivation no longer holds" \
	  $(BUILD)/logs/compare_tight.log
	! $(PYTHON) scripts/view_derates.py $(foreach margins,plain plain uncertainty,$(VIEW_DERATES)/view_$(margins).lib) \
	  > $(BUILD)/logs/view_derates_negative.log
	grep -q "view_derates: FAIL the derates leave .* check tables unchanged" $(BUILD)/logs/view_derates_negative.log
	@echo "handoff-negative: the missing abstract, the empty SPEF, the wrong Liberty, the slow view on the nominal"
	@echo "handoff-negative: extraction, a tolerance below its own premises, a view without derates and reset arcs"
	@echo "handoff-negative: that keep the tree's credit failed as they must"

# ------------------------------------------------------------------
# Hand-off SDC
# ------------------------------------------------------------------

.PHONY: handoff-sdc-frozen handoff-sdc-eco check-handoff-sdc check-handoff-sdc-frozen check-handoff-sdc-eco \
        handoff-sdc-negative

# Each mode's constraints as the routed layout resolves them, so that the chip reads them without the
# project's files. The session reads the corner SPEFs of the hand-off folder, which must be written first.
# Design, build folder, hand-off folder, kit views
define handoff_sdc
	@mkdir -p $(3) $(2)/logs
	for mode in func shift; do \
	  $(4) PNA_BUILD=$(2) PNA_MODE=$$mode PNA_HANDOFF=$(3) \
	    $(call layout_run,flow/handoff_sdc.tcl,$(2)/logs/handoff_sdc_$$mode.log) > /dev/null \
	    || { tail -20 $(2)/logs/handoff_sdc_$$mode.log; exit 1; }; \
	  grep -h '^handoff_sdc: ' $(2)/logs/handoff_sdc_$$mode.log; \
	done
endef

handoff-sdc-frozen: $(BUILD)/final.def
	$(call handoff_sdc,frozen,$(BUILD),$(HANDOFF))

handoff-sdc-eco: $(ECO_BUILD)/final.def
	$(call handoff_sdc,eco,$(ECO_BUILD),$(ECO_HANDOFF),$(ECO_KIT_VIEWS))

# Each mode and corner of sign-off is timed twice on the hand-off netlist and SPEF, with the hand-off SDC alone
# and with the block's own constraints; the sessions run one thread each, THREADS at a time.
CHECK_HANDOFF_SDC = $(PYTHON) scripts/check_handoff_sdc.py --jobs $(THREADS) \
                    --run '$(OPENROAD) -exit -no_init -no_splash -threads 1 $(abspath scripts/check_handoff_sdc.tcl)'

# Design, build folder, hand-off folder, kit views, sign-off configuration, slow, typ and fast Liberty
check_handoff_sdc = $(4) $(CHECK_HANDOFF_SDC) --design $(1) --handoff $(3) --work $(2)/handoff_sdc_check/$(1) \
                    --config $(5) --libs "slow=$(6)" --libs "typ=$(7)" --libs "fast=$(8)"

check-handoff-sdc: check-handoff-sdc-frozen check-handoff-sdc-eco

check-handoff-sdc-frozen:
	rm -rf $(BUILD)/handoff_sdc_check/frozen
	$(call check_handoff_sdc,frozen,$(BUILD),$(HANDOFF),,signoff/pna.toml,$(SLOW_LIBS),$(TYP_LIBS),$(FAST_LIBS))

check-handoff-sdc-eco:
	rm -rf $(ECO_BUILD)/handoff_sdc_check/eco
	$(call check_handoff_sdc,eco,$(ECO_BUILD),$(ECO_HANDOFF),$(ECO_KIT_VIEWS),signoff/pna_eco.toml,$(KIT_SLOW_LIBS),$(KIT_TYP_LIBS),$(KIT_FAST_LIBS))

# The constraints as they stand, given as the hand-off SDC, source two files that the chip does not have.
HANDOFF_SDC_NEGATIVE := $(BUILD)/handoff_sdc_negative

handoff-sdc-negative:
	rm -rf $(HANDOFF_SDC_NEGATIVE)
	@mkdir -p $(HANDOFF_SDC_NEGATIVE)
	cp constraints/pna_func.sdc $(HANDOFF_SDC_NEGATIVE)/pna_func.sdc
	! $(call check_handoff_sdc,frozen,$(HANDOFF_SDC_NEGATIVE),$(HANDOFF),,signoff/pna.toml,$(SLOW_LIBS),$(TYP_LIBS),$(FAST_LIBS)) \
	  --modes func --corners slow --sdc func=$(HANDOFF_SDC_NEGATIVE)/pna_func.sdc > $(HANDOFF_SDC_NEGATIVE)/check.log
	grep -q "check_handoff_sdc: FAIL frozen func slow: the hand-off SDC runs source constraints/pna_common.tcl$$" \
	  $(HANDOFF_SDC_NEGATIVE)/check.log
	grep -q "check_handoff_sdc: FAIL frozen: 1 of 1 modes and corners fail" $(HANDOFF_SDC_NEGATIVE)/check.log
	@echo "handoff-sdc-negative: the constraints that source other files failed as they must"

# Sign-off's supply feed points, where the chip's TopMetal2 straps cross the block's TopMetal1 straps
TOPMETAL2_PITCH := 150

power-sources: $(BUILD)/final.def
	$(PYTHON) scripts/power_sources.py $(BUILD)/final.def $(TOPMETAL2_PITCH) signoff/pna_power.toml

# ------------------------------------------------------------------
# Checks of the routed layout
# ------------------------------------------------------------------

clock-report: $(BUILD)/final.def
	PNA_DEF=$(BUILD)/final.def PNA_SPEF=$(BUILD)/final.spef $(call report_run,scripts/clock_report.tcl) \
	  > $(BUILD)/logs/clock_report.log 2>&1; \
	  status=$$?; sed -n '/^corner/,$$p' $(BUILD)/logs/clock_report.log; exit $$status

# The placed layout has no tree, so the report must refuse it.
clock-report-negative: $(BUILD)/place.def
	! PNA_DEF=$(BUILD)/place.def $(call report_run,scripts/clock_report.tcl) > $(BUILD)/logs/clock_report_place.log 2>&1
	grep -q "clk has no tree" $(BUILD)/logs/clock_report_place.log
	@echo "clock-report-negative: the layout without a tree failed as it must"

hold-share: $(BUILD)/final.def
	$(PYTHON) scripts/hold_share.py $(BUILD)/final.def $(CELL_LEF) $(SRAM_LEFS)

hold-share-negative:
	@mkdir -p $(BUILD)/logs
	! $(PYTHON) scripts/hold_share.py tests/cases/hold_share_over.def $(CELL_LEF) > $(BUILD)/logs/hold_share_over.log
	grep -q "hold_share: FAIL 2 hold buffers" $(BUILD)/logs/hold_share_over.log
	! $(PYTHON) scripts/hold_share.py tests/cases/hold_share_broken.def $(CELL_LEF) > $(BUILD)/logs/hold_share_broken.log
	grep -q "sg13g2_nand2_9 of gate_0 is in no LEF" $(BUILD)/logs/hold_share_broken.log
	@echo "hold-share-negative: both bad inputs failed as they must"

check-eco-count-final: $(BUILD)/final.def
	$(PYTHON) scripts/eco_count.py $(BUILD)/final.def

# ------------------------------------------------------------------
# Checks of the kit-update ECO
# ------------------------------------------------------------------

.PHONY: check-eco check-eco-negative

ECO_CHECK    = $(PYTHON) scripts/eco_check.py
ECO_NEGATIVE = $(BUILD)/eco_negative

check-eco: $(ECO_BUILD)/final.def
	$(ECO_CHECK) $(BUILD)/final.def $(ECO_BUILD)/final.def

# A turned SRAM, a banned buffer, mirrored inverters, a small layout with every kind of change, a broken count and a
# missing DEF must each fail with their own message.
# Frozen layout that the bad inputs are made from; CI, which stops at placement, gives the placed DEF.
ECO_NEGATIVE_DEF ?= $(BUILD)/final.def

check-eco-negative: $(ECO_NEGATIVE_DEF)
	@mkdir -p $(ECO_NEGATIVE)
	sed -f tests/cases/eco_turned_sram.sed $(ECO_NEGATIVE_DEF) > $(ECO_NEGATIVE)/turned_sram.def
	! $(ECO_CHECK) $(ECO_NEGATIVE_DEF) $(ECO_NEGATIVE)/turned_sram.def > $(ECO_NEGATIVE)/turned_sram.log
	grep -q "eco_check: SRAM bank2.u_sram is at ( [0-9]* [0-9]* ) N, frozen as .* FS" $(ECO_NEGATIVE)/turned_sram.log
	grep -q "eco_check: FAIL SRAM faults 1$$" $(ECO_NEGATIVE)/turned_sram.log
	sed -f tests/cases/eco_weak_buffer.sed $(ECO_NEGATIVE_DEF) > $(ECO_NEGATIVE)/weak_buffer.def
	! $(ECO_CHECK) $(ECO_NEGATIVE_DEF) $(ECO_NEGATIVE)/weak_buffer.def > $(ECO_NEGATIVE)/weak_buffer.log
	grep -q "eco_check: banned instances: .* (sg13g2_buf_1)" $(ECO_NEGATIVE)/weak_buffer.log
	grep -q "eco_check: resized 1$$" $(ECO_NEGATIVE)/weak_buffer.log
	grep -q "eco_check: FAIL banned instances 1$$" $(ECO_NEGATIVE)/weak_buffer.log
	sed -f tests/cases/eco_mirrored_inverters.sed $(ECO_NEGATIVE_DEF) > $(ECO_NEGATIVE)/mirrored_inverters.def
	! $(ECO_CHECK) $(ECO_NEGATIVE_DEF) $(ECO_NEGATIVE)/mirrored_inverters.def > $(ECO_NEGATIVE)/mirrored_inverters.log
	grep -q "eco_check: FAIL changes [0-9]* above 10% of [0-9]*$$" $(ECO_NEGATIVE)/mirrored_inverters.log
	! $(ECO_CHECK) tests/cases/eco_check_frozen.def tests/cases/eco_check_over.def > $(ECO_NEGATIVE)/over.log
	grep -q "eco_check: added 1$$" $(ECO_NEGATIVE)/over.log
	grep -q "eco_check: removed 1$$" $(ECO_NEGATIVE)/over.log
	grep -q "eco_check: resized 2$$" $(ECO_NEGATIVE)/over.log
	grep -q "eco_check: moved 2, 1 of them also resized$$" $(ECO_NEGATIVE)/over.log
	grep -q "eco_check: changed 5 of 11 frozen instances" $(ECO_NEGATIVE)/over.log
	! $(ECO_CHECK) $(ECO_NEGATIVE_DEF) tests/cases/eco_count_broken.def > $(ECO_NEGATIVE)/broken.log
	grep -q "COMPONENTS declares 4 and holds 2" $(ECO_NEGATIVE)/broken.log
	! $(ECO_CHECK) $(ECO_NEGATIVE_DEF) $(ECO_NEGATIVE)/missing.def > $(ECO_NEGATIVE)/missing.log
	grep -q "cannot read $(ECO_NEGATIVE)/missing.def" $(ECO_NEGATIVE)/missing.log
	@echo "check-eco-negative: the six bad inputs failed as they must"

project-checks: check-floorplan check-eco-count-final hold-share clock-report xcheck
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(BUILD)/final.v

# Slack, electrical and clock checks between layouts; RUN numbers the output folder.
RUN ?= 1

layout-check: $(BUILD)/final.def
	signoff run signoff/pna.toml --only slack,electrical,clocks --out build/signoff/layout-$(RUN)

# Worst path of each class of the timing plan, at a stage: place (ideal clocks) or final (extracted)
STAGE ?= final

path-classes: $(BUILD)/$(STAGE).def
	PNA_STAGE=$(STAGE) PNA_BUILD=$(BUILD) $(call layout_run,flow/path_classes.tcl,$(BUILD)/logs/path_classes_$(STAGE).log) \
	  > /dev/null || (tail -20 $(BUILD)/logs/path_classes_$(STAGE).log; false)
	@cat $(BUILD)/reports/$(STAGE)_path_classes.rpt

# Worst path of each class on the extracted layout of a sign-off run, one mode and corner a session
SIGNOFF_RUN ?= build/signoff/full

# Sign-off run, build folder for the reports, views
define path_record
	@mkdir -p $(2)/reports $(2)/logs
	for mode in func shift; do for corner in slow fast; do \
	  $(3) PNA_MODE=$$mode PNA_CORNER=$$corner PNA_SIGNOFF=$(1) PNA_REPORT=$(2)/reports/paths_$${mode}_$$corner.rpt \
	    $(call report_run,scripts/path_record.tcl) > $(2)/logs/paths_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(2)/logs/paths_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(2)/reports/paths_func_slow.rpt $(2)/reports/paths_func_fast.rpt \
	  $(2)/reports/paths_shift_slow.rpt $(2)/reports/paths_shift_fast.rpt
endef

path-record:
	$(call path_record,$(SIGNOFF_RUN),$(BUILD))

# The same on the ECO's sign-off run, with the updated kit's Liberty
ECO_SIGNOFF_RUN ?= build/signoff/eco

path-record-eco:
	$(call path_record,$(ECO_SIGNOFF_RUN),$(ECO_BUILD),$(ECO_VIEWS))

# The whole sign-off, then the project's own checks of what it does not measure
# The ECO's own targets: banned cells, SRAMs in place, instances changed, hold buffers and utilization, outline,
# pins and chains, the clock trees on the updated kit, and a scan flush of its netlist
eco-project-checks: $(ECO_BUILD)/final.gds
	$(ECO_CHECK) $(BUILD)/final.def $(ECO_BUILD)/final.def
	$(PYTHON) scripts/hold_share.py $(ECO_BUILD)/final.def $(CELL_LEF) $(SRAM_LEFS)
	$(CHECK_FLOORPLAN) --def $(ECO_BUILD)/final.def --settings $(FLOW_SETTINGS)
	$(ECO_VIEWS) PNA_DEF=$(ECO_BUILD)/final.def PNA_SPEF=$(ECO_BUILD)/final.spef \
	  $(call report_run,scripts/clock_report.tcl) > $(ECO_BUILD)/logs/clock_report.log 2>&1; \
	  status=$$?; sed -n '/^corner/,$$p' $(ECO_BUILD)/logs/clock_report.log; exit $$status
	$(call scan_flush,$(ECO_BUILD)/final.v,$(ECO_BUILD)/scan_flush)

# The whole sign-off of the frozen design and of its ECO, then the project's own checks of what it does not measure
SIGNOFF_FLAGS ?= --record

signoff: $(BUILD)/final.gds $(ECO_BUILD)/final.gds $(ECO_FROZEN_DB)
	status=0; \
	signoff run signoff/pna.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	signoff run signoff/pna_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/eco || status=1; \
	$(MAKE) --no-print-directory -k project-checks eco-project-checks || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

tools:
	@for tool in $(TOOLS) signoff; do command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done

# ------------------------------------------------------------------
# Unit tests and the sign-off of the function
# ------------------------------------------------------------------

# Each unit makefile runs its cases in two states, then from X in four, and judges the four-state runs against
# the misses listed in tb/pending. The closing verdict covers every case, and every listed miss must have run.
unit:
	rm -rf $(FOUR_STATE_WORK)
	$(MAKE) -f tests/unit/unit.mk all
	$(MAKE) -f tests/unit/phase.mk all
	$(MAKE) -f tests/unit/spectrum.mk all
	$(MAKE) -f tests/unit/readout.mk all
	$(call four_state_judge,--all)

# Bad inputs of the pending check, which must each fail, and a miss that fails as listed, which must pass
PENDING_CASES = tests/cases/unit_pending
PENDING_LOGS  = $(BUILD)/logs/unit_pending
pending_check = $(PYTHON) scripts/unit_pending.py --work $(PENDING_CASES)/work --pending $(PENDING_CASES)/$(1) $(2) \
                > $(PENDING_LOGS)/$(1)_$(lastword $(2)).log

unit-pending-negative:
	@mkdir -p $(PENDING_LOGS)
	$(call pending_check,pending_listed,failing)
	grep -q "failing .*KNOWN MISS" $(PENDING_LOGS)/pending_listed_failing.log
	! $(call pending_check,pending_none,failing)
	grep -q "new failure: ERROR 1200 ps" $(PENDING_LOGS)/pending_none_failing.log
	! $(call pending_check,pending_changed,failing)
	grep -q "listed miss changed" $(PENDING_LOGS)/pending_changed_failing.log
	! $(call pending_check,pending_passing,passing)
	grep -q "passes now" $(PENDING_LOGS)/pending_passing_passing.log
	! $(call pending_check,pending_none,assertion)
	grep -q "new failure: ERROR: rtl.sv:3" $(PENDING_LOGS)/pending_none_assertion.log
	! $(call pending_check,pending_none,silent)
	grep -q "no UNIT PASS line" $(PENDING_LOGS)/pending_none_silent.log
	! $(call pending_check,pending_none,unrun)
	grep -q "did not run" $(PENDING_LOGS)/pending_none_unrun.log
	! $(call pending_check,pending_malformed,failing)
	grep -q "a row has 4 fields" $(PENDING_LOGS)/pending_malformed_failing.log
	! $(call pending_check,pending_stale,--all)
	grep -q "absent .*but not run" $(PENDING_LOGS)/pending_stale_--all.log
	@echo "unit-pending-negative: new, changed, passing, silent and unrun cases and bad rows failed as they must"

function:
	signoff run signoff/pna.toml --only lock,design,bench,coverage,mutants,faults -j $(THREADS) --out build/signoff/function

ci: tools model-test unit unit-pending-negative function mutant-proofs mutant-proofs-negative kit kit-negative place check-floorplan \
    check-floorplan-negative check-place-negative check-eco-count check-eco-count-negative scan-flush scan-flush-negative \
    xcheck xcheck-negative early equivalence
	$(MAKE) --no-print-directory check-eco-negative ECO_NEGATIVE_DEF=$(BUILD)/place.def

clean:
	rm -rf $(BUILD) build/signoff/early

FORCE:
