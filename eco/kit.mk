# ------------------------------------------------------------------
# kit.mk  Updated kit views, written from the installed kit
# ------------------------------------------------------------------

KIT_BUILD     := build/kit
KIT_TECH_LEF  := $(KIT_BUILD)/lef/sg13g2_tech.lef
KIT_RCX_RULES := $(KIT_BUILD)/IHP_rcx_patterns.rules
KIT_LAYER_RC  := $(KIT_BUILD)/setRC.tcl

# Installed views, taken before any stage points the flow's variables at the kit
KIT_FROM_TECH_LEF := $(TECH_LEF)
KIT_FROM_RULES    := $(RCX_RULES)
KIT_FROM_LAYER_RC := $(PLATFORM)/setRC.tcl
kit_cells          = $(strip $(foreach lib,$(1),$(if $(findstring /sg13g2_stdcell_,$(lib)),$(lib))))
KIT_FROM_CELLS    := $(call kit_cells,$(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS))
KIT_SRAM_LIBS     := $(filter-out $(KIT_FROM_CELLS),$(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS))

# Updated stdcell Liberty of a corner, then its SRAM Liberty as installed
kit_libs       = $(addprefix $(KIT_BUILD)/lib/,$(notdir $(call kit_cells,$(1)))) $(filter-out $(call kit_cells,$(1)),$(1))
KIT_SLOW_LIBS := $(call kit_libs,$(SLOW_LIBS))
KIT_TYP_LIBS  := $(call kit_libs,$(TYP_LIBS))
KIT_FAST_LIBS := $(call kit_libs,$(FAST_LIBS))
KIT_CELLS     := $(addprefix $(KIT_BUILD)/lib/,$(notdir $(KIT_FROM_CELLS)))

.PHONY: kit kit-negative

# ------------------------------------------------------------------
# Update and its checks
# ------------------------------------------------------------------

# Output folder, technology LEF, rules, layer RC, stdcell Liberty
kit_update = $(PYTHON) eco/kit_update.py --out $(1) --tech-lef $(2) --rules $(3) --layer-rc $(4) --libs $(5) \
             --sram-libs $(KIT_SRAM_LIBS)

# Folder, updated technology LEF, updated stdcell Liberty, updated layer RC
kit_check = PNA_KIT_BUILD=$(1) PNA_KIT_TECH_LEF=$(2) PNA_KIT_LIBS="$(3)" PNA_KIT_LAYER_RC=$(4) \
            PNA_KIT_INSTALLED_TECH_LEF=$(KIT_FROM_TECH_LEF) PNA_KIT_INSTALLED_LIBS="$(KIT_FROM_CELLS)" \
            PNA_KIT_INSTALLED_LAYER_RC=$(KIT_FROM_LAYER_RC) $(call report_run,eco/kit_check.tcl)

KIT_INPUTS = eco/kit_update.py eco/kit_check.tcl $(KIT_FROM_TECH_LEF) $(KIT_FROM_RULES) $(KIT_FROM_LAYER_RC) \
             $(KIT_FROM_CELLS) $(KIT_SRAM_LIBS)

$(KIT_BUILD)/kit.md5: FORCE
	$(call stamp,$(KIT_INPUTS))

kit: $(KIT_BUILD)/kit_update.log

