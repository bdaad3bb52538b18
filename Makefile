# ------------------------------------------------------------------
# Makefile  Build of the pna block
# ------------------------------------------------------------------

include tools/tools.mk
include eco/kit.mk
include tb/sim.mk
include model/model.mk
include tests/unit/four_state.mk
include tests/reset/reset.mk

TOP       := pna
LEVEL     := pna5
BUILD     := build/$(LEVEL)
CONFIG    := signoff/$(LEVEL).toml

# Power report, gate nesting and enable duty, which take BUILD from above
include scripts/power.mk
include scripts/duty.mk

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export THREADS

include eco/metal.mk

# ------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------

# Every stage from the first synthesis on reads the updated kit that eco/kit.mk writes, which has taken the
# installed views before this point. The paths are absolute because the equivalence tool runs in its own folder,
# and the DEF reader of the GDS merge looks for a relative LEF beside the DEF and without it drops every signal via
# with a mere warning.
TECH_LEF  := $(abspath $(KIT_TECH_LEF))
SLOW_LIBS := $(abspath $(KIT_SLOW_LIBS))
TYP_LIBS  := $(abspath $(KIT_TYP_LIBS))
FAST_LIBS := $(abspath $(KIT_FAST_LIBS))
RCX_RULES := $(abspath $(KIT_RCX_RULES))
KIT_VIEWS := $(KIT_TECH_LEF) $(KIT_CELLS) $(KIT_RCX_RULES) $(KIT_LAYER_RC)
export PNA_LAYER_RC = $(abspath $(KIT_LAYER_RC))

.PHONY: endpoint-units crossings-synth unit-proofs unit-proofs-negative unit-pending-negative front-end-proofs front-end-proofs-negative cordic-bounds cordic-bounds-negative mutant-proofs mutant-proofs-negative handoff check-place-negative path-classes doc-picture unit \
        function all tools synth floorplan place equivalence early check-floorplan check-floorplan-negative zones zones-negative scan-flush \
        scan-flush-negative xcheck xcheck-negative picture density-picture ci clean FORCE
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

SYNTH_INPUTS     = $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/pna_func.sdc constraints/pna_common.tcl \
                   $(KIT_VIEWS)
FLOORPLAN_INPUTS = $(BUILD)/synth.v flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(KIT_VIEWS)
PLACE_INPUTS     = $(BUILD)/floorplan.odb flow/setup.tcl flow/scan.tcl flow/spares.tcl flow/place.tcl \
                   constraints/pna_func.sdc constraints/pna_common.tcl

$(BUILD)/synth.md5: $(KIT_BUILD)/kit_update.log FORCE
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
# Area by unit on the updated kit
# ------------------------------------------------------------------

# Every unit of rtl/pna.sv alone, the top's own logic with the units as black boxes, and the whole block, all on
# the updated kit. Netlists are counted with every flop as its scan twin.
UNIT_AREA      := build/pna5/unit_area
UNIT_NAMES     := ingress regs correlator burst cordic unwrap tracker decimator fft power readout async_fifo readout_host
UNIT_TAPS      := correlator burst tracker
UNIT_JOBS      ?= 4
UNIT_THREADS   ?= 2
UNIT_NETLISTS  := $(foreach unit,$(UNIT_NAMES) glue pna,$(UNIT_AREA)/$(unit).v)
UNIT_INPUTS     = $(RTL_FILES) tools/unit_area.tcl tools/synth.tcl tools/tools.mk constraints/pna_unit.sdc \
                  constraints/pna_func.sdc constraints/pna_common.tcl $(KIT_BUILD)/kit_update.log
UNIT_KIT_VIEWS  = PNA_TECH_LEF=$(KIT_TECH_LEF) PNA_SLOW_LIBS="$(KIT_SLOW_LIBS)" THREADS=$(UNIT_THREADS)
CELL_AREA       = $(PYTHON) scripts/cell_area.py $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEFS))

.PHONY: unit-area unit-area-netlists cell-area-negative

unit-area: kit
	$(MAKE) --no-print-directory -j $(UNIT_JOBS) unit-area-netlists
	$(CELL_AREA) $(addprefix --blackbox pna_,$(UNIT_NAMES)) --total pna --json $(UNIT_AREA)/area.json \
	  $(foreach unit,$(UNIT_NAMES) glue pna,$(unit)=$(UNIT_AREA)/$(unit).v) > $(UNIT_AREA)/area.txt \
	  || (cat $(UNIT_AREA)/area.txt; false)
	@cat $(UNIT_AREA)/area.txt

unit-area-netlists: $(UNIT_NETLISTS)

$(UNIT_AREA)/%.v: $(UNIT_INPUTS)
	@mkdir -p $(UNIT_AREA)/logs
	$(UNIT_KIT_VIEWS) $(if $(filter $*,$(UNIT_TAPS)),PNA_UNIT_PARAMETERS=TAPS=24) \
	  $(call unit_area_run,pna_$*,$@,$(RTL_FILES)) > $(UNIT_AREA)/logs/$*.log 2>&1 || (tail -20 $(UNIT_AREA)/logs/$*.log; false)

$(UNIT_AREA)/glue.v: $(UNIT_INPUTS)
	@mkdir -p $(UNIT_AREA)/logs
	$(UNIT_KIT_VIEWS) PNA_UNIT_BLACKBOXES="$(addprefix pna_,$(UNIT_NAMES))" \
	  $(call unit_area_run,pna,$@,$(RTL_FILES)) > $(UNIT_AREA)/logs/glue.log 2>&1 || (tail -20 $(UNIT_AREA)/logs/glue.log; false)

$(UNIT_AREA)/pna.v: $(UNIT_INPUTS)
	@mkdir -p $(UNIT_AREA)/logs
	rm -rf $(UNIT_AREA)/stages
	$(UNIT_KIT_VIEWS) $(call synth_run,$@,$(UNIT_AREA)/stages,$(RTL_FILES)) > $(UNIT_AREA)/logs/pna.log 2>&1 \
	  || (tail -20 $(UNIT_AREA)/logs/pna.log; false)

# A cell that no LEF holds, an empty netlist and a missing one must each fail the count.
CELL_AREA_NEGATIVE := $(BUILD)/cell_area_negative

cell-area-negative:
	@mkdir -p $(CELL_AREA_NEGATIVE)
	$(CELL_AREA) tests/cases/cell_area_good.v > $(CELL_AREA_NEGATIVE)/good.log
	grep -qE "cell_area_good\.v +6 +2 " $(CELL_AREA_NEGATIVE)/good.log
	! $(CELL_AREA) tests/cases/cell_area_unknown_cell.v > $(CELL_AREA_NEGATIVE)/unknown.log
	grep -q "cell sg13g2_nand7_1 is in no LEF" $(CELL_AREA_NEGATIVE)/unknown.log
	! $(CELL_AREA) tests/cases/cell_area_empty.v > $(CELL_AREA_NEGATIVE)/empty.log
	grep -q "no standard cell in cell_area_empty" $(CELL_AREA_NEGATIVE)/empty.log
	! $(CELL_AREA) $(CELL_AREA_NEGATIVE)/missing.v > $(CELL_AREA_NEGATIVE)/missing.log
	grep -q "missing.v: No such file" $(CELL_AREA_NEGATIVE)/missing.log
	@echo "cell-area-negative: the unknown cell, the empty netlist and the missing one failed as they must"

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
	signoff run $(CONFIG) --early $(BUILD)/place.def --out build/signoff/early

# ------------------------------------------------------------------
# Floorplan and scan checks
# ------------------------------------------------------------------

FLOW_SETTINGS   = flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/place.tcl flow/clock.tcl flow/route.tcl
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --netlist $(BUILD)/synth.v --lef $(CELL_LEF) $(SRAM_LEFS)

# The spares' share of the routed cell area is given when FLOORPLAN_ROUTED names the routed DEF.
FLOORPLAN_ROUTED ?=

check-floorplan: $(BUILD)/place.def
	$(CHECK_FLOORPLAN) --def $(BUILD)/place.def --settings $(FLOW_SETTINGS) \
	  $(if $(FLOORPLAN_ROUTED),--routed $(FLOORPLAN_ROUTED))

# Each bad input must fail with the fault that it carries.
check-floorplan-negative: $(BUILD)/place.def
	sed -f tests/cases/floorplan_turned_sram.sed $(BUILD)/place.def > $(BUILD)/turned_sram.def
	! $(CHECK_FLOORPLAN) --def $(BUILD)/turned_sram.def --settings $(FLOW_SETTINGS) > $(BUILD)/logs/turned_sram.log
	grep -q "bank2.u_sram has orientation E" $(BUILD)/logs/turned_sram.log
	grep -q "window.u_sram has no halo" $(BUILD)/logs/turned_sram.log
	grep -q "m_axis_tvalid at y .* outside the middle band" $(BUILD)/logs/turned_sram.log
	! $(CHECK_FLOORPLAN) --def $(BUILD)/place.def --settings flow/floorplan.tcl tests/cases/routing_above_metal5.tcl > $(BUILD)/logs/routing_above_metal5.log
	grep -q "routing layer TopMetal1 is outside Metal1 to Metal5" $(BUILD)/logs/routing_above_metal5.log
	! $(CHECK_FLOORPLAN) --def $(BUILD)/place.def --settings flow/floorplan.tcl tests/cases/repair_size_down.tcl \
	  > $(BUILD)/logs/repair_size_down.log
	grep -q "repair_size_down.tcl: repair_timing may size cells down" $(BUILD)/logs/repair_size_down.log
	sed -f tests/cases/floorplan_moved_outline.sed $(BUILD)/place.def > $(BUILD)/moved_outline.def
	! $(CHECK_FLOORPLAN) --def $(BUILD)/moved_outline.def --settings $(FLOW_SETTINGS) > $(BUILD)/logs/moved_outline.log
	grep -q "die area .* is over the goal" $(BUILD)/logs/moved_outline.log
	grep -q "die .* differs from the planned outline" $(BUILD)/logs/moved_outline.log
	grep -q "core .* differs from the planned core" $(BUILD)/logs/moved_outline.log
	sed -f tests/cases/floorplan_swapped_data.sed $(BUILD)/place.def > $(BUILD)/swapped_data.def
	! cmp -s $(BUILD)/place.def $(BUILD)/swapped_data.def
	! $(CHECK_FLOORPLAN) --def $(BUILD)/swapped_data.def --settings $(FLOW_SETTINGS) > $(BUILD)/logs/swapped_data.log
	grep -q "m_axis_tdata\[21\] stands where m_axis_tdata\[20\] belongs" $(BUILD)/logs/swapped_data.log
	$(PYTHON) tests/cases/spare_cluster_removed.py $(BUILD)/place.def $(BUILD)/spare_removed.def
	! $(CHECK_FLOORPLAN) --def $(BUILD)/spare_removed.def --settings $(FLOW_SETTINGS) > $(BUILD)/logs/spare_removed.log
	grep -q "spares: standard cell .* from the nearest spare cluster, over 150" $(BUILD)/logs/spare_removed.log
	sed -f tests/cases/floorplan_narrow_channel.sed $(BUILD)/place.def > $(BUILD)/narrow_channel.def
	! $(CHECK_FLOORPLAN) --def $(BUILD)/narrow_channel.def --settings $(FLOW_SETTINGS) > $(BUILD)/logs/narrow_channel.log
	grep -q "lower row: channel of 40.00 um, derived 60 um" $(BUILD)/logs/narrow_channel.log
	@echo "check-floorplan-negative: the seven bad inputs failed as they must"

