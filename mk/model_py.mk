# ----------------------------------------------------------------------------
# model_py.mk
# Reference model self-checks and bench vectors
# ----------------------------------------------------------------------------

PYTHON ?= python3

.PHONY: model-check cases cases-check

model-check:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	$(PYTHON) model/gen_cases.py --out tests/cases --check
