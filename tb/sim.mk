# ------------------------------------------------------------------
# sim.mk  Verilator build and runs of the pna testbench
# ------------------------------------------------------------------

PYTHON     ?= python3
VERILATOR  ?= verilator
THREADS    ?= 4
PERIOD_NS  ?= 6.666

BENCH_DIR  := build/bench
BENCH_BIN  := $(BENCH_DIR)/Vpna_tb
SRAM_VLOG  := /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_FILES := $(SRAM_VLOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(SRAM_VLOG)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
              $(SRAM_VLOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
              $(SRAM_VLOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_FILES := tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_tiehi.v tb/cells/sg13g2_tielo.v
TB_FILES   := tb/pna_tb.sv

# Runs as design.json lists them, one plusargs entry a line
RUNS_CMD   := $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# Crossing and reset runs at more host phases. At 6.666 ns against 10 ns the phase between the clocks moves
# about 2 ps every 20 ns, so each run sees nearly one phase, and the seed sets where the host clock starts.
# Sign-off takes at most twelve runs, so these run here and in CI, beside design.json's seed 1.
SEEDED     := reset_host reset_both backpressure reset_pair
SEEDS      ?= 2 3 4 5 6 7 8
SEEDS_CMD  := for test in $(SEEDED); do for seed in $(SEEDS); do \
                if [ $$test = reset_both ]; then rand="+verilator+rand+reset+2 +verilator+seed+$$((seed + 5))"; \
                else rand=""; fi; echo "+test=$$test +seed=$$seed $$rand"; done; done

# Cases that design.json does not list, run here and in CI before the seeded runs
CASE_RUNS  := gains_timing

VFLAGS     := --binary --timing -O2 --top-module pna_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
              +define+FUNCTIONAL --build-jobs $(THREADS) -j $(THREADS) --Mdir $(BENCH_DIR)/obj -o ../Vpna_tb

.PHONY: bench bench-seeds bench-cases bench-one bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(RTL_FILES) $(TB_FILES) $(CELL_FILES) design.json tb/sim.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VFLAGS) $(SRAM_FILES) $(CELL_FILES) $(RTL_FILES) $(TB_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; false)

# Every run, with a line per run and the figures; fails when a run does not pass
bench: $(BENCH_BIN)
	@{ $(RUNS_CMD); $(SEEDS_CMD); } | { failed=0; while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+test=\([^ ]*\).*/\1/')$$(echo "$$args" | sed -n 's/.* +seed=\([0-9]*\).*/_s\1/p'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_DIR)/$$name.log | tail -1); \
	  errors=$$(grep -c '^ERROR' $(BENCH_DIR)/$$name.log); \
	  printf '%-14s %-11s %6.2f s  %s error lines\n' "$$name" "$${verdict:-NO VERDICT}" \
	    $$(echo "$$end - $$start" | bc) "$$errors"; \
	  grep '^FIGURE' $(BENCH_DIR)/$$name.log || true; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed; }

# The seeded runs alone, after the cases outside design.json
bench-seeds: $(BENCH_BIN) bench-cases
	@$(SEEDS_CMD) | { failed=0; while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+test=\([^ ]*\) +seed=\([0-9]*\).*/\1_s\2/'); \
	  $(BENCH_BIN) $$args +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_DIR)/$$name.log | tail -1); \
	  printf '%-18s %s\n' "$$name" "$${verdict:-NO VERDICT}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed; }

# The cases outside design.json, each with the error lines of a failed run
bench-cases: $(BENCH_BIN)
	@failed=0; for test in $(CASE_RUNS); do \
	  $(BENCH_BIN) +test=$$test +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_DIR)/$$test.log | tail -1); \
	  printf '%-18s %s\n' "$$test" "$${verdict:-NO VERDICT}"; \
	  if [ "$$verdict" != "BENCH PASS" ]; then grep '^ERROR' $(BENCH_DIR)/$$test.log | head -10; \
	    grep -E '^SUMMARY (test|failed)' $(BENCH_DIR)/$$test.log; failed=1; fi; \
	done; exit $$failed

# One run: make -f tb/sim.mk bench-one TEST=NAME
bench-one: $(BENCH_BIN)
	@args=$$($(RUNS_CMD) | grep -E "^\+test=$(TEST)( |$$)" | head -1); \
	if [ -z "$$args" ]; then args="+test=$(TEST)"; fi; \
	echo "$(BENCH_BIN) $$args +period_ns=$(PERIOD_NS)"; \
	$(BENCH_BIN) $$args +period_ns=$(PERIOD_NS) | tee $(BENCH_DIR)/$(TEST).log | tail -40