# Cell density and global-route overflow of each floorplan zone, on the placement unless ZONE_DEF names a stage
ZONE_DEF ?= $(BUILD)/place.def

zones: $(ZONE_DEF) scripts/zone_report.tcl
	@mkdir -p $(BUILD)/reports
	PNA_DEF=$(ZONE_DEF) PNA_REPORTS=$(BUILD)/reports $(call layout_run,scripts/zone_report.tcl,$(BUILD)/logs/zones.log) \
	  > /dev/null || (tail -20 $(BUILD)/logs/zones.log; false)
	@sed -n '1,/^$$/p' $(BUILD)/reports/zones.rpt
	@tail -1 $(BUILD)/reports/zones.rpt

# The zones follow the three SRAM rows of the floorplan, so a placement with two rows must fail.
zones-negative: $(ZONE_DEF) scripts/zone_report.tcl
	@mkdir -p $(BUILD)/zones_negative
	sed -f tests/cases/zones_two_rows.sed $(ZONE_DEF) > $(BUILD)/zones_negative/two_rows.def
	! cmp -s $(ZONE_DEF) $(BUILD)/zones_negative/two_rows.def
	! PNA_DEF=$(BUILD)/zones_negative/two_rows.def PNA_REPORTS=$(BUILD)/zones_negative \
	  $(call layout_run,scripts/zone_report.tcl,$(BUILD)/zones_negative/zones.log) > /dev/null
	grep -q "zone_report: FAIL 2 SRAM rows found, 3 expected" $(BUILD)/zones_negative/zones.log
	@echo "zones-negative: the placement with two SRAM rows failed as it must"

# A supply pin taken off its net and outputs without delays must each fail the placement checks.
check-place-negative: $(BUILD)/place.def
	sed -f tests/cases/sdc_no_marker_delay.sed constraints/pna_func.sdc > $(BUILD)/no_marker_delay.sdc
	PNA_BUILD=$(BUILD) PNA_BAD_SDC=$(BUILD)/no_marker_delay.sdc \
	  $(call layout_run,flow/checks_negative.tcl,$(BUILD)/logs/checks_negative.log) > /dev/null \
	  || (tail -20 $(BUILD)/logs/checks_negative.log; false)
	grep -q "checks_negative: checks: 1 supply pins on no net" $(BUILD)/logs/checks_negative.log
	grep -qi "checks_negative: checks: .*unconstrained endpoint" $(BUILD)/logs/checks_negative.log
	@echo "check-place-negative: both bad inputs failed as they must"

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
# Metal revision in the netlist
# ------------------------------------------------------------------

# The 16 revision ties and the eight bit nets that the status record reads, and the revision that the ties give.
# REVISION_NETLIST names another flat netlist, such as $(BUILD)/final.v.
REVISION_NETLIST ?= $(BUILD)/synth.v
REVISION_EXPECT  ?= 0x00
CHECK_REVISION    = $(PYTHON) scripts/check_revision.py $(addprefix --lib ,$(SLOW_LIBS))
REVISION_NEGATIVE = $(BUILD)/revision_negative

.PHONY: revision-check revision-check-negative

revision-check: $(REVISION_NETLIST)
	$(CHECK_REVISION) --netlist $(REVISION_NETLIST) --expect $(REVISION_EXPECT)

# Bit 3 read as a constant must fail. Bit 0 moved to its tie-high must read 0x01, and fail against 0x00.
revision-check-negative: $(BUILD)/synth.v
	@mkdir -p $(REVISION_NEGATIVE)
	sed -f tests/cases/revision_folded.sed $(BUILD)/synth.v > $(REVISION_NEGATIVE)/folded.v
	! cmp -s $(BUILD)/synth.v $(REVISION_NEGATIVE)/folded.v
	! $(CHECK_REVISION) --netlist $(REVISION_NEGATIVE)/folded.v --expect $(REVISION_EXPECT) > $(REVISION_NEGATIVE)/folded.log
	grep -q "check_revision: FAIL constant 1'b0 at .*, where a tie cell's net belongs" $(REVISION_NEGATIVE)/folded.log
	grep -q "check_revision: FAIL bit 3: no load beyond the ties of its pair" $(REVISION_NEGATIVE)/folded.log
	sed -f tests/cases/revision_moved.sed $(BUILD)/synth.v > $(REVISION_NEGATIVE)/moved.v
	$(CHECK_REVISION) --netlist $(REVISION_NEGATIVE)/moved.v --expect 0x01 > $(REVISION_NEGATIVE)/moved_01.log \
	  || (cat $(REVISION_NEGATIVE)/moved_01.log; false)
	! $(CHECK_REVISION) --netlist $(REVISION_NEGATIVE)/moved.v --expect 0x00 > $(REVISION_NEGATIVE)/moved_00.log
	grep -q "check_revision: FAIL metal revision 0x01, expected 0x00" $(REVISION_NEGATIVE)/moved_00.log
	! $(CHECK_REVISION) --netlist $(REVISION_NEGATIVE)/missing.v --expect 0x00 > $(REVISION_NEGATIVE)/missing.log
	grep -q "check_revision: FAIL cannot read $(REVISION_NEGATIVE)/missing.v" $(REVISION_NEGATIVE)/missing.log
	@echo "revision-check-negative: the folded bit, the moved bit against 0x00 and the missing netlist failed as they must"

# ------------------------------------------------------------------
# CORDIC register widths
# ------------------------------------------------------------------

CORDIC_X_BITS := $(shell sed -n 's/^ *localparam int X_WIDTH *= *\([0-9]*\);.*/\1/p' rtl/pna_cordic.sv)
CORDIC_Y_BITS := $(shell sed -n "s/^ *localparam int Y_WIDTH \[STAGES\] = '{\(.*\)};.*/\1/p" rtl/pna_cordic.sv | tr -d ' ')

$(BUILD)/cordic_bounds: scripts/cordic_bounds.c
	@mkdir -p $(@D)
	$(CC) -O2 -o $@ $<

# Every one of the 2^32 input vectors, in THREADS workers
cordic-bounds: $(BUILD)/cordic_bounds
	$< '$(CORDIC_X_BITS)' '$(CORDIC_Y_BITS)' $(THREADS)

# The last y one bit narrower than the RTL must fail, and so must x one bit narrower
cordic-bounds-negative: $(BUILD)/cordic_bounds
	@mkdir -p $(BUILD)/logs
	! $< '$(CORDIC_X_BITS)' "$$(echo '$(CORDIC_Y_BITS)' | awk -F, -v OFS=, '{ $$NF = $$NF - 1; print }')" \
	  $(THREADS) > $(BUILD)/logs/cordic_bounds_y.log
	grep -q "^       6 .*DOES NOT FIT" $(BUILD)/logs/cordic_bounds_y.log
	grep -q "FAIL 1 registers too narrow" $(BUILD)/logs/cordic_bounds_y.log
	! $< $$(($(CORDIC_X_BITS) - 1)) '$(CORDIC_Y_BITS)' $(THREADS) > $(BUILD)/logs/cordic_bounds_x.log
	grep -q "FAIL 7 registers too narrow" $(BUILD)/logs/cordic_bounds_x.log
	@echo "cordic-bounds-negative: the narrowed widths failed as they must"

# ------------------------------------------------------------------
# Units against release 1.0.1
# ------------------------------------------------------------------

# Only units whose registers still pair with the release's are proved here. The CORDIC, the tracker and the
# correlator are not, because the equivalence tool finds no relation between their registers and gives no answer.
FRONT_END_RELEASE := 73e6074
FRONT_END_SOURCES := $(BUILD)/front_end_release

# Run name, unit, its files in the repository, design sources (the files themselves when not given), reference
# wrappers, design wrappers (the reference wrappers when not given)
front_end_proof = mkdir -p $(FRONT_END_SOURCES)/$(1) && \
                  $(foreach file,$(3),git show $(FRONT_END_RELEASE):$(file) > $(FRONT_END_SOURCES)/$(1)/$(notdir $(file)) &&) \
                  $(unit_proof) --unit $(2) --work $(BUILD)/front_end_proofs/$(1) \
                  --reference $(addprefix $(FRONT_END_SOURCES)/$(1)/,$(notdir $(3))) $(5) --design $(or $(4),$(3)) \
                  $(or $(6),$(5))

# The burst estimator's outputs differ from the release's while est_valid is low, so they are compared under
# est_valid, as the tracker reads them. The release's estimator has no scan_en, so the design side has a wrapper
# of its own that holds it low. The design side is release 5.0's estimator (commit 4304467): from release 5.1 on,
# an estimate whose runs have ended is no longer cut by the next report, so it differs from release 1.0.1's.
FRONT_END_DESIGN = 4304467
FRONT_END_BURST  = rtl/pna_clock_gate.sv
FRONT_END_MASK   = tests/cases/unit_proof_burst_masked.sv
FRONT_END_GATED  = tests/proofs/pna_burst_masked_design.sv
FRONT_END_OWN    = $(FRONT_END_SOURCES)/release_50/pna_burst.sv

$(FRONT_END_OWN): FORCE
	@mkdir -p $(@D)
	git show $(FRONT_END_DESIGN):rtl/pna_burst.sv > $@

front-end-proofs: $(FRONT_END_OWN)
	$(call front_end_proof,pna_burst_masked,pna_burst_masked,rtl/pna_burst.sv,$(FRONT_END_BURST) $(FRONT_END_OWN), \
	  $(FRONT_END_MASK),$(FRONT_END_GATED))

# A burst estimator with its phase centre moved must be refuted
front-end-proofs-negative: $(FRONT_END_OWN)
	@mkdir -p $(BUILD)/logs $(BUILD)/front_end_proofs/visible
	sed -f tests/cases/unit_proof_burst_visible.sed $(FRONT_END_OWN) > $(BUILD)/front_end_proofs/visible/pna_burst.sv
	! cmp -s $(FRONT_END_OWN) $(BUILD)/front_end_proofs/visible/pna_burst.sv
	! ($(call front_end_proof,pna_burst_visible,pna_burst_masked,rtl/pna_burst.sv,$(FRONT_END_BURST) \
	  $(BUILD)/front_end_proofs/visible/pna_burst.sv,$(FRONT_END_MASK),$(FRONT_END_GATED))) \
	  > $(BUILD)/logs/front_end_proofs_negative.log
	grep -q "^unit proof pna_burst_masked: DIFFERENT$$" $(BUILD)/logs/front_end_proofs_negative.log
	@echo "front-end-proofs-negative: the moved phase centre was refuted as it must"

# ------------------------------------------------------------------
# Mutants that change no output
# ------------------------------------------------------------------

