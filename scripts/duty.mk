# ------------------------------------------------------------------
# duty.mk  Enable duty of the register groups in the workload
# ------------------------------------------------------------------

DUTY_BUILD    = $(BUILD)/enable_duty
DUTY_NEGATIVE = $(DUTY_BUILD)/negative
DUTY_RUN      = +test=workload +period_ns=$(PERIOD_NS)
ENABLE_DUTY   = $(PYTHON) scripts/enable_duty.py

# Verilator takes THREADS when make is given it, and 3 jobs otherwise, since the default of tools.mk is 4
DUTY_THREADS  = $(if $(filter command line environment,$(origin THREADS)),$(THREADS),3)

# The kit's typical views as installed, read for the pins of the cells and macros alone
DUTY_LIBS    := $(filter %_typ_1p20V_25C.lib,$(KIT_FROM_CELLS) $(KIT_SRAM_LIBS))

DUTY_VFLAGS   = --binary --timing -O2 --top-module pna_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                +define+FUNCTIONAL --build-jobs $(DUTY_THREADS) -j $(DUTY_THREADS)

.PHONY: enable-duty enable-duty-negative

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

# Folder
duty_list   = yosys -q -l $(1)/yosys.log -c scripts/enable_duty.tcl -- $(1) $(DUTY_LIBS)

# Folder, bind file
duty_bench  = $(VERILATOR) $(DUTY_VFLAGS) --Mdir $(1)/obj -o ../Vpna_tb $(SRAM_FILES) $(CELL_FILES) \
              $(DUTY_BUILD)/pna_duty.v scripts/enable_duty_count.sv $(2) $(TB_FILES) > $(1)/build.log 2>&1 \
              || (tail -40 $(1)/build.log; false)

# List folder, log, output folder, bench command when the run is to be made
duty_report = $(ENABLE_DUTY) report --list $(1) --design $(DUTY_BUILD)/pna_duty.v --log $(2) --out $(3) \
              $(if $(4),--run '$(4)')

# ------------------------------------------------------------------
# Workload
# ------------------------------------------------------------------

enable-duty:
	@mkdir -p $(DUTY_BUILD)
	$(call duty_list,$(DUTY_BUILD))
	$(ENABLE_DUTY) bind --list $(DUTY_BUILD) --out $(DUTY_BUILD)/pna_duty_bind.sv
	$(call duty_bench,$(DUTY_BUILD),$(DUTY_BUILD)/pna_duty_bind.sv)
	$(call duty_report,$(DUTY_BUILD),$(DUTY_BUILD)/workload.log,$(DUTY_BUILD),$(DUTY_BUILD)/Vpna_tb $(DUTY_RUN))

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# A bind file without the counter of one enable probe, a run of a test the bench does not know, a log whose
# first group counted no edge, a log whose coef changed more often than its enable was active, and a list with a
# register that no counter names must each fail with its fault
DUTY_DROPPED     = $(DUTY_NEGATIVE)/dropped
DUTY_DROPPED_RUN = $(DUTY_DROPPED)/Vpna_tb $(DUTY_RUN)
DUTY_UNKNOWN_RUN = $(DUTY_BUILD)/Vpna_tb +test=enable_duty_unknown +period_ns=$(PERIOD_NS)

enable-duty-negative: enable-duty
	@mkdir -p $(DUTY_DROPPED) $(DUTY_NEGATIVE)/list
	sed -f tests/cases/enable_duty_probe_dropped.sed $(DUTY_BUILD)/pna_duty_bind.sv > $(DUTY_DROPPED)/bind.sv
	! cmp -s $(DUTY_BUILD)/pna_duty_bind.sv $(DUTY_DROPPED)/bind.sv
	$(call duty_bench,$(DUTY_DROPPED),$(DUTY_DROPPED)/bind.sv)
	! $(call duty_report,$(DUTY_BUILD),$(DUTY_DROPPED)/workload.log,$(DUTY_DROPPED),$(DUTY_DROPPED_RUN)) \
	  > $(DUTY_NEGATIVE)/dropped.log
	grep -q "enable_duty: FAIL probe duty_enable_0 of the written design is missing from the counts" \
	  $(DUTY_NEGATIVE)/dropped.log
	! $(call duty_report,$(DUTY_BUILD),$(DUTY_NEGATIVE)/unknown_test.log,$(DUTY_NEGATIVE),$(DUTY_UNKNOWN_RUN)) \
	  > $(DUTY_NEGATIVE)/unknown_test.out
	grep -q "enable_duty: FAIL the bench run ends with BENCH FAIL" $(DUTY_NEGATIVE)/unknown_test.out
	sed -f tests/cases/enable_duty_zero_edges.sed $(DUTY_BUILD)/workload.log > $(DUTY_NEGATIVE)/zero_edges.log
	! cmp -s $(DUTY_BUILD)/workload.log $(DUTY_NEGATIVE)/zero_edges.log
	! $(call duty_report,$(DUTY_BUILD),$(DUTY_NEGATIVE)/zero_edges.log,$(DUTY_NEGATIVE)) \
	  > $(DUTY_NEGATIVE)/zero_edges.out
	grep -q "enable_duty: FAIL group 0 counted zero clk edges" $(DUTY_NEGATIVE)/zero_edges.out
	sed -f tests/cases/enable_duty_change_unbounded.sed $(DUTY_BUILD)/workload.log > $(DUTY_NEGATIVE)/unbounded.log
	! cmp -s $(DUTY_BUILD)/workload.log $(DUTY_NEGATIVE)/unbounded.log
	! $(call duty_report,$(DUTY_BUILD),$(DUTY_NEGATIVE)/unbounded.log,$(DUTY_NEGATIVE)) \
	  > $(DUTY_NEGATIVE)/unbounded.out
	grep -q "enable_duty: FAIL register u_regs.coef changed after 500 edges, more than the" \
	  $(DUTY_NEGATIVE)/unbounded.out
	cp $(DUTY_BUILD)/gates.tsv $(DUTY_BUILD)/values.tsv $(DUTY_BUILD)/probes.tsv $(DUTY_NEGATIVE)/list/
	sed -f tests/cases/enable_duty_register_unknown.sed $(DUTY_BUILD)/flops.tsv > $(DUTY_NEGATIVE)/list/flops.tsv
	! cmp -s $(DUTY_BUILD)/flops.tsv $(DUTY_NEGATIVE)/list/flops.tsv
	! $(call duty_report,$(DUTY_NEGATIVE)/list,$(DUTY_BUILD)/workload.log,$(DUTY_NEGATIVE)) \
	  > $(DUTY_NEGATIVE)/register_unknown.out
	grep -q "enable_duty: FAIL register u_regs.coef_unknown of the Yosys list cannot be matched to a count" \
	  $(DUTY_NEGATIVE)/register_unknown.out
	@echo "enable-duty-negative: the dropped probe, the unknown test, the zero edges, the unbounded change and" \
	  "the unknown register failed as they must"
