# ------------------------------------------------------------------
# reset.mk  Core reset against table writes on a routed layout
# ------------------------------------------------------------------

# Run with BUILD=DIR for the routed layout in DIR, or table-reset-released with RELEASED_BUILD=DIR. The corner
# is typ or slow, both on the layout's own extraction.
TABLE_RESET        := build/reset_table
TABLE_RESET_CORNER ?= typ
RELEASED_BUILD     ?=

TABLE_RESET_LIBS_typ  := $(TYP_LIBS)
TABLE_RESET_LIBS_slow := $(SLOW_LIBS)

.PHONY: table-reset table-reset-released

# Layout folder, work folder
define table_reset
	@mkdir -p $(2)
	@test -n "$(TABLE_RESET_LIBS_$(TABLE_RESET_CORNER))" || { echo "table-reset: no corner $(TABLE_RESET_CORNER)"; exit 1; }
	@for file in $(1)/final.v $(1)/final.spef; do \
	  test -f $$file || { echo "table-reset: $$file is missing"; exit 1; }; done
	PNA_RESET_NETLIST=$(1)/final.v PNA_RESET_SPEF=$(1)/final.spef PNA_RESET_SDF=$(2)/extracted.sdf \
	  PNA_RESET_LIBS="$(TABLE_RESET_LIBS_$(TABLE_RESET_CORNER))" $(call sdf_run,tests/reset/table_reset_sdf.tcl) \
	  > $(2)/sdf.log 2>&1 || (tail -20 $(2)/sdf.log; false)
	sed -f tests/reset/sdf_macro_checks.sed $(2)/extracted.sdf > $(2)/delays.sdf
	awk -f tests/reset/macro_windows.awk $(2)/delays.sdf > $(2)/windows.f
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(1)/final.v tests/reset/pna_table_reset_tb.sv \
	  +sdf=$(2)/delays.sdf > $(2)/files.f
	cat $(2)/windows.f >> $(2)/files.f
	@echo "table-reset: $(1) at $(TABLE_RESET_CORNER), log $(2)/run.log"
	@start=$$(date +%s); $(call timed_sim_run,$(2)/files.f,pna_table_reset_tb) > $(2)/run.log 2>&1; status=$$?; \
	  grep -E 'entries were not applied' $(2)/run.log; \
	  grep -E '^WRONG [a-z]+\[' $(2)/run.log | head -40; \
	  grep -E '^WRONG [a-z]+ A_' $(2)/run.log | head -12; \
	  grep -E '^WRONG [a-z]+ (load|write)' $(2)/run.log | head -60; \
	  grep -E '^(LATENCY|SWEEP|TABLE|WRONG ENTRIES)|FAIL' $(2)/run.log; \
	  echo "table-reset: simulation exit $$status in $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q '^TABLE RESET PASS$$' $(2)/run.log
endef

table-reset:
	$(call table_reset,$(BUILD),$(TABLE_RESET)/$(TABLE_RESET_CORNER))

table-reset-released:
	@test -n "$(RELEASED_BUILD)" || { echo "table-reset-released: give RELEASED_BUILD=DIR"; exit 1; }
	$(call table_reset,$(RELEASED_BUILD),$(TABLE_RESET)/released_$(TABLE_RESET_CORNER))