# Name, mutated file, unit, unit sources beyond design.json, check (none for the Yosys and ABC proof), time-out
mutant_proof = $(PYTHON) scripts/mutant_proof.py --name $(1) --sed tests/cases/mutant_$(1).sed --file $(2) --unit $(3) \
               $(foreach source,$(4),--extra $(source)) --work $(BUILD)/mutant_proofs/$(1) $(if $(5),--check '$(5)') \
               $(if $(6),--timeout $(6))

# The estimate path's proof took 28 s before the clock gates and used up 600 s beside other runs with them, and
# its check ran past the script's 900 s in CI on a loaded machine, so the script waits for the whole budget.
# Each proof has a target of its own, so that make -j runs them side by side.
MUTANT_PROOFS = power_sequence burst_est_valid fft_run_start tracker_record_first

.PHONY: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proof-power_sequence:
	$(call mutant_proof,power_sequence,rtl/pna_power.sv,pna_power,,$(unit_proof))

mutant-proof-burst_est_valid:
	$(call mutant_proof,burst_est_valid,rtl/pna_burst.sv,pna_estimate_path,tests/mutants/pna_estimate_path.sv, \
	  $(unit_proof) --budget 1800,2400)

mutant-proof-fft_run_start:
	$(call mutant_proof,fft_run_start,rtl/pna_fft.sv,pna_fft)

mutant-proof-tracker_record_first:
	$(call mutant_proof,tracker_record_first,rtl/pna_tracker.sv,pna_record_path,tests/mutants/pna_record_path.sv)

# The header sequence one too high must fail both proofs, a buffer address without reset, which shows from the
# first cycle, the check's, and readout entries that all load on every push, behind their clock gates, the Yosys
# and ABC proof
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
	! $(call mutant_proof,readout_entry_enable_visible,rtl/pna_readout.sv,pna_readout) > $(MUTANT_NEGATIVE)/entry_enable.log
	grep -q "readout_entry_enable_visible: gate: 5 clock gates taken as load enables" $(MUTANT_NEGATIVE)/entry_enable.log
	grep -q "readout_entry_enable_visible: FAIL not equivalent" $(MUTANT_NEGATIVE)/entry_enable.log
	@echo "mutant-proofs-negative: the visible mutants failed as they must"

# ------------------------------------------------------------------
# Restructured units against release 1.0.1
# ------------------------------------------------------------------

# The FFT and power units send the same words at the same cycles as at release 1.0.1. Its sources are taken
# from its commit and compared with the current ones from reset, and only exit 0 is a proof. The power unit is
# compared inside a wrapper that gives it bins at most every second cycle, as the FFT does.
RELEASE_101    := 73e6074
RELEASE_PROOFS := $(BUILD)/release_proofs

# Unit, sources, wrapper sources given to both sides
release_proof = rm -rf $(RELEASE_PROOFS)/$(1) && mkdir -p $(RELEASE_PROOFS)/$(1)/reference && \
                $(foreach source,$(2),git show $(RELEASE_101):$(source) > $(RELEASE_PROOFS)/$(1)/reference/$(notdir $(source)) &&) \
                $(unit_proof) --unit $(1) --work $(RELEASE_PROOFS)/$(1)/work \
                --reference $(addprefix $(RELEASE_PROOFS)/$(1)/reference/,$(notdir $(2))) $(3) --design $(2) $(3) \
                > $(RELEASE_PROOFS)/$(1).log; status=$$?; cat $(RELEASE_PROOFS)/$(1).log; exit $$status

.PHONY: release-proofs release-proof-power release-proof-fft

release-proofs: release-proof-power release-proof-fft

release-proof-power:
	@mkdir -p $(RELEASE_PROOFS)
	$(call release_proof,pna_power_spaced,rtl/pna_multiplier.sv rtl/pna_power.sv,tests/proofs/pna_power_spaced.sv)

release-proof-fft:
	@mkdir -p $(RELEASE_PROOFS)
	$(call release_proof,pna_fft,rtl/pna_multiplier.sv rtl/pna_fft.sv)

# ------------------------------------------------------------------
# Crossings of the synthesized netlist
# ------------------------------------------------------------------

# The crossings check of the configuration on the synthesized netlist, before any layout: a copy of the
# configuration in the build folder names the netlist's DEF, and the committed one is left as it is.
CROSSINGS_SYNTH = $(BUILD)/crossings_synth

crossings-synth: $(BUILD)/synth.v
	@mkdir -p $(CROSSINGS_SYNTH) $(BUILD)/logs
	PNA_NETLIST=$(BUILD)/synth.v PNA_DEF=$(CROSSINGS_SYNTH)/synth.def $(call report_run,scripts/netlist_def.tcl) \
	  > $(BUILD)/logs/netlist_def.log 2>&1 || (tail -20 $(BUILD)/logs/netlist_def.log; false)
	sed -e 's#^synth = .*#synth = "$(BUILD)/synth.v"\ndef   = "$(CROSSINGS_SYNTH)/synth.def"#' -e '/^def   = /d' \
	  -e '/^gds   = /d' -e 's#^include = #name = "$(LEVEL)"\ninclude = #' $(CONFIG) > $(CROSSINGS_SYNTH)/$(LEVEL).toml
	signoff run $(CROSSINGS_SYNTH)/$(LEVEL).toml --only crossings --out build/signoff/crossings-synth -v

# ------------------------------------------------------------------
# Units of release 2.0 against release 1.0.1
# ------------------------------------------------------------------

UNIT_PROOFS    = $(BUILD)/unit_proofs

# Name, unit, release 1.0.1 sources, release 2.0 sources. Each side is wrapped in tests/proofs, which holds the
# inputs to what the rest of the block can send. The decimator comes last, because its shared stage word has no
# partner in release 1.0.1 and the proof has given no answer within its budget.
unit_equal = mkdir -p $(UNIT_PROOFS)/reference && \
             $(foreach file,$(3),git show $(RELEASE_101):$(file) > $(UNIT_PROOFS)/reference/$(notdir $(file)) &&) \
             $(unit_proof) --unit $(2)_proof --work $(UNIT_PROOFS)/$(1) \
             --reference $(addprefix $(UNIT_PROOFS)/reference/,$(notdir $(3))) tests/proofs/$(2)_reference.sv \
             --design $(4) tests/proofs/$(2)_design.sv

# The decimator's proof ends without an answer (exit 2), which fails the target, so unit-proofs stays out of ci.
.PHONY: unit-proof-readout unit-proof-fifo unit-proof-decimator

unit-proofs: unit-proof-readout unit-proof-fifo unit-proof-decimator

unit-proof-readout:
	$(call unit_equal,readout,pna_readout,rtl/pna_readout.sv,rtl/pna_clock_gate.sv rtl/pna_readout.sv)

unit-proof-fifo:
	$(call unit_equal,fifo,pna_async_fifo,rtl/pna_sync.sv rtl/pna_async_fifo.sv, \
	  rtl/pna_sync.sv rtl/pna_clock_gate.sv rtl/pna_async_fifo.sv)

unit-proof-decimator: unit-proof-readout unit-proof-fifo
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
	grep -q "^unit proof pna_readout_proof: DIFFERENT$$" $(BUILD)/logs/unit_proofs_negative.log
	@echo "unit-proofs-negative: the readout without its sign copies failed as it must"

# ------------------------------------------------------------------
# Gated units of release 5.0 against release 4.0
# ------------------------------------------------------------------

# Each unit that release 5.0 gives clock gates is proved against its own RTL of release 4.0, both from reset,
# with scan_en held low by the design wrappers in tests/proofs. Both sides are read from their release commits,
# since release 5.1 changes the function of several of these units.
GATED_RELEASE := bea2dbf
GATED_DESIGN  := 4304467
GATED_PROOFS   = $(BUILD)/gated_proofs

# Name, unit, release 4.0 sources, release 5.0 sources, and the reference wrapper where it is not the unit's own.
# Each proof takes its sources from folders of its own, so that several run side by side. A design source that
# lies outside rtl/ is taken from the working tree.
gated_source = $(if $(filter rtl/%,$(1)),git show $(GATED_DESIGN):$(1) > $(2)/$(notdir $(1)),cp $(1) $(2)/$(notdir $(1)))
gated_equal = rm -rf $(GATED_PROOFS)/$(1) && mkdir -p $(GATED_PROOFS)/$(1)/reference $(GATED_PROOFS)/$(1)/design && \
              $(foreach file,$(3),git show $(GATED_RELEASE):$(file) > $(GATED_PROOFS)/$(1)/reference/$(notdir $(file)) &&) \
              $(foreach file,$(4),$(call gated_source,$(file),$(GATED_PROOFS)/$(1)/design) &&) \
              $(unit_proof) --unit $(2)_proof --work $(GATED_PROOFS)/$(1)/work $(GATED_BUDGET) \
              --reference $(addprefix $(GATED_PROOFS)/$(1)/reference/,$(notdir $(3))) \
              $(or $(5),tests/proofs/$(2)_reference.sv) \
              --design $(addprefix $(GATED_PROOFS)/$(1)/design/,$(notdir $(4))) tests/proofs/$(2)_design.sv \
              > $(GATED_PROOFS)/$(1).log; status=$$?; cat $(GATED_PROOFS)/$(1).log; exit $$status

# Units with gates of release 5.0
GATED_UNITS = tracker burst correlator regs ingress readout_host fft decimator

.PHONY: gated-proofs gated-proofs-negative $(addprefix gated-proof-,$(GATED_UNITS))

# The proofs synthesize on the updated kit, which PNA_SLOW_LIBS names
$(addprefix gated-proof-,$(GATED_UNITS)) gated-proofs-negative: | $(KIT_BUILD)/kit_update.log

gated-proofs: $(addprefix gated-proof-,$(GATED_UNITS))

gated-proof-tracker:
	$(call gated_equal,tracker,pna_tracker,rtl/pna_divider.sv rtl/pna_tracker.sv, \
	  rtl/pna_clock_gate.sv rtl/pna_divider.sv rtl/pna_tracker.sv)

gated-proof-burst:
	$(call gated_equal,burst,pna_burst,rtl/pna_burst.sv,rtl/pna_clock_gate.sv rtl/pna_burst.sv)

gated-proof-correlator:
	$(call gated_equal,correlator,pna_correlator,rtl/pna_correlator.sv,rtl/pna_clock_gate.sv rtl/pna_correlator.sv)

gated-proof-regs:
	$(call gated_equal,regs,pna_regs,rtl/pna_regs.sv,rtl/pna_clock_gate.sv rtl/pna_regs.sv)

gated-proof-ingress:
	$(call gated_equal,ingress,pna_ingress,rtl/pna_ingress.sv,rtl/pna_clock_gate.sv rtl/pna_ingress.sv)

gated-proof-readout_host:
	$(call gated_equal,readout_host,pna_readout_host,rtl/pna_readout_host.sv, \
	  rtl/pna_clock_gate.sv rtl/pna_readout_host.sv)

