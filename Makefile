# ----------------------------------------------------------------------------
# Makefile
# Koel-LZE build, test and sign-off targets
# ----------------------------------------------------------------------------

BUILD ?= build

.PHONY: all
all: bench signoff

include $(sort $(wildcard mk/*.mk))
