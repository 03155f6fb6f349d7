# ----------------------------------------------------------------------------
# power.mk
# Grid summary, bump table, drop maps and peak drop
# ----------------------------------------------------------------------------

TOP_DEF    ?= $(TOP_DIR)/final/koel_lze.def
LANE_DEF   ?= $(LANE_DIR)/final/lze_lane.def
LANE_LEF   ?= $(LANE_DIR)/lze_lane.lef
STORE_LEF  := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
LANE_LEFS  := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SUPPLY_V   := 0.7
POWER_DIR   = $(CHECKS_DIR)/power

# need_file: file, what it is. Stops the recipe when the file is missing.
need_file = test -f $(1) || { echo "$(2): no $(1)"; exit 1; }

# ----------------------------------------------------------------------------
# 1. Grid as drawn, both levels
# ----------------------------------------------------------------------------
.PHONY: grid-summary
grid-summary:
	@$(call need_file,$(TOP_DEF),grid-summary)
	@$(call need_file,$(LANE_DEF),grid-summary)
	$(PYTHON) scripts/grid_summary.py $(LANE_DEF) --out $(POWER_DIR)/grid_lze_lane.txt
	$(PYTHON) scripts/grid_summary.py $(TOP_DEF) --out $(POWER_DIR)/grid_koel_lze.txt

# ----------------------------------------------------------------------------
# 2. Bump table from the routed top
# ----------------------------------------------------------------------------
.PHONY: bump-table
bump-table:
	@$(call need_file,$(TOP_DEF),bump-table)
	$(PYTHON) scripts/bump_sources.py --settings flow/top/settings.tcl --def $(TOP_DEF) --table doc/bumps.csv

# ----------------------------------------------------------------------------
# 3. Drop maps at 1.25 times the load of each level's sign-off run
# ----------------------------------------------------------------------------
.PHONY: ir-maps
ir-maps: $(PYTHON_PACKAGES)
	@$(call need_file,$(TOP_DEF),ir-maps)
	@$(call need_file,$(LANE_DEF),ir-maps)
	$(ENV_PYTHON) scripts/ir_maps.py --level koel_lze --ir $(IR_TOP_RUN)/ir --def $(TOP_DEF) \
	    --lef $(STORE_LEF) $(LANE_LEF) --bumps doc/bumps.csv --supply $(SUPPLY_V) --scale $(IR_PEAK_SCALE) \
	    --out runs --report $(POWER_DIR)/ir_maps_koel_lze.txt
	$(ENV_PYTHON) scripts/ir_maps.py --level lze_lane --ir $(IR_LANE_RUN)/ir --def $(LANE_DEF) \
	    --lef $(LANE_LEFS) --cell 1.0 --supply $(SUPPLY_V) --scale $(IR_PEAK_SCALE) \
	    --out runs --report $(POWER_DIR)/ir_maps_lze_lane.txt

# ----------------------------------------------------------------------------
# 4. Drop at the requirements' peak
# ----------------------------------------------------------------------------
# The sign-off window holds the lanes' records and one fetch. The loader and
# its bus take their power from the window of the load that follows, in a
# run of the workload on the routed top's netlist with the lanes' RTL.
PEAK_DIR    = $(BUILD)/peak
PEAK_SIM    = $(PEAK_DIR)/sim
PEAK_EXE    = $(PEAK_SIM)/obj/Vkoel_lze_tb
PEAK_CELLS  = $(PEAK_SIM)/cells
LANE_RTL    = $(shell sed -e 's|//.*||' rtl/lane.f | awk NF)
PEAK_BENCH  = tb/models/lze_model_fault_pkg.sv tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv \
              tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/altos_dff.sv
PEAK_STREAM_CELLS := u_loader.*
PEAK_STREAM_PINS  := u_lane*/ld_*

