# ------------------------------------------------------------------
# eco.mk  Kit-update ECO of the frozen routed pna
# ------------------------------------------------------------------

# The updated kit's files are prerequisites here, so eco/kit.mk, which names them, must be included first.

ECO_BUILD  := build/pna_eco
ECO_FROZEN := build/pna/final.def

.PHONY: eco eco-gds eco-no-kit

# Views of the updated kit in place of the installed ones. The cell and SRAM abstracts do not change.
ECO_VIEWS  = PNA_TECH_LEF=$(KIT_TECH_LEF) PNA_SLOW_LIBS="$(KIT_SLOW_LIBS)" PNA_TYP_LIBS="$(KIT_TYP_LIBS)" \
             PNA_FAST_LIBS="$(KIT_FAST_LIBS)" PNA_RCX_RULES=$(KIT_RCX_RULES) PNA_LAYER_RC=$(KIT_LAYER_RC)

ECO_INPUTS = $(ECO_FROZEN) $(KIT_BUILD)/kit_update.log $(KIT_TECH_LEF) $(KIT_SLOW_LIBS) $(KIT_TYP_LIBS) \
             $(KIT_FAST_LIBS) $(KIT_RCX_RULES) $(KIT_LAYER_RC) $(PNA_LEFS) $(sort $(wildcard flow/eco*.tcl)) \
             flow/setup.tcl flow/report.tcl constraints/pna_func.sdc constraints/pna_shift.sdc \
             constraints/pna_common.tcl

# ------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------

# The kit's views come from eco/kit.mk or the command line, and never fall back to the installed ones.
ECO_KIT_VARS  = KIT_BUILD KIT_TECH_LEF KIT_SLOW_LIBS KIT_TYP_LIBS KIT_FAST_LIBS KIT_RCX_RULES KIT_LAYER_RC
eco_kit_check = $(foreach var,$(ECO_KIT_VARS),$(if $($(var)),,$(error eco: $(var) is not set, so the updated kit is unknown)))

$(ECO_BUILD)/eco.md5: $(ECO_FROZEN) $(if $(KIT_BUILD),$(KIT_BUILD)/kit_update.log,eco-no-kit) FORCE
	$(eco_kit_check)
	$(call stamp,$(ECO_INPUTS))

eco-no-kit:
	$(eco_kit_check)

eco: $(ECO_BUILD)/final.def

$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco.md5
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_VIEWS) PNA_BUILD=$(ECO_BUILD) PNA_FROZEN_DEF=$(ECO_FROZEN) \
	  $(call layout_run,flow/eco.tcl,$(ECO_BUILD)/logs/eco.log) > /dev/null || (tail -30 $(ECO_BUILD)/logs/eco.log; false)
	@grep -h '^eco: ' $(ECO_BUILD)/logs/eco.log

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

eco-gds: $(ECO_BUILD)/final.gds

# The stream reads the updated technology LEF. The variable is private, so that the frozen stages, should they
# rebuild first, keep the installed one. The path is made absolute because the DEF reader looks for a relative
# LEF beside the DEF, and without it drops every signal via with a mere warning.
$(ECO_BUILD)/final.gds: private TECH_LEF = $(abspath $(KIT_TECH_LEF))
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def scripts/merge_gds.py
	$(call gds_run,$<,$@) > $(ECO_BUILD)/logs/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/gds.log; false)
	@tail -1 $(ECO_BUILD)/logs/gds.log

# ------------------------------------------------------------------
# Frozen database for the sign-off's comparison
# ------------------------------------------------------------------

# The ECO's sign-off compares its layout with this database of the frozen routed DEF, on the installed views.
ECO_FROZEN_DB := $(dir $(ECO_FROZEN))frozen.odb

$(ECO_FROZEN_DB): $(ECO_FROZEN) scripts/def_to_db.tcl
	PNA_DEF=$< PNA_ODB=$@ $(call report_run,scripts/def_to_db.tcl) > $(dir $@)logs/frozen_db.log 2>&1 \
	  || (tail -20 $(dir $@)logs/frozen_db.log; false)