$(KIT_BUILD)/kit_update.log: $(KIT_BUILD)/kit.md5
	$(call kit_update,$(KIT_BUILD),$(KIT_FROM_TECH_LEF),$(KIT_FROM_RULES),$(KIT_FROM_LAYER_RC),$(KIT_FROM_CELLS)) \
	  > $(KIT_BUILD)/kit_update.out || (cat $(KIT_BUILD)/kit_update.out; false)
	$(call kit_check,$(KIT_BUILD),$(KIT_TECH_LEF),$(KIT_CELLS),$(KIT_LAYER_RC)) > $(KIT_BUILD)/kit_check.log 2>&1 \
	  || (grep '^kit_check: ' $(KIT_BUILD)/kit_check.log; tail -5 $(KIT_BUILD)/kit_check.log; false)
	@grep -h '^kit_update: PASS' $@
	@grep -h '^kit_check: PASS' $(KIT_BUILD)/kit_check.log

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# Each bad input must fail with the fault it carries, and a failed update must leave no log. The installed views
# given as updated ones must fail the checks.
KIT_NEGATIVE  := $(KIT_BUILD)_negative
KIT_SLOW_CELL := $(call kit_cells,$(SLOW_LIBS))
KIT_BAD_LIBS  := $(KIT_NEGATIVE)/input/$(notdir $(KIT_SLOW_CELL)) $(filter-out $(KIT_SLOW_CELL),$(KIT_FROM_CELLS))
KIT_BAD_RULES := $(KIT_NEGATIVE)/input/$(notdir $(KIT_FROM_RULES))
KIT_BAD_LEF   := $(KIT_NEGATIVE)/input/$(notdir $(KIT_FROM_TECH_LEF))

kit-negative:
	@mkdir -p $(KIT_NEGATIVE)/input
	sed -f tests/cases/kit_lib_no_delay_cells.sed $(KIT_SLOW_CELL) > $(firstword $(KIT_BAD_LIBS))
	! $(call kit_update,$(KIT_NEGATIVE)/lib,$(KIT_FROM_TECH_LEF),$(KIT_FROM_RULES),$(KIT_FROM_LAYER_RC),$(KIT_BAD_LIBS)) \
	  > $(KIT_NEGATIVE)/lib.log
	grep -q "kit_update: FAIL .*slow_1p08V_125C.lib: cell sg13g2_dlygate4sd1_1 found 0 times, expected once" \
	  $(KIT_NEGATIVE)/lib.log
	test ! -e $(KIT_NEGATIVE)/lib/kit_update.log
	sed -f tests/cases/kit_rules_no_metal3.sed $(KIT_FROM_RULES) > $(KIT_BAD_RULES)
	! $(call kit_update,$(KIT_NEGATIVE)/rules,$(KIT_FROM_TECH_LEF),$(KIT_BAD_RULES),$(KIT_FROM_LAYER_RC),$(KIT_FROM_CELLS)) \
	  > $(KIT_NEGATIVE)/rules.log
	grep -q "kit_update: FAIL .*IHP_rcx_patterns.rules: no capacitance table of Metal3 (rules layer 3)" \
	  $(KIT_NEGATIVE)/rules.log
	test ! -e $(KIT_NEGATIVE)/rules/kit_update.log
	sed -f tests/cases/kit_lef_no_edge_capacitance.sed $(KIT_FROM_TECH_LEF) > $(KIT_BAD_LEF)
	! $(call kit_update,$(KIT_NEGATIVE)/lef,$(KIT_BAD_LEF),$(KIT_FROM_RULES),$(KIT_FROM_LAYER_RC),$(KIT_FROM_CELLS)) \
	  > $(KIT_NEGATIVE)/lef.log
	grep -q "kit_update: FAIL .*sg13g2_tech.lef: Metal4 has 0 EDGECAPACITANCE statements, expected one" \
	  $(KIT_NEGATIVE)/lef.log
	test ! -e $(KIT_NEGATIVE)/lef/kit_update.log
	! $(call kit_check,$(KIT_NEGATIVE),$(KIT_FROM_TECH_LEF),$(KIT_FROM_CELLS),$(KIT_FROM_LAYER_RC)) \
	  > $(KIT_NEGATIVE)/check.log 2>&1
	grep -q "kit_check: FAIL lef: Metal3 .* expected x 1.1" $(KIT_NEGATIVE)/check.log
	grep -q "kit_check: FAIL liberty: sg13g2_stdcell_typ_1p20V_25C still holds sg13g2_dlygate4sd1_1" \
	  $(KIT_NEGATIVE)/check.log
	grep -q "kit_check: FAIL layer_rc: signal capacitance .* expected x 1.1" $(KIT_NEGATIVE)/check.log
	@echo "kit-negative: the three bad inputs and the installed views failed as they must"