# The kit's clock gate model and flop primitive are replaced by the bench's.
# The primitive's state changes in the active region, so with the zero-delay
# clock tree a flop on a later leaf took its driver's new value (two stages
# in one edge), which corrupted the workload. Named instances of the bench's
# module update in the nonblocking region, as the lanes' registers do.
$(PEAK_CELLS)/done: $(CELL_MODELS)/done tb/models/altos_dff.sv
	@mkdir -p $(PEAK_CELLS)
	@for file in $(CELL_MODELS)/*.v; do \
	    sed -e '/^module ICGx1_ASAP7_75t_R\b/,/^endmodule/d' -e '/^primitive altos_dff\b/,/^endprimitive/d' \
	        -e 's/^\(\s*\)altos_dff (/\1altos_dff u_state (/' $$file > $(PEAK_CELLS)/$$(basename $$file); \
	done
	@! grep -hwE 'altos_dff' $(PEAK_CELLS)/*.v | grep -vE '^\s*altos_dff u_state \(' || \
	    { echo "ir-peak: the kit's flop primitive is still in $(PEAK_CELLS)"; exit 1; }
	@grep -q 'altos_dff u_state' $(PEAK_CELLS)/*.v || \
	    { echo "ir-peak: no flop of the kit's models uses the bench's module"; exit 1; }
	@touch $@

$(PEAK_EXE): $(PEAK_CELLS)/done $(top_NETLIST) $(LANE_RTL) $(PEAK_BENCH) $(shell cat tb/bench.f) scripts/power_window.sv
	@mkdir -p $(PEAK_SIM)
	verilator --binary --timing --trace-vcd --trace-underscore -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module koel_lze_tb -Mdir $(PEAK_SIM)/obj \
	  --x-initial unique --x-assign unique $(PEAK_BENCH) $(PEAK_CELLS)/*.v $(top_NETLIST) $(LANE_RTL) \
	  -f tb/bench.f scripts/power_window.sv > $(PEAK_SIM)/build.log 2>&1 || (tail -40 $(PEAK_SIM)/build.log; exit 1)

# The whole workload first, which must pass and which places the window
$(PEAK_SIM)/load.vcd: $(PEAK_EXE)
	$(PEAK_EXE) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(PEAK_SIM)/workload.log 2>&1 || true
	@grep -v '^- ' $(PEAK_SIM)/workload.log | tail -1 | grep -qx 'BENCH PASS' || \
	    { tail -5 $(PEAK_SIM)/workload.log; echo "ir-peak: the workload fails on the netlist"; exit 1; }
	$(PYTHON) scripts/ir_peak.py window --bench-log $(PEAK_SIM)/workload.log --period $(BENCH_PERIOD_NS) \
	    --out $(PEAK_SIM) > $(PEAK_SIM)/window.txt
	$(PEAK_EXE) +test=workload +period_ns=$(BENCH_PERIOD_NS) $$(cat $(PEAK_SIM)/window.txt) \
	    +window_vcd=$@.new > $(PEAK_SIM)/window.log 2>&1 || true
	@grep -q '^WINDOW ' $(PEAK_SIM)/window.log || { tail -5 $(PEAK_SIM)/window.log; echo "ir-peak: no window dumped"; exit 1; }
	@mv $@.new $@

$(PEAK_DIR)/load/instances.tsv: $(PEAK_SIM)/load.vcd $(top_NETLIST) $(top_SPEF)
	@mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(dir $@) MACROS="$(top_MACROS)" BLOCK_LIB=$(LANE_DIR)/lze_lane_typical.lib \
	NETLIST=$(top_NETLIST) TOP=koel_lze SPEF=$(top_SPEF) SDC=$(top_SDC_CHECK) VCD=$< VCD_SCOPE=koel_lze_tb/dut \
	STREAM_CELLS='$(PEAK_STREAM_CELLS)' STREAM_PINS='$(PEAK_STREAM_PINS)' \
	    sta -no_splash -exit -threads $(THREADS) scripts/window_power.tcl > $(dir $@)power.log 2>&1 \
	    || { tail -5 $(dir $@)power.log; exit 1; }
	@grep -q '^unannotated *0$$' $(dir $@)annotation.txt || { cat $(dir $@)annotation.txt; echo "ir-peak: activity incomplete"; exit 1; }

# peak_solve: lane report, output folder. Sets status.
peak_solve = mkdir -p $(2); status=PASS; \
	$(PYTHON) scripts/ir_peak.py prepare --window $(IR_TOP_RUN)/power/instances.tsv \
	    --stream $(PEAK_DIR)/load/instances.tsv --lane-report $(1) \
	    --limits signoff/koel_lze.limits.toml --sources signoff/koel_lze.bumps.toml --supply $(SUPPLY_V) \
	    --out $(2) || status=FAIL; \
	rm -f $(2)/solve.log; \
	if [ $$status = PASS ]; then \
	    PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(2) LAYOUT=$(TOP_DEF) MACRO_LEFS="$(STORE_LEF) $(LANE_LEF)" \
	    LOAD=$(2)/load.tsv SUPPLY=$(SUPPLY_V) $(call run_layout,scripts/ir_peak.tcl,$(2)/solve.log) || status=FAIL; \
	fi; \
	$(PYTHON) scripts/ir_peak.py report --lane-report $(1) --log $(2)/solve.log --supply $(SUPPLY_V) \
	    --scale $(IR_PEAK_SCALE) --limit-pct $(IR_LIMIT_PCT) --out $(2) || status=FAIL

.PHONY: ir-peak ir-peak-bad
ir-peak: $(PEAK_DIR)/load/instances.tsv
	@$(call need_file,$(TOP_DEF),ir-peak)
	@start=$$(date +%s); \
	$(call peak_solve,$(IR_LANE_RUN)/report.json,$(PEAK_DIR)/solve); \
	$(call record,ir_peak,$(notdir $(TOP_DEF)) with $(IR_TOP_RUN) and $(IR_LANE_RUN))

# A lane report of four lanes' power must take the top over the limit
ir-peak-bad: $(PEAK_DIR)/load/instances.tsv
	@$(call need_file,$(TOP_DEF),ir-peak-bad)
	@$(call peak_solve,$(CASES)/ir_peak_bad/report.json,$(PEAK_DIR)/bad); \
	$(call expect_failure,ir_peak,grep -q '^FAIL VDD' $(PEAK_DIR)/bad/ir_peak.txt)
