# ----------------------------------------------------------------------------
# python.mk
# Python environment for drop maps and read-back
# ----------------------------------------------------------------------------

PYTHON          ?= python3
PYTHON_ENV      := $(BUILD)/python
ENV_PYTHON      := $(PYTHON_ENV)/bin/python
PYTHON_PACKAGES := $(PYTHON_ENV)/requirements.txt

# The environment sees the machine's own packages and adds what
# requirements.txt pins beyond them. pip keeps no cache, because HOME may be
# empty or read-only on a build machine.
$(PYTHON_PACKAGES): requirements.txt
	rm -rf $(PYTHON_ENV)
	$(PYTHON) -m venv --system-site-packages $(PYTHON_ENV)
	$(ENV_PYTHON) -m pip install --quiet --no-input --no-cache-dir -r requirements.txt
	cp requirements.txt $@

.PHONY: python-packages
python-packages: $(PYTHON_PACKAGES)