# The FFT's proof took about 8 minutes alone and ran out of the 600 s budget beside other runs.
gated-proof-fft: GATED_BUDGET = --budget 1800
gated-proof-fft:
	$(call gated_equal,fft,pna_fft,rtl/pna_multiplier.sv rtl/pna_fft.sv, \
	  rtl/pna_multiplier.sv rtl/pna_clock_gate.sv rtl/pna_fft.sv)

# Release 4.0's decimator already has the ports of release 5.0's, so its design wrapper serves both sides.
gated-proof-decimator:
	$(call gated_equal,decimator,pna_decimator,rtl/pna_multiplier.sv rtl/pna_clock_gate.sv rtl/pna_decimator.sv, \
	  rtl/pna_multiplier.sv rtl/pna_clock_gate.sv rtl/pna_decimator.sv,tests/proofs/pna_decimator_design.sv)

# The register block with the settings gate closed for good must fail its proof
GATED_MUTANT = $(GATED_PROOFS)/mutant/pna_regs.sv

gated-proofs-negative:
	@mkdir -p $(dir $(GATED_MUTANT)) $(BUILD)/logs
	git show $(GATED_DESIGN):rtl/pna_regs.sv > $(dir $(GATED_MUTANT))/release.sv
	sed -f tests/cases/gated_regs_settings_closed.sed $(dir $(GATED_MUTANT))/release.sv > $(GATED_MUTANT)
	! cmp -s $(dir $(GATED_MUTANT))/release.sv $(GATED_MUTANT)
	! ($(call gated_equal,negative,pna_regs,rtl/pna_regs.sv,rtl/pna_clock_gate.sv $(GATED_MUTANT))) \
	  > $(BUILD)/logs/gated_proofs_negative.log
	grep -q "^unit proof pna_regs_proof: DIFFERENT$$" $(BUILD)/logs/gated_proofs_negative.log
	@echo "gated-proofs-negative: the register block with its settings gate closed failed as it must"

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

picture: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/place.def scripts/picture.tcl
	PNA_DEF=$(BUILD)/place.def PNA_PICTURE=$@ $(call picture_run,scripts/picture.tcl) > $(BUILD)/logs/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/picture.log; false)

density-picture: $(BUILD)/density.png

$(BUILD)/density.png: $(BUILD)/place.def scripts/picture.tcl
	PNA_DEF=$(BUILD)/place.def PNA_PICTURE=$@ PNA_PICTURE_WIDTH=1000 PNA_HEATMAP="Placement Density" \
	  $(call picture_run,scripts/picture.tcl) > $(BUILD)/logs/density_picture.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/density_picture.log; false)

# The README's small picture, committed, from the latest layout stage, with each spare cluster boxed and numbered.
# The labels are drawn only in the GUI, so openroad runs with -gui. DOC_PICTURE and PICTURE_LOG move the picture
# and its log elsewhere.
LAYOUT_DEF  ?= $(BUILD)/place.def
DOC_PICTURE ?= doc/layout.png
PICTURE_LOG ?= $(BUILD)/logs/doc_picture.log

doc-picture: $(LAYOUT_DEF) scripts/picture.tcl
	@mkdir -p $(dir $(DOC_PICTURE) $(PICTURE_LOG))
	PNA_DEF=$(LAYOUT_DEF) PNA_PICTURE=$(DOC_PICTURE) PNA_PICTURE_WIDTH=900 PNA_PICTURE_SPARES=1 \
	  $(call picture_run,-gui scripts/picture.tcl) > $(PICTURE_LOG) 2>&1 || (tail -20 $(PICTURE_LOG); false)
	@grep -h '^picture: ' $(PICTURE_LOG)

# ------------------------------------------------------------------
# Clock trees, routing and final views
# ------------------------------------------------------------------

.PHONY: path-record clock route trim finish gds power-sources clock-report clock-report-negative hold-share hold-share-negative \
        check-banned check-banned-negative layout-check project-checks signoff

LAYOUT_TCL    = flow/setup.tcl flow/report.tcl constraints/pna_func.sdc constraints/pna_common.tcl $(KIT_VIEWS)
CLOCK_INPUTS  = $(BUILD)/place.odb flow/clock.tcl $(LAYOUT_TCL)
ROUTE_INPUTS  = $(BUILD)/clock.odb flow/route.tcl flow/clock_ndr.tcl flow/signal_ndr.tcl $(LAYOUT_TCL)
TRIM_INPUTS   = $(BUILD)/route.odb flow/trim.tcl $(LAYOUT_TCL)
FINISH_INPUTS = $(BUILD)/trim.odb flow/finish.tcl $(LAYOUT_TCL)

$(BUILD)/clock.md5: $(BUILD)/place.def FORCE
	$(call stamp,$(CLOCK_INPUTS))
$(BUILD)/route.md5: $(BUILD)/clock.def FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(BUILD)/trim.md5: $(BUILD)/route.def FORCE
	$(call stamp,$(TRIM_INPUTS))
$(BUILD)/final.md5: $(BUILD)/trim.def FORCE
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

# The register spread of clk is trimmed on the routed and extracted layout (flow/trim.tcl).
trim: $(BUILD)/trim.def

$(BUILD)/trim.def: $(BUILD)/trim.md5
	PNA_BUILD=$(BUILD) $(call layout_run,flow/trim.tcl,$(BUILD)/logs/trim.log) \
	  > /dev/null || (tail -30 $(BUILD)/logs/trim.log; false)
	@grep -h '^trim: ' $(BUILD)/logs/trim.log

finish: $(BUILD)/final.def

$(BUILD)/final.def: $(BUILD)/final.md5
	PNA_BUILD=$(BUILD) $(call layout_run,flow/finish.tcl,$(BUILD)/logs/finish.log) \
	  > /dev/null || (tail -30 $(BUILD)/logs/finish.log; false)
	@grep -h '^final: ' $(BUILD)/logs/finish.log

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.def scripts/merge_gds.py
	$(call gds_run,$(BUILD)/final.def,$@) > $(BUILD)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/logs/gds.log; false)
	@tail -1 $(BUILD)/logs/gds.log

# The kit's antenna deck counts a driver that only a higher metal joins and takes any diode as protection. A strict
# copy of it runs on the GDS (scripts/antenna_strict.py); it is not part of make signoff, since it takes about 11
# minutes. Its bad input is one gate on a 10,000 um2 Metal1 plate, which must fail.
.PHONY: antenna-strict antenna-strict-negative
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_STRICT    = $(PYTHON) scripts/antenna_strict.py --deck $(KIT_ANTENNA_DECK)

antenna-strict: $(BUILD)/final.gds
	$(ANTENNA_STRICT) --gds $(BUILD)/final.gds --top $(TOP) --work $(BUILD)/antenna_strict

antenna-strict-negative:
	@mkdir -p $(BUILD)/antenna_negative
	$(KLAYOUT_PY) tests/cases/antenna_plate.py $(CELL_GDS) $(BUILD)/antenna_negative/antenna_plate.gds
	! $(ANTENNA_STRICT) --gds $(BUILD)/antenna_negative/antenna_plate.gds --top antenna_plate \
	  --work $(BUILD)/antenna_negative > $(BUILD)/antenna_negative/result.txt
	cat $(BUILD)/antenna_negative/result.txt
	grep -q "^antenna_strict: Ant.b_Metal1: " $(BUILD)/antenna_negative/result.txt
	@echo "antenna-strict-negative: the gate on a large Metal1 plate failed as it must"

# ------------------------------------------------------------------
# Decap record
# ------------------------------------------------------------------

# The kit's DRC on rows of decap cells beside every master of the released layout, each run once more on plain fill
# as the control, which must be clean (integration notes Section 13). The control holds no cell alone, since a lone
# sg13g2_fill_1 breaks pSD.k of the extra rules and no placed row holds one. decap-drc-routed changes the fill of
# the routed layout to decap and checks a window of it and the Metal1 of the whole block. Both read build/pna5 as
# it stands and rebuild nothing. They are records, not part of make signoff or CI.
.PHONY: decap-drc decap-drc-routed decap-drc-negative
KIT_DRC       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DECAP         := build/decap
DECAP_THREADS ?= 4
DECAP_CELLS   := sg13g2_decap_4 sg13g2_decap_8
DECAP_FILLS   := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
DECAP_WINDOW  ?= 450 300 600 450
DECAP_ROW      = $(KLAYOUT_PY) scripts/decap_row.py --def $(BUILD)/final.def --cell-gds $(CELL_GDS)
DECAP_DRC      = $(KLAYOUT_PY) scripts/decap_drc.py --drc $(KIT_DRC) --mp $(DECAP_THREADS)

decap-drc:
	@mkdir -p $(DECAP)
	$(DECAP_ROW) --spacers $(DECAP_CELLS) --top decap_row --out $(DECAP)/decap_row.gds --alone
	$(DECAP_ROW) --spacers $(DECAP_FILLS) --top fill_row --out $(DECAP)/fill_row.gds
	$(DECAP_DRC) --gds $(DECAP)/decap_row.gds --top decap_row --label "decap row, main rules" --work $(DECAP)/decap_main
	$(DECAP_DRC) --gds $(DECAP)/fill_row.gds --top fill_row --label "fill row, main rules" --work $(DECAP)/fill_main \
	  --control
	$(DECAP_DRC) --gds $(DECAP)/decap_row.gds --top decap_row --label "decap row, main and extra rules" \
	  --work $(DECAP)/decap_extra --extra
	$(DECAP_DRC) --gds $(DECAP)/fill_row.gds --top fill_row --label "fill row, main and extra rules" \
	  --work $(DECAP)/fill_extra --extra --control
	@tail -qn 1 $(foreach run,decap_main fill_main decap_extra fill_extra,$(DECAP)/$(run)/summary.txt)

decap-drc-routed: LAYOUT_THREADS = $(DECAP_THREADS)
decap-drc-routed:
	@mkdir -p $(DECAP)/logs
	PNA_DB=$(BUILD)/route.odb PNA_DECAP_DEF=$(DECAP)/route_decap.def \
	  $(call layout_run,scripts/decap_fill.tcl,$(DECAP)/logs/decap_fill.log) > /dev/null \
	  || (tail -30 $(DECAP)/logs/decap_fill.log; false)
	@grep -h '^decap_fill: ' $(DECAP)/logs/decap_fill.log
	$(call gds_run,$(DECAP)/route_decap.def,$(DECAP)/route_decap.gds) > $(DECAP)/logs/gds_decap.log 2>&1 \
	  || (tail -20 $(DECAP)/logs/gds_decap.log; false)
	$(call gds_run,$(BUILD)/route.def,$(DECAP)/route_fill.gds) > $(DECAP)/logs/gds_fill.log 2>&1 \
	  || (tail -20 $(DECAP)/logs/gds_fill.log; false)
	$(DECAP_DRC) --gds $(DECAP)/route_decap.gds --top $(TOP) --window $(DECAP_WINDOW) \
	  --label "routed decap, window, main rules" --work $(DECAP)/routed_decap_window
	$(DECAP_DRC) --gds $(DECAP)/route_fill.gds --top $(TOP) --window $(DECAP_WINDOW) \
	  --label "routed fill, window, main rules" --work $(DECAP)/routed_fill_window --control
	$(DECAP_DRC) --gds $(DECAP)/route_decap.gds --top $(TOP) --table metal1 --mp 1 \
	  --label "routed decap, block, table metal1" --work $(DECAP)/routed_decap_metal1
	$(DECAP_DRC) --gds $(DECAP)/route_fill.gds --top $(TOP) --table metal1 --mp 1 \
	  --label "routed fill, block, table metal1" --work $(DECAP)/routed_fill_metal1 --control
	@tail -qn 1 $(foreach run,routed_decap_window routed_fill_window routed_decap_metal1 routed_fill_metal1, \
	  $(DECAP)/$(run)/summary.txt)

