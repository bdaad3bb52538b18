# ------------------------------------------------------------------
# power.mk  Power report and clock gate nesting
# ------------------------------------------------------------------

# Sign-off output folder and routed netlist of one layout
SIGNOFF_OUT ?= build/signoff/full
NETLIST     ?= $(BUILD)/final.v

GATE_NETLISTS         ?= $(BUILD)/synth.v $(BUILD)/final.v
POWER_REPORT_NEGATIVE  = $(BUILD)/power_report_negative
GATE_NESTING_NEGATIVE  = $(BUILD)/gate_nesting_negative
POWER_SMALL            = tests/cases/power_report_small.v
GATE_NESTING           = $(PYTHON) scripts/gate_nesting.py

# Sign-off folder, netlist, report folder
power_report = $(PYTHON) scripts/power_report.py --signoff $(1) --netlist $(2) --out $(3)

# Case, file of the small layout that its sed script edits. The run must fail, and its log is left for grep.
power_case = rm -rf $(POWER_REPORT_NEGATIVE)/$(1) && \
             cp -r $(POWER_REPORT_NEGATIVE)/good $(POWER_REPORT_NEGATIVE)/$(1) && \
             rm -rf $(POWER_REPORT_NEGATIVE)/$(1)/report && \
             sed -f tests/cases/power_report_$(1).sed $(POWER_REPORT_NEGATIVE)/good/$(2) \
               > $(POWER_REPORT_NEGATIVE)/$(1)/$(2) && \
             ! cmp -s $(POWER_REPORT_NEGATIVE)/good/$(2) $(POWER_REPORT_NEGATIVE)/$(1)/$(2) && \
             ! $(call power_report,$(POWER_REPORT_NEGATIVE)/$(1),$(POWER_SMALL),$(POWER_REPORT_NEGATIVE)/$(1)/report) \
               > $(POWER_REPORT_NEGATIVE)/$(1).log

.PHONY: power-report power-report-negative gate-nesting gate-nesting-synth gate-nesting-negative

# ------------------------------------------------------------------
# Power by class, unit and idle register
# ------------------------------------------------------------------

power-report:
	$(call power_report,$(SIGNOFF_OUT),$(NETLIST),$(BUILD)/power_report)

# The small layout must give the classes worked out by hand from its netlist, and each bad input must fail.
power-report-negative:
	rm -rf $(POWER_REPORT_NEGATIVE) && mkdir -p $(POWER_REPORT_NEGATIVE)
	$(PYTHON) tests/cases/power_report_small.py $(POWER_REPORT_NEGATIVE)/good
	$(call power_report,$(POWER_REPORT_NEGATIVE)/good,$(POWER_SMALL),$(POWER_REPORT_NEGATIVE)/good/report) \
	  > $(POWER_REPORT_NEGATIVE)/good.log || (cat $(POWER_REPORT_NEGATIVE)/good.log; false)
	grep -qE "^ +gated flip-flops +1 +0\.008 " $(POWER_REPORT_NEGATIVE)/good.log
	grep -qE "^ +ungated flip-flops +3 +0\.019 " $(POWER_REPORT_NEGATIVE)/good.log
	grep -qE "^ +ungated clock leaves +2 +0\.030 " $(POWER_REPORT_NEGATIVE)/good.log
	grep -qE "^ +ungated clock upper levels +2 +0\.080 " $(POWER_REPORT_NEGATIVE)/good.log
	grep -qE "^ +gated clock trees +1 +0\.012 " $(POWER_REPORT_NEGATIVE)/good.log
	grep -qE "^ +clock delay chains +1 +0\.015 " $(POWER_REPORT_NEGATIVE)/good.log
	grep -qE "^ +SRAM clock branch +1 +0\.003 " $(POWER_REPORT_NEGATIVE)/good.log
	grep -qE "^ +spare cells +1 +0\.005 " $(POWER_REPORT_NEGATIVE)/good.log
	grep -q "power_report: classes 0.2820 mW, instances.tsv 0.2820 mW" $(POWER_REPORT_NEGATIVE)/good.log
	grep -qE "^ +u_fft +6 +0\.008 +0\.020 +0\.004 +0\.100 " $(POWER_REPORT_NEGATIVE)/good/report/power_report.rst
	grep -qE "^ +u_regs\.mode +u_regs +clk +2 +2 +0\.012 " $(POWER_REPORT_NEGATIVE)/good/report/power_report.rst
	grep -q "power_report: idle ungated registers 2, groups 1, power 0.012 mW" $(POWER_REPORT_NEGATIVE)/good.log
	$(call power_case,truncated_line,power/instances.tsv)
	grep -q "instances.tsv:13: 3 fields, 6 expected" $(POWER_REPORT_NEGATIVE)/truncated_line.log
	$(call power_case,garbled_field,power/instances.tsv)
	grep -q "instances.tsv:14: switching_w 'n/a' is not a number" $(POWER_REPORT_NEGATIVE)/garbled_field.log
	$(call power_case,no_header,power/instances.tsv)
	grep -q "instances.tsv:1: header .* expected" $(POWER_REPORT_NEGATIVE)/no_header.log
	$(call power_case,row_removed,power/instances.tsv)
	grep -q "1 instances of .*power_report_small.v are missing from .*instances.tsv, such as u_fft_gate.u_gate" \
	  $(POWER_REPORT_NEGATIVE)/row_removed.log
	$(call power_case,activity_no_q,activity/activity.tcl)
	grep -q "1 flops have no activity on Q in .*activity.tcl, such as u_regs.mode\[1\]\$$_DFFE_PP0P_" \
	  $(POWER_REPORT_NEGATIVE)/activity_no_q.log
	$(call power_case,activity_garbled,activity/activity.tcl)
	grep -q "activity.tcl:4: unparsed line" $(POWER_REPORT_NEGATIVE)/activity_garbled.log
	rm -rf $(POWER_REPORT_NEGATIVE)/missing && mkdir -p $(POWER_REPORT_NEGATIVE)/missing
	cp -r $(POWER_REPORT_NEGATIVE)/good/power $(POWER_REPORT_NEGATIVE)/missing/power
	! $(call power_report,$(POWER_REPORT_NEGATIVE)/missing,$(POWER_SMALL),$(POWER_REPORT_NEGATIVE)/missing/report) \
	  > $(POWER_REPORT_NEGATIVE)/missing.log
	grep -q "cannot read .*missing/activity/activity.tcl: .*No such file" $(POWER_REPORT_NEGATIVE)/missing.log
	@echo "power-report-negative: the small layout gave its classes, and the seven bad inputs failed as they must"

