# ------------------------------------------------------------------
# four_state.mk  Unit cases in the four-state simulator
# ------------------------------------------------------------------

FOUR_STATE_WORK ?= build/unit/four_state
UNIT_PENDING    ?= tests/unit/pending

# Case, top module, seed, sources and plusargs. The exit code and the times are kept beside the log and the verdict
# is left to four_state_judge, so that a listed miss is judged rather than stopping make.
four_state_case = echo "four-state $(1)" && rm -rf $(FOUR_STATE_WORK)/$(1) && mkdir -p $(FOUR_STATE_WORK)/$(1) && \
                  printf '%s\n' $(4) > $(FOUR_STATE_WORK)/$(1)/files.f && start=$$(date +%s%N) && \
                  { $(call sim_run,$(FOUR_STATE_WORK)/$(1)/files.f,$(2),$(3)) > $(FOUR_STATE_WORK)/$(1)/run.log 2>&1; \
                    echo $$? > $(FOUR_STATE_WORK)/$(1)/status; } && \
                  echo "$$start $$(date +%s%N)" > $(FOUR_STATE_WORK)/$(1)/time

# Verdicts of the cases named, or of every case folder with --all
four_state_judge = $(PYTHON) scripts/unit_pending.py --pending $(UNIT_PENDING) --work $(FOUR_STATE_WORK) $(1)