decap-drc-negative:
	@mkdir -p $(DECAP)/negative
	$(KLAYOUT_PY) tests/cases/decap_row_sliver.py $(CELL_GDS) $(DECAP)/negative/sliver.gds
	! $(DECAP_DRC) --gds $(DECAP)/negative/sliver.gds --top decap_row_sliver --label "sliver row" \
	  --work $(DECAP)/negative/sliver --control > $(DECAP)/negative/result.txt
	cat $(DECAP)/negative/result.txt
	grep -q "^decap_drc: sliver row: M1.b [0-9]* at sg13g2_fill_8 N | sg13g2_fill_8 N," $(DECAP)/negative/result.txt
	grep -q "^decap_drc: sliver row: FAIL control with" $(DECAP)/negative/result.txt
	@echo "decap-drc-negative: the fill row with Metal1 0.10 um from its rail failed as it must"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

HANDOFF          := $(BUILD)/handoff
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

# Abstract and Liberty come from the router's database. The corner SPEFs are extracted in openroad from the DEF,
# because the router has no adjust_rc, and each is written before the views of its corner, which are timed on it.
# pna.spef stays the flow's own nominal extraction. Mode shift has views at slow and fast alone.
.PHONY: handoff-negative handoff-derates

handoff: $(BUILD)/final.gds handoff-derates
	rm -rf $(HANDOFF) $(BUILD)/handoff_ideal
	@mkdir -p $(HANDOFF) $(BUILD)/logs $(BUILD)/handoff_ideal
	for corner in slow typ fast; do \
	  PNA_BUILD=$(BUILD) PNA_CORNER=$$corner PNA_HANDOFF=$(HANDOFF) \
	    $(call report_run,scripts/handoff_spef.tcl) > $(BUILD)/logs/handoff_spef_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/handoff_spef_$$corner.log; exit 1; }; \
	  modes=func; [ $$corner = typ ] || modes="func shift"; \
	  for mode in $$modes; do \
	    PNA_BUILD=$(BUILD) PNA_CORNER=$$corner PNA_MODE=$$mode PNA_HANDOFF=$(HANDOFF) PNA_SPEF=$(HANDOFF)/pna_$$corner.spef \
	      PNA_IDEAL=$(BUILD)/handoff_ideal $(call layout_run,flow/handoff.tcl,$(BUILD)/logs/handoff_$${mode}_$$corner.log) \
	      > /dev/null || { tail -20 $(BUILD)/logs/handoff_$${mode}_$$corner.log; exit 1; }; \
	    view=$$([ $$mode = func ] && echo pna_$$corner || echo pna_$${mode}_$$corner); \
	    $(RESET_ARCS) $(HANDOFF)/$$view.lib $(BUILD)/handoff_ideal/$$view.lib $(RESET_PORTS) \
	      > $(BUILD)/logs/reset_arcs_$$view.log || { cat $(BUILD)/logs/reset_arcs_$$view.log; exit 1; }; \
	  done; \
	done
	cp $(BUILD)/final.gds $(HANDOFF)/pna.gds
	cp $(BUILD)/final.v $(HANDOFF)/pna.v
	cp $(BUILD)/final.spef $(HANDOFF)/pna.spef
	cp $(BUILD)/final.odb $(HANDOFF)/pna.odb
	cp $(BUILD)/final.def $(HANDOFF)/pna.def
	$(PYTHON) scripts/spare_map.py --def $(BUILD)/final.def --lef $(CELL_LEF) --out $(HANDOFF)/pna_spares.txt
	$(MAKE) --no-print-directory handoff-sdc
	$(CHECK_HANDOFF) --design $(LEVEL) $(HANDOFF)
	$(COMPARE_VIEWS) --design $(LEVEL) --handoff $(HANDOFF) --netlist $(BUILD)/final.v --work $(BUILD)/compare_views
	$(MAKE) --no-print-directory check-handoff-sdc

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

# A copy of the hand-off without its abstract, with an empty slow SPEF and with the slow Liberty in place
# of the typical one must fail on those three views and leave no manifest. The copy is hard-linked, so each view
# is removed before it is replaced. A slow view timed on the nominal extraction must fail the comparison with the
# block on the slow SPEF, the empty SPEF must fail it as unmeasured, and a tolerance of 1 ps must fail on the
# typical view's interpolation bound and timer difference. The plain view given as the derated one must fail the
# writer's margin check, and reset arcs that keep the tree's credit must fail the move of the ideal-clock arcs.
handoff-negative: handoff-derates handoff-sdc-negative
	rm -rf $(HANDOFF_NEGATIVE)
	cp -al $(HANDOFF) $(HANDOFF_NEGATIVE)
	rm $(HANDOFF_NEGATIVE)/pna.lef $(HANDOFF_NEGATIVE)/pna_slow.spef $(HANDOFF_NEGATIVE)/pna_typ.lib
	touch $(HANDOFF_NEGATIVE)/pna_slow.spef
	cp $(HANDOFF)/pna_slow.lib $(HANDOFF_NEGATIVE)/pna_typ.lib
	! $(CHECK_HANDOFF) --design $(LEVEL) $(HANDOFF_NEGATIVE) > $(BUILD)/logs/handoff_negative.log
	grep -q "check_handoff: FAIL $(LEVEL) pna.lef is missing$$" $(BUILD)/logs/handoff_negative.log
	grep -q "check_handoff: FAIL $(LEVEL) pna_slow.spef is empty$$" $(BUILD)/logs/handoff_negative.log
	grep -q "check_handoff: FAIL $(LEVEL) pna_typ.lib lacks b'library (pna_typ)'" $(BUILD)/logs/handoff_negative.log
	grep -q "check_handoff: FAIL $(LEVEL): 3 of 17 views fail" $(BUILD)/logs/handoff_negative.log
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
	! $(COMPARE_VIEWS) --design $(LEVEL) --handoff $(HANDOFF_NEGATIVE)/nominal --spef-dir $(HANDOFF) --view pna_slow \
	  --netlist $(BUILD)/final.v --work $(HANDOFF_NEGATIVE)/compare_nominal > $(BUILD)/logs/compare_nominal.log
	grep -q "compare_views: FAIL $(LEVEL) pna_slow markers setup: model slack .* ns above the block's" \
	  $(BUILD)/logs/compare_nominal.log
	! $(COMPARE_VIEWS) --design $(LEVEL) --handoff $(HANDOFF_NEGATIVE) --view pna_slow \
	  --netlist $(BUILD)/final.v --work $(HANDOFF_NEGATIVE)/compare_empty > $(BUILD)/logs/compare_empty.log
	grep -q "compare_views: FAIL $(LEVEL) pna_slow: cannot measure: .*pna_slow.spef is missing or empty" \
	  $(BUILD)/logs/compare_empty.log
	! $(COMPARE_VIEWS) --design $(LEVEL) --handoff $(HANDOFF) --view pna_typ --tolerance 0.001 \
	  --netlist $(BUILD)/final.v --work $(HANDOFF_NEGATIVE)/compare_tight > $(BUILD)/logs/compare_tight.log
	grep -q "compare_views: FAIL $(LEVEL) pna_typ: interpolation bound .* whose derivation no longer holds" \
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

.PHONY: handoff-sdc check-handoff-sdc handoff-sdc-negative

# Each mode's constraints as the routed layout resolves them, so that the chip reads them without the
# project's files. The session reads the corner SPEFs of the hand-off folder, which must be written first.
handoff-sdc: $(BUILD)/final.def
	@mkdir -p $(HANDOFF) $(BUILD)/logs
	for mode in func shift; do \
	  PNA_BUILD=$(BUILD) PNA_MODE=$$mode PNA_HANDOFF=$(HANDOFF) \
	    $(call layout_run,flow/handoff_sdc.tcl,$(BUILD)/logs/handoff_sdc_$$mode.log) > /dev/null \
	    || { tail -20 $(BUILD)/logs/handoff_sdc_$$mode.log; exit 1; }; \
	  grep -h '^handoff_sdc: ' $(BUILD)/logs/handoff_sdc_$$mode.log; \
	done

# Each mode and corner of sign-off is timed twice on the hand-off netlist and SPEF, with the hand-off SDC alone
# and with the block's own constraints; the sessions run one thread each, THREADS at a time.
CHECK_HANDOFF_SDC = $(PYTHON) scripts/check_handoff_sdc.py --jobs $(THREADS) \
                    --run '$(OPENROAD) -exit -no_init -no_splash -threads 1 $(abspath scripts/check_handoff_sdc.tcl)'

# Build folder for the check, hand-off folder
check_handoff_sdc = $(CHECK_HANDOFF_SDC) --design $(LEVEL) --handoff $(2) --work $(1)/handoff_sdc_check/$(LEVEL) \
                    --config $(CONFIG) --libs "slow=$(SLOW_LIBS)" --libs "typ=$(TYP_LIBS)" --libs "fast=$(FAST_LIBS)"

check-handoff-sdc:
	rm -rf $(BUILD)/handoff_sdc_check/$(LEVEL)
	$(call check_handoff_sdc,$(BUILD),$(HANDOFF))

# The constraints as they stand, given as the hand-off SDC, source two files that the chip does not have.
HANDOFF_SDC_NEGATIVE := $(BUILD)/handoff_sdc_negative

handoff-sdc-negative:
	rm -rf $(HANDOFF_SDC_NEGATIVE)
	@mkdir -p $(HANDOFF_SDC_NEGATIVE)
	cp constraints/pna_func.sdc $(HANDOFF_SDC_NEGATIVE)/pna_func.sdc
	! $(call check_handoff_sdc,$(HANDOFF_SDC_NEGATIVE),$(HANDOFF)) \
	  --modes func --corners slow --sdc func=$(HANDOFF_SDC_NEGATIVE)/pna_func.sdc > $(HANDOFF_SDC_NEGATIVE)/check.log
	grep -q "check_handoff_sdc: FAIL $(LEVEL) func slow: the hand-off SDC runs source constraints/pna_common.tcl$$" \
	  $(HANDOFF_SDC_NEGATIVE)/check.log
	grep -q "check_handoff_sdc: FAIL $(LEVEL): 1 of 1 modes and corners fail" $(HANDOFF_SDC_NEGATIVE)/check.log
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

# ------------------------------------------------------------------
# Clock nets with and without the double-spacing rule
# ------------------------------------------------------------------

