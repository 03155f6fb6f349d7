# ----------------------------------------------------------------------------
# top_rtl.mk
# Lint of the top-level RTL
# ----------------------------------------------------------------------------

VERILATOR      ?= verilator
TOP_LINT_DIR   ?= $(BUILD)/top_lint
TOP_LINT_MODELS = tb/models/ICGx1_ASAP7_75t_R.sv \
                  tb/models/lze_model_fault_pkg.sv \
                  tb/models/fakeram7_256x256.sv \
                  tb/models/fakeram_256x128.sv \
                  tb/models/fakeram_256x64.sv

# top.f stands alone for synthesis, so the wrappers that both levels use
# are taken from it and not again from the lane's list.
TOP_LINT_LANE   = $(filter-out $(shell sed -e "s|//.*||" rtl/top.f),$(shell cat rtl/lane.f))

.PHONY: lint-top

# The models stand in for the macros and the clock-gate cell only, so their
# warnings are switched off by a control file and every RTL warning fails.
lint-top:
	@mkdir -p $(TOP_LINT_DIR)
	@printf '%s\n' '`verilator_config' 'lint_off -file "*tb/models/*"' > $(TOP_LINT_DIR)/models.vlt
	$(VERILATOR) --lint-only -Wall --top-module koel_lze \
	  $(TOP_LINT_DIR)/models.vlt mk/lane_lint.vlt $(TOP_LINT_MODELS) $(TOP_LINT_LANE) -f rtl/top.f
