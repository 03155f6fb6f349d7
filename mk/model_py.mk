# ----------------------------------------------------------------------------
# model_py.mk
# Reference model self-checks and bench vectors
# ----------------------------------------------------------------------------

PYTHON ?= python3

.PHONY: model-check

model-check:
	$(PYTHON) model/test_model.py