# Both layouts are routed, trimmed and finished from one clock-stage database, side by side on half the layout
# threads each, and their clock reports and clock wires are compared (flow/clock_ndr.tcl).
NDR_BUILD   ?= build/ndr
NDR_CLOCK   ?= $(BUILD)/clock.odb
NDR_THREADS := $(shell expr $(LAYOUT_THREADS) / 2)
NDR_COMPARE  = $(PYTHON) scripts/clock_ndr_compare.py

.PHONY: clock-ndr-compare clock-ndr-compare-negative

clock-ndr-compare: $(NDR_CLOCK)
	$(MAKE) --no-print-directory -j 2 $(NDR_BUILD)/without/clock_report.log $(NDR_BUILD)/with/clock_report.log
	$(NDR_COMPARE) without=$(NDR_BUILD)/without with=$(NDR_BUILD)/with > $(NDR_BUILD)/compare.txt \
	  || (cat $(NDR_BUILD)/compare.txt; false)
	@cat $(NDR_BUILD)/compare.txt

# The clock report exits 1 on a spread over its bound, which the comparison shows, so its status is not the stage's.
$(NDR_BUILD)/%/clock_report.log: override LAYOUT_THREADS := $(NDR_THREADS)
$(NDR_BUILD)/%/clock_report.log: override THREADS := $(NDR_THREADS)
$(NDR_BUILD)/%/clock_report.log: $(NDR_CLOCK) flow/route.tcl flow/clock_ndr.tcl flow/signal_ndr.tcl flow/trim.tcl flow/finish.tcl \
                                 scripts/clock_report.tcl $(LAYOUT_TCL)
	rm -rf $(@D)
	mkdir -p $(@D)/logs
	cp $(NDR_CLOCK) $(@D)/clock.odb
	for stage in route trim finish; do \
	  PNA_BUILD=$(@D) PNA_CLOCK_NDR=$(if $(filter with,$*),1,0) \
	    $(call layout_run,flow/$$stage.tcl,$(@D)/logs/$$stage.log) > /dev/null \
	    || { tail -30 $(@D)/logs/$$stage.log; exit 1; }; \
	done
	PNA_DEF=$(@D)/final.def PNA_SPEF=$(@D)/final.spef $(call report_run,scripts/clock_report.tcl) > $@.new 2>&1; \
	  mv $@.new $@

# A SPEF without the clk port, a net whose total differs from its caps and a clock report without its slow rows
# must each fail the comparison. Each bad layout is the layout without the rule, linked, with one file replaced.
NDR_NEGATIVE := $(NDR_BUILD)/negative

clock-ndr-compare-negative: $(NDR_BUILD)/without/clock_report.log
	rm -rf $(NDR_NEGATIVE)
	mkdir -p $(NDR_NEGATIVE)
	for case in no_port:final.spef total:final.spef no_spread:clock_report.log; do \
	  name=$${case%%:*}; file=$${case#*:}; \
	  cp -rs $(abspath $(NDR_BUILD)/without) $(NDR_NEGATIVE)/$$name; \
	  rm $(NDR_NEGATIVE)/$$name/$$file; \
	  sed -f tests/cases/clock_ndr_$$name.sed $(NDR_BUILD)/without/$$file > $(NDR_NEGATIVE)/$$name/$$file; \
	  ! cmp -s $(NDR_BUILD)/without/$$file $(NDR_NEGATIVE)/$$name/$$file || exit 1; \
	  ! $(NDR_COMPARE) without=$(NDR_BUILD)/without bad=$(NDR_NEGATIVE)/$$name > $(NDR_NEGATIVE)/$$name.log || exit 1; \
	done
	grep -q "0 nets hold the port clk" $(NDR_NEGATIVE)/no_port.log
	grep -q "differs from its caps" $(NDR_NEGATIVE)/total.log
	grep -q "no spread of clk at slow" $(NDR_NEGATIVE)/no_spread.log
	@echo "clock-ndr-compare-negative: the three bad layouts failed as they must"

hold-share: $(BUILD)/final.def
	$(PYTHON) scripts/hold_share.py $(BUILD)/final.def $(CELL_LEF) $(SRAM_LEFS)

hold-share-negative:
	@mkdir -p $(BUILD)/logs
	! $(PYTHON) scripts/hold_share.py tests/cases/hold_share_over.def $(CELL_LEF) > $(BUILD)/logs/hold_share_over.log
	grep -q "hold_share: FAIL 2 hold buffers" $(BUILD)/logs/hold_share_over.log
	! $(PYTHON) scripts/hold_share.py tests/cases/hold_share_broken.def $(CELL_LEF) > $(BUILD)/logs/hold_share_broken.log
	grep -q "sg13g2_nand2_9 of gate_0 is in no LEF" $(BUILD)/logs/hold_share_broken.log
	@echo "hold-share-negative: both bad inputs failed as they must"

# Banned cells of the updated kit, which the repair must not bring back
BANNED_CELLS    = $(PYTHON) scripts/banned_cells.py
BANNED_NEGATIVE = $(BUILD)/banned_negative
BANNED_DEF     ?= $(BUILD)/final.def

check-banned: $(BANNED_DEF)
	$(BANNED_CELLS) $(BANNED_DEF)

# A delay cell, a buffer at the banned drive, a broken count and a missing DEF must each fail.
check-banned-negative: $(BANNED_DEF)
	@mkdir -p $(BANNED_NEGATIVE)
	sed -f tests/cases/banned_delay_cell.sed $(BANNED_DEF) > $(BANNED_NEGATIVE)/delay_cell.def
	! $(BANNED_CELLS) $(BANNED_NEGATIVE)/delay_cell.def > $(BANNED_NEGATIVE)/delay_cell.log
	grep -q "banned_cells: 1 sg13g2_dlygate4sd3_1: " $(BANNED_NEGATIVE)/delay_cell.log
	grep -q "banned_cells: FAIL 1 banned instances" $(BANNED_NEGATIVE)/delay_cell.log
	sed -f tests/cases/banned_weak_buffer.sed $(BANNED_DEF) > $(BANNED_NEGATIVE)/weak_buffer.def
	! $(BANNED_CELLS) $(BANNED_NEGATIVE)/weak_buffer.def > $(BANNED_NEGATIVE)/weak_buffer.log
	grep -q "banned_cells: 1 sg13g2_buf_1: " $(BANNED_NEGATIVE)/weak_buffer.log
	grep -q "banned_cells: FAIL 1 banned instances" $(BANNED_NEGATIVE)/weak_buffer.log
	! $(BANNED_CELLS) tests/cases/banned_cells_broken.def > $(BANNED_NEGATIVE)/broken.log
	grep -q "COMPONENTS declares 3 and holds 2" $(BANNED_NEGATIVE)/broken.log
	! $(BANNED_CELLS) $(BANNED_NEGATIVE)/missing.def > $(BANNED_NEGATIVE)/missing.log
	grep -q "cannot read $(BANNED_NEGATIVE)/missing.def" $(BANNED_NEGATIVE)/missing.log
	@echo "check-banned-negative: the four bad inputs failed as they must"

project-checks: check-banned hold-share clock-report xcheck gate-nesting power-report
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ROUTED=$(BUILD)/final.def
	$(MAKE) --no-print-directory revision-check REVISION_NETLIST=$(BUILD)/final.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(BUILD)/final.v
	$(MAKE) --no-print-directory table-reset TABLE_RESET_CORNER=typ
	$(MAKE) --no-print-directory table-reset TABLE_RESET_CORNER=slow

# Slack, electrical and clock checks between layouts; RUN numbers the output folder.
RUN ?= 1

layout-check: $(BUILD)/final.def
	signoff run $(CONFIG) --only slack,electrical,clocks --out build/signoff/layout-$(RUN)

# Worst path of each class of the timing plan, at a stage: place (ideal clocks) or final (extracted)
STAGE ?= final

TCLSH ?= tclsh

path-classes: $(BUILD)/$(STAGE).def
	$(TCLSH) tests/cases/path_classes_order.tcl scripts/timing_classes.tcl > /dev/null
	PNA_STAGE=$(STAGE) PNA_BUILD=$(BUILD) $(call layout_run,flow/path_classes.tcl,$(BUILD)/logs/path_classes_$(STAGE).log) \
	  > /dev/null || (tail -20 $(BUILD)/logs/path_classes_$(STAGE).log; false)
	@cat $(BUILD)/reports/$(STAGE)_path_classes.rpt

# Path ends of several groups, listed with a better one first, must give up their worst. A copy of the choice
# that takes the timer's first path must fail the same cases.
PATH_ORDER = $(BUILD)/path_classes_negative

.PHONY: path-classes-negative

path-classes-negative:
	@mkdir -p $(PATH_ORDER)
	$(TCLSH) tests/cases/path_classes_order.tcl scripts/timing_classes.tcl > $(PATH_ORDER)/least.log
	sed -f tests/cases/path_classes_first.sed scripts/timing_classes.tcl > $(PATH_ORDER)/timing_classes.tcl
	! cmp -s scripts/timing_classes.tcl $(PATH_ORDER)/timing_classes.tcl
	! $(TCLSH) tests/cases/path_classes_order.tcl $(PATH_ORDER)/timing_classes.tcl > $(PATH_ORDER)/first.log
	grep -q "^path_classes_order: FAIL clk_path taken" $(PATH_ORDER)/first.log
	@cat $(PATH_ORDER)/first.log
	@echo "path-classes-negative: the first-path choice failed, and the least-slack choice passed"

# Failing setup endpoints by unit at a stage, slow corner
endpoint-units: $(BUILD)/$(STAGE).def
	PNA_STAGE=$(STAGE) PNA_BUILD=$(BUILD) $(call layout_run,flow/endpoint_units.tcl,$(BUILD)/logs/endpoint_units_$(STAGE).log) \
	  > /dev/null || (tail -20 $(BUILD)/logs/endpoint_units_$(STAGE).log; false)
	@cat $(BUILD)/reports/$(STAGE)_endpoint_units.rpt

# ------------------------------------------------------------------
# Coupling bound
# ------------------------------------------------------------------

# The routed layout is timed with its coupling capacitance grounded at 0, 1 and 2 times, and late at 2 with early
# at 0, in each mode of the sign-off, and the tables are joined into setup and hold bounds without timing windows.
# COUPLING_OUT takes tables and report out of the layout's folder. With COUPLING_REFERENCE, every net that couples
# more than there fails.
COUPLING_OUT       ?= $(BUILD)
COUPLING_REFERENCE ?=
COUPLING_MODES      = func shift
COUPLING_TABLES     = $(COUPLING_OUT)/coupling_bound
COUPLING_REPORT     = $(COUPLING_OUT)/reports/coupling_bound.rpt
COUPLING_LIST       = $(COUPLING_OUT)/reports/coupling_bound.endpoints
COUPLING_NEGATIVE   = $(COUPLING_OUT)/coupling_negative
COUPLING_COUNT      = $(COUPLING_OUT)/coupling_count
COUPLING_BOUND      = $(PYTHON) scripts/coupling_bound.py

# Sessions of flow/coupling_bound.tcl: SPEF, tables folder, log name, factors, mode. The tables of a mode go in a
# folder of their own.
coupling_sessions = for factor in $(4); do \
	  PNA_BUILD=$(BUILD) PNA_SPEF=$(1) PNA_COUPLING_FACTOR=$$factor PNA_COUPLING_MODE=$(5) PNA_COUPLING_OUT=$(2)/$(5) \
	    $(call layout_run,flow/coupling_bound.tcl,$(COUPLING_OUT)/logs/$(3)_$(5)_$$factor.log) > /dev/null \
	    || { tail -20 $(COUPLING_OUT)/logs/$(3)_$(5)_$$factor.log; exit 1; }; \
	done

.PHONY: coupling-bound coupling-bound-negative coupling-count-negative

# Tables of an earlier run are removed first, so that a mode that did not run cannot be read from them.
coupling-bound: $(BUILD)/final.def
	@mkdir -p $(COUPLING_OUT)/logs
	rm -rf $(COUPLING_TABLES) $(COUPLING_REPORT) $(COUPLING_LIST)
	$(foreach mode,$(COUPLING_MODES),$(call coupling_sessions,$(BUILD)/final.spef,$(COUPLING_TABLES),coupling_bound,0 1 2 split,$(mode)) &&) true
	$(COUPLING_BOUND) --tables $(COUPLING_TABLES) --spef $(BUILD)/final.spef --modes $(COUPLING_MODES) \
	  --report $(COUPLING_REPORT) $(if $(COUPLING_REFERENCE),--reference $(COUPLING_REFERENCE))
	$(foreach mode,$(COUPLING_MODES),grep -q "^Mode $(mode) " $(COUPLING_REPORT) &&) true

# One net of the worst setup path of mode func couples twice as much in a copy of the extraction. Against the
# original, the copy must fail naming that net alone, and the worst setup path through the net must lose about
# twice as much under the bound as in nominal timing. The original against itself must pass.
coupling-bound-negative: coupling-bound
	@mkdir -p $(COUPLING_NEGATIVE)
	$(PYTHON) tests/cases/coupling_double_net.py $(BUILD)/final.spef $(COUPLING_TABLES)/func/factor_2.path \
	  $(COUPLING_NEGATIVE)/doubled.spef > $(COUPLING_NEGATIVE)/doubled.log
	export PNA_COUPLING_THROUGH="$$(sed -n 's/^coupling_double_net: driver //p' $(COUPLING_NEGATIVE)/doubled.log)"; \
	  test -n "$$PNA_COUPLING_THROUGH" \
	  && $(call coupling_sessions,$(BUILD)/final.spef,$(COUPLING_NEGATIVE)/original,coupling_original,0 1 2,func) \
	  && $(call coupling_sessions,$(COUPLING_NEGATIVE)/doubled.spef,$(COUPLING_NEGATIVE)/doubled,coupling_doubled,0 1 2 split,func)
	$(COUPLING_BOUND) --tables $(COUPLING_TABLES) --spef $(BUILD)/final.spef --modes $(COUPLING_MODES) \
	  --reference $(BUILD)/final.spef --report $(COUPLING_NEGATIVE)/original.rpt > $(COUPLING_NEGATIVE)/original.log
	! $(COUPLING_BOUND) --tables $(COUPLING_NEGATIVE)/doubled --spef $(COUPLING_NEGATIVE)/doubled.spef --modes func \
	  --reference $(BUILD)/final.spef --baseline $(COUPLING_NEGATIVE)/original --report $(COUPLING_NEGATIVE)/doubled.rpt \
	  > $(COUPLING_NEGATIVE)/check.log 2>&1
	net=$$(sed -n 's/^coupling_double_net: net \([^ ]*\) .*/\1/p' $(COUPLING_NEGATIVE)/doubled.log); \
	  test -n "$$net" && grep -qF "coupling_bound: net $$net couples" $(COUPLING_NEGATIVE)/check.log
	grep -q "^coupling_bound: 1 of [0-9]* nets couple more than in" $(COUPLING_NEGATIVE)/check.log
	grep -q ", as expected for coupling counted twice" $(COUPLING_NEGATIVE)/doubled.rpt
	@cat $(COUPLING_NEGATIVE)/doubled.log
	@grep -A1 "The bound lost" $(COUPLING_NEGATIVE)/doubled.rpt
	@echo "coupling-bound-negative: the doubled net failed the comparison, and the original passed"

# The report's class counts against copies of their inputs gone wrong: the list of failing endpoints with one
# class entry dropped, the same list with an endpoint counted twice, and the tables of mode func with one class row
# taken out of every factor. Each must fail, and the list as written must pass.
coupling-count-negative: coupling-bound
	@mkdir -p $(COUPLING_COUNT)
	$(COUPLING_BOUND) --recount $(COUPLING_LIST) --report $(COUPLING_REPORT) --modes $(COUPLING_MODES) \
	  > $(COUPLING_COUNT)/written.log
	$(PYTHON) tests/cases/coupling_class_count.py list $(COUPLING_LIST) $(COUPLING_COUNT) > $(COUPLING_COUNT)/lists.log
	! $(COUPLING_BOUND) --recount $(COUPLING_COUNT)/dropped.endpoints --report $(COUPLING_REPORT) \
	  --modes $(COUPLING_MODES) > $(COUPLING_COUNT)/dropped.log
	name=$$(sed -n 's/^coupling_class_count: dropped \([^ ]*\) .*/\1/p' $(COUPLING_COUNT)/lists.log); \
	  test -n "$$name" && grep -q "^coupling_bound: mode [a-z]* setup bound: $$name stated as" $(COUPLING_COUNT)/dropped.log
	! $(COUPLING_BOUND) --recount $(COUPLING_COUNT)/doubled.endpoints --report $(COUPLING_REPORT) \
	  --modes $(COUPLING_MODES) > $(COUPLING_COUNT)/doubled.log
	grep -q "^coupling_bound: mode [a-z]* setup bound: endpoint .* counted 2 times" $(COUPLING_COUNT)/doubled.log
	$(PYTHON) tests/cases/coupling_class_count.py tables $(COUPLING_TABLES)/func $(COUPLING_COUNT)/tables \
	  > $(COUPLING_COUNT)/tables.log
	! $(COUPLING_BOUND) --tables $(COUPLING_COUNT)/tables --spef $(BUILD)/final.spef --modes func \
	  --report $(COUPLING_COUNT)/lost.rpt > $(COUPLING_COUNT)/lost.log 2>&1
	grep -q "rows of setup tracker_loop .* but the session found [0-9]* path ends" $(COUPLING_COUNT)/lost.log
	@cat $(COUPLING_COUNT)/lists.log $(COUPLING_COUNT)/tables.log
	@grep -h "^coupling_bound:" $(COUPLING_COUNT)/dropped.log $(COUPLING_COUNT)/doubled.log $(COUPLING_COUNT)/lost.log
	@echo "coupling-count-negative: the dropped class entry, the doubled endpoint and the lost row failed, and the list as written passed"

# Worst path of each class on the extracted layout of a sign-off run, one mode and corner a session
SIGNOFF_RUN ?= build/signoff/full

path-record:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	for mode in func shift; do for corner in slow fast; do \
	  PNA_MODE=$$mode PNA_CORNER=$$corner PNA_SIGNOFF=$(SIGNOFF_RUN) PNA_REPORT=$(BUILD)/reports/paths_$${mode}_$$corner.rpt \
	    $(call report_run,scripts/path_record.tcl) > $(BUILD)/logs/paths_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/paths_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(BUILD)/reports/paths_func_slow.rpt $(BUILD)/reports/paths_func_fast.rpt \
	  $(BUILD)/reports/paths_shift_slow.rpt $(BUILD)/reports/paths_shift_fast.rpt

# The whole sign-off, then the project's own checks of what it does not measure, which run even when the sign-off
# fails. The sub-make has a line of its own, because make -n runs every line that names it.
SIGNOFF_FLAGS ?= --record
SIGNOFF_FAILED = build/signoff/full.failed

signoff: $(BUILD)/final.gds
	@mkdir -p build/signoff
	rm -f $(SIGNOFF_FAILED)
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k project-checks || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory metal-signoff || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)

