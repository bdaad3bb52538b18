# ------------------------------------------------------------------
# model.mk  Reference model checks and bench case generation
# ------------------------------------------------------------------

PYTHON ?= python3

export PYTHONDONTWRITEBYTECODE = 1

.PHONY: cases model-test

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py