# ------------------------------------------------------------------
# Clock gates behind other gates
# ------------------------------------------------------------------

gate-nesting:
	for netlist in $(GATE_NETLISTS); do $(GATE_NESTING) $$netlist || exit 1; done

gate-nesting-synth: $(BUILD)/synth.v
	$(GATE_NESTING) $(BUILD)/synth.v

# Two gates side by side pass, a gate behind another and a gate clocked from a data input fail.
gate-nesting-negative:
	rm -rf $(GATE_NESTING_NEGATIVE) && mkdir -p $(GATE_NESTING_NEGATIVE)
	$(GATE_NESTING) tests/cases/gate_nesting_pass.v > $(GATE_NESTING_NEGATIVE)/pass.log \
	  || (cat $(GATE_NESTING_NEGATIVE)/pass.log; false)
	grep -q "gate_nesting: PASS 2 gates, none behind another" $(GATE_NESTING_NEGATIVE)/pass.log
	grep -qE "^u_right\.u_gate +sg13g2_slgcp_1 +clk +2 +0$$" $(GATE_NESTING_NEGATIVE)/pass.log
	! $(GATE_NESTING) tests/cases/gate_nesting_nested.v > $(GATE_NESTING_NEGATIVE)/nested.log
	grep -q "gate_nesting: FAIL u_inner.u_gate lies behind u_outer.u_gate" $(GATE_NESTING_NEGATIVE)/nested.log
	sed -f tests/cases/gate_nesting_unclocked.sed tests/cases/gate_nesting_pass.v > $(GATE_NESTING_NEGATIVE)/unclocked.v
	! cmp -s tests/cases/gate_nesting_pass.v $(GATE_NESTING_NEGATIVE)/unclocked.v
	! $(GATE_NESTING) $(GATE_NESTING_NEGATIVE)/unclocked.v > $(GATE_NESTING_NEGATIVE)/unclocked.log
	grep -q "gate_nesting: FAIL u_right.u_gate CLK is reached from no clock port: reached from input d" \
	  $(GATE_NESTING_NEGATIVE)/unclocked.log
	! $(GATE_NESTING) $(GATE_NESTING_NEGATIVE)/missing.v > $(GATE_NESTING_NEGATIVE)/missing.log
	grep -q "gate_nesting: FAIL cannot read .*missing.v" $(GATE_NESTING_NEGATIVE)/missing.log
	@echo "gate-nesting-negative: the side-by-side gates passed, and the nested, unclocked and missing netlists failed"