# ------------------------------------------------------------------
# Installed tools
# ------------------------------------------------------------------

tools:
	@for tool in $(TOOLS) signoff; do command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done

# ------------------------------------------------------------------
# Unit tests and the sign-off of the function
# ------------------------------------------------------------------

# Each unit makefile runs its cases in two states, then from X in four, and judges the four-state runs against
# the misses listed in tests/unit/pending. The closing verdict covers every case, and every listed miss must have run.
unit:
	rm -rf $(FOUR_STATE_WORK)
	$(MAKE) -f tests/unit/unit.mk all
	$(MAKE) -f tests/unit/phase.mk all
	$(MAKE) -f tests/unit/spectrum.mk all
	$(MAKE) -f tests/unit/readout.mk all
	$(call four_state_judge,--all)

# The readout bench on a copy of the readout with record_dropped driven to X, which must fail in both simulators
.PHONY: unit-readout-negative

unit-readout-negative:
	$(MAKE) -f tests/unit/readout.mk unknown-negative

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

# Sign-off reads the updated kit's Liberty even for the function.
function: $(KIT_BUILD)/kit_update.log
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(THREADS) --out build/signoff/function

# ------------------------------------------------------------------
# Trial metal change
# ------------------------------------------------------------------

# The trial change stands in eco/trial as patches, never applied to the working tree. trial-patches applies
# rtl.patch and model.patch to a copy, regenerates its cases with the model and writes cases.patch from the
# difference. tests.patch, written by hand, holds what the model does not generate: the register block's unit
# bench and bench_smoke. metal-source applies all four to a copy of its own, whose design.json and bench then name
# the copy's files from the project's root, where sign-off runs the bench; metal-source-check runs that bench,
# bench_smoke and the unit bench in the copy.
TRIAL        := eco/trial
TRIAL_COPY   := $(METAL_BUILD)/trial_copy
METAL_SOURCE ?= build/pna5_metal/source
TRIAL_HEADER := '\# ------------------------------------------------------------------' \
                '\# cases.patch  Bench cases of the trial metal change' \
                '\# ------------------------------------------------------------------' \
                '\# Generated by make trial-patches: tests/cases as model/gen_cases.py writes them with rtl.patch and' \
                '\# model.patch applied. Not edited by hand.' ''

# Folder, patch: every hunk must apply as it stands
apply_patch   = patch -d $(1) -p1 --fuzz=0 --forward --no-backup-if-mismatch -s -i $(abspath $(2))

# Folder: the sources that the case generator, the bench and the register block's unit bench read
copy_sources  = rm -rf $(1) && mkdir -p $(1)/tests $(1)/tools && cp -r rtl model tb design.json $(1)/ && \
                cp -r tests/cases tests/unit $(1)/tests/ && cp tools/tools.mk $(1)/tools/

.PHONY: trial-patches metal-source metal-source-check

