# ----------------------------------------------------------------------------
# lane_rtl.mk
# Lane RTL lint
# ----------------------------------------------------------------------------

LANE_MODELS := tb/models/lze_model_fault_pkg.sv \
               tb/models/fakeram_256x128.sv \
               tb/models/fakeram_256x64.sv \
               tb/models/ICGx1_ASAP7_75t_R.sv

LANE_LINT := verilator --lint-only -Wall --top-module lze_lane mk/lane_lint.vlt $(LANE_MODELS) -f rtl/lane.f

# Both legal comparator counts
.PHONY: lint-lane
lint-lane:
	$(LANE_LINT)
	$(LANE_LINT) -GCOMPARATORS=1
