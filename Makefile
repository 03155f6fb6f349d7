# ----------------------------------------------------------------------------
# Makefile
# Koel-LZE build, test and sign-off targets
# ----------------------------------------------------------------------------

BUILD ?= build

.PHONY: all
all: bench signoff

# The Python environment comes first, since other rules name it as a
# prerequisite
include mk/python.mk
include $(filter-out mk/python.mk,$(sort $(wildcard mk/*.mk)))