trial-patches:
	$(call copy_sources,$(TRIAL_COPY))
	$(call apply_patch,$(TRIAL_COPY),$(TRIAL)/rtl.patch)
	$(call apply_patch,$(TRIAL_COPY),$(TRIAL)/model.patch)
	$(MAKE) --no-print-directory -C $(TRIAL_COPY) -f model/model.mk cases PYTHON=$(PYTHON) > $(TRIAL_COPY)/cases.log
	diff -ruN tests/cases $(TRIAL_COPY)/tests/cases > $(TRIAL_COPY)/cases.diff; \
	  status=$$?; [ $$status -eq 1 ] || { echo "trial-patches: diff exit $$status, the cases must change"; exit 1; }
	{ printf '%s\n' $(TRIAL_HEADER); \
	  sed -e '/^diff -ruN /d' -e 's#^--- \(tests/cases/[^\t]*\)\t.*#--- a/\1#' \
	      -e 's#^+++ $(TRIAL_COPY)/\(tests/cases/[^\t]*\)\t.*#+++ b/\1#' $(TRIAL_COPY)/cases.diff; } > $(TRIAL)/cases.patch
	patch -p1 --dry-run --fuzz=0 -s -i $(TRIAL)/cases.patch
	@grep -c '^+++ ' $(TRIAL)/cases.patch | xargs printf 'trial-patches: %s case files in $(TRIAL)/cases.patch\n'

metal-source:
	$(call copy_sources,$(METAL_SOURCE))
	$(foreach part,rtl model cases tests,$(call apply_patch,$(METAL_SOURCE),$(TRIAL)/$(part).patch) &&) true
	$(PYTHON) eco/metal_source.py $(METAL_SOURCE)
	@echo "metal-source: $(METAL_SOURCE) with $(TRIAL)/rtl.patch, model.patch, cases.patch and tests.patch"

# The bench, bench_smoke and the register block's unit bench in the patched copy, then its status records
# against the unpatched cases
metal-source-check: metal-source
	$(call metal_bench,bench)
	$(call metal_smoke,$(METAL_SOURCE)) > $(METAL_BUILD)/bench/bench_smoke.log
	grep -q '^BENCH PASS$$' $(METAL_BUILD)/bench/bench_smoke.log
	$(call metal_unit,$(METAL_SOURCE),$(METAL_BUILD)/unit)
	$(PYTHON) eco/trial_status.py --before tests/cases --after $(METAL_SOURCE)/tests/cases --word0 $(METAL_WORD0) \
	  --thresh 0xC0=0xB0

# ------------------------------------------------------------------
# Earlier releases
# ------------------------------------------------------------------

.PHONY: release-checkout release-build release-build-negative

# A release named in the README's table of releases is cloned at its commit into a folder of its own and built
# there by its own Makefile, so the working tree is never touched. RELEASE_DRY=1 stops after a dry run.
# Dry runs clone into a folder of their own, because a build in build/releases may be running and its clone
# would be replaced when it does not stand clean at its commit.
RELEASE         ?=
RELEASE_DRY     ?=
RELEASE_DIR      = build/releases/$(RELEASE)
RELEASE_DRY_DIR  = $(BUILD)/release_dry
RELEASE_BUILD    = $(PYTHON) scripts/release_build.py --readme README.md --releases build/releases \
                   --threads $(THREADS) --layout-threads $(LAYOUT_THREADS) --dry-releases $(RELEASE_DRY_DIR)
RELEASE_LOGS     = $(BUILD)/logs/release_negative

release-build:
	$(RELEASE_BUILD) $(if $(RELEASE_DRY),--dry-run) $(RELEASE)

# A release that the table does not name, no release at all, and a dry run whose folder lies inside the builds'
# folder must each fail before any checkout. The last names a folder of its own, never build/releases.
release-build-negative:
	@mkdir -p $(RELEASE_LOGS)
	! $(RELEASE_BUILD) --dry-run 0.9 > $(RELEASE_LOGS)/unknown.log 2>&1
	grep -q "release_build: FAIL release 0.9 is not in the table of releases of README.md (1.0, 1.0.1, 2.0, 2.1, 3.0, 4.0, 5.0, 5.1)" \
	  $(RELEASE_LOGS)/unknown.log
	test ! -e build/releases/0.9
	test ! -e $(RELEASE_DRY_DIR)/0.9
	! $(RELEASE_BUILD) --dry-run > $(RELEASE_LOGS)/none.log 2>&1
	grep -q "release_build: FAIL no release given" $(RELEASE_LOGS)/none.log
	! $(PYTHON) scripts/release_build.py --readme README.md --releases $(RELEASE_LOGS)/builds --threads 1 \
	  --layout-threads 1 --dry-releases $(RELEASE_LOGS)/builds/dry --dry-run 3.0 > $(RELEASE_LOGS)/overlap.log 2>&1
	grep -q "release_build: FAIL the dry runs' folder $(RELEASE_LOGS)/builds/dry overlaps the builds' folder" \
	  $(RELEASE_LOGS)/overlap.log
	test ! -e $(RELEASE_LOGS)/builds
	@echo "release-build-negative: the unknown release, the missing one and the overlapping dry run failed as they must"

# ------------------------------------------------------------------
# Bench cases against release 5.0
# ------------------------------------------------------------------

# The case folders that the runs of design.json read, file by file against release 5.0's. Only word 0 of the
# status records may differ, by the base revision 0x04 to 0x05 in bits [15:8]. bench_smoke, which no run of
# design.json reads, is not compared.
CASE_RELEASE  := 4304467
CASE_WORD0    := 0xC500000000000400=0xC500000000000500
CHECK_CASES    = $(PYTHON) scripts/check_cases.py --word0 $(CASE_WORD0)
CASE_NEGATIVE ?= $(BUILD)/case_compare_negative

.PHONY: case-compare case-compare-negative

case-compare:
	$(CHECK_CASES) --release $(CASE_RELEASE)

# Two copies of the config case must each fail. One has THRESH 0xB0 in word 1 of its first status record, the
# other metal revision 0x01 in word 0 of the first record and base revision 0x04 left in the second. So must a
# commit that the repository does not hold.
case_negative_copy = rm -rf $(CASE_NEGATIVE)/$(1) && mkdir -p $(CASE_NEGATIVE)/$(1) && \
                     cp -rs $(abspath tests/cases)/. $(CASE_NEGATIVE)/$(1)/ && \
                     rm $(CASE_NEGATIVE)/$(1)/config/expect.hex && \
                     sed -f $(2) tests/cases/config/expect.hex > $(CASE_NEGATIVE)/$(1)/config/expect.hex && \
                     ! cmp -s tests/cases/config/expect.hex $(CASE_NEGATIVE)/$(1)/config/expect.hex

case-compare-negative:
	rm -rf $(CASE_NEGATIVE)

	$(call case_negative_copy,other_word,tests/cases/case_compare_other_word.sed)
	! $(CHECK_CASES) --release $(CASE_RELEASE) --cases $(CASE_NEGATIVE)/other_word > $(CASE_NEGATIVE)/other_word.log
	grep -q "^check_cases: FAIL config/expect.hex:4: 00000000c000000000 changed to 00000000b000000000$$" \
	  $(CASE_NEGATIVE)/other_word.log

	$(call case_negative_copy,word0,tests/cases/case_compare_word0.sed)
	! $(CHECK_CASES) --release $(CASE_RELEASE) --cases $(CASE_NEGATIVE)/word0 > $(CASE_NEGATIVE)/word0.log
	grep -q "^check_cases: FAIL config/expect.hex:3: 00c500000000000400 changed to 00c500000000000501$$" \
	  $(CASE_NEGATIVE)/word0.log
	grep -q "^check_cases: FAIL config/expect.hex:10: status word 0 still reads 0xc500000000000400$$" \
	  $(CASE_NEGATIVE)/word0.log

	! $(CHECK_CASES) --release 0000000 > $(CASE_NEGATIVE)/no_commit.log
	grep -q "^check_cases: FAIL commit 0000000 is not in the repository$$" $(CASE_NEGATIVE)/no_commit.log
	@echo "case-compare-negative: the changed word 1, both changed words 0 and the missing commit failed as they must"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

.PHONY: check-banned-place release-dry

check-banned-place: $(BUILD)/place.def
	$(MAKE) --no-print-directory check-banned check-banned-negative BANNED_DEF=$(BUILD)/place.def

release-dry:
	$(MAKE) --no-print-directory release-build RELEASE=1.0.1 RELEASE_DRY=1
	$(MAKE) --no-print-directory release-build RELEASE=2.0 RELEASE_DRY=1
	$(MAKE) --no-print-directory release-build RELEASE=2.1 RELEASE_DRY=1
	$(MAKE) --no-print-directory release-build RELEASE=3.0 RELEASE_DRY=1
	$(MAKE) --no-print-directory release-build RELEASE=4.0 RELEASE_DRY=1
	$(MAKE) --no-print-directory release-build RELEASE=5.0 RELEASE_DRY=1
	$(MAKE) --no-print-directory release-build RELEASE=5.1 RELEASE_DRY=1

.PHONY: tracker-wrap-negative

tracker-wrap-negative:
	$(MAKE) --no-print-directory -f tests/unit/phase.mk tracker-wrap-negative

# make ci runs CI_JOBS targets at a time, each with the THREADS and LAYOUT_THREADS of .ci/run, and the sign-off of
# the function and the estimate path's mutant proof with CI_FUNCTION_THREADS. The longest are listed first. Their prerequisites are built before .WAIT,
# because make starts the targets further down the list while one waits for a prerequisite. Targets that read one
# intermediate file, such as the netlist or the placement, have it as a prerequisite, and no two write the same
# file.
CI_JOBS             ?= 6
CI_FUNCTION_THREADS ?= 4

ifneq ($(filter ci,$(MAKECMDGOALS)),)
MAKEFLAGS += -j$(CI_JOBS) --output-sync=target --no-print-directory
function mutant-proof-burst_est_valid: private THREADS = $(CI_FUNCTION_THREADS)
endif

# The unit proofs synthesize on the updated kit, which PNA_SLOW_LIBS names
front-end-proofs front-end-proofs-negative $(addprefix mutant-proof-,$(MUTANT_PROOFS)) mutant-proofs-negative: | $(KIT_BUILD)/kit_update.log

# Each recipe line sees its target's name, which the timing shell of .ci/run records
export CI_TARGET = $@

ci: tools model-test kit $(BUILD)/cordic_bounds .WAIT \
    mutant-proof-burst_est_valid function mutant-proofs cordic-bounds-negative unit cordic-bounds \
    place early check-floorplan-negative equivalence check-floorplan check-place-negative scan-flush \
    scan-flush-negative xcheck check-banned-place revision-check revision-check-negative \
    bench-seeds front-end-proofs mutant-proofs-negative tracker-wrap-negative kit-negative xcheck-negative \
    front-end-proofs-negative unit-pending-negative release-dry release-build-negative case-compare case-compare-negative \
    zones-negative path-classes-negative unit-readout-negative gated-proofs gated-proofs-negative gate-nesting-synth \
    gate-nesting-negative power-report-negative enable-duty-negative

clean:
	rm -rf $(BUILD) build/signoff/early

FORCE:
