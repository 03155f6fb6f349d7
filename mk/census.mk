# ----------------------------------------------------------------------------
# census.mk
# Hold and repair buffer census of both levels
# ----------------------------------------------------------------------------

CENSUS_LANE_DIR   ?= $(LANE_DIR)
CENSUS_TOP_DIR    ?= $(TOP_DIR)
CENSUS_LANE_RUN   ?= $(BUILD)/signoff/lze_lane
CENSUS_TOP_RUN    ?= $(BUILD)/signoff/koel_lze
CENSUS_DIR        ?= $(BUILD)/census
CENSUS_TITLE      ?= layouts of $(CENSUS_LANE_DIR) and $(CENSUS_TOP_DIR)
CENSUS_SAVE       ?=
CENSUS_MODES      := shift func
CENSUS_CORNER     := FF
CENSUS_PATHS      := 10
CENSUS_SETUP_FROM ?= m_axis_tready
CENSUS_SETUP_TO   ?= u_merger.*/ENA

lane_CENSUS_DIR    = $(CENSUS_LANE_DIR)
top_CENSUS_DIR     = $(CENSUS_TOP_DIR)
lane_CENSUS_RUN    = $(CENSUS_LANE_RUN)
top_CENSUS_RUN     = $(CENSUS_TOP_RUN)
lane_CENSUS_LEFS   = $(CELL_LEFS) $(lane_LEFS)
top_CENSUS_LEFS    = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(CENSUS_LANE_DIR)/lze_lane.lef
lane_CENSUS_BLOCKS :=
top_CENSUS_BLOCKS  := lze_lane
lane_CENSUS_VIEWS  :=
top_CENSUS_VIEWS   = $(CENSUS_LANE_DIR)/$(lane_VIEW_$(1))

# ----------------------------------------------------------------------------
# Buffers in the final layout
# ----------------------------------------------------------------------------
# The DEF is checked in the recipe and is no prerequisite, so that make
# never rebuilds a layout for the census.
define census_buffers
$(CENSUS_DIR)/$(2)/buffers.txt:
	@mkdir -p $$(dir $$@)
	@test -f $$($(1)_CENSUS_DIR)/12_final.def || { echo "$(2): no 12_final.def in $$($(1)_CENSUS_DIR)"; exit 1; }
	@$$(PYTHON) scripts/buffer_census.py --level $(2) --def $$($(1)_CENSUS_DIR)/12_final.def \
	    --lef $$($(1)_CENSUS_LEFS) --block $$($(1)_CENSUS_BLOCKS) --title "$$(CENSUS_TITLE)" \
	    --report $$@.new --csv $$(basename $$@).csv > $$@.log 2>&1 \
	    || { tail -1 $$@.log; echo "$(2): buffer census failed, see $$@.log"; exit 1; }
	@mv $$@.new $$@
endef

$(eval $(call census_buffers,lane,lze_lane))
$(eval $(call census_buffers,top,koel_lze))

# ----------------------------------------------------------------------------
# Hold paths to scan inputs
# ----------------------------------------------------------------------------
# census_session: level key, design, mode, corner, extra settings
define census_session
$(CENSUS_DIR)/$(2)/paths_$(3)_$(4).txt:
	@mkdir -p $$(dir $$@)
	@test -f $$($(1)_CENSUS_RUN)/layout/final.v -a -f $$($(1)_CENSUS_RUN)/parasitics/$(4).spef || \
	    { echo "$(2): no netlist or $(4) parasitics in $$($(1)_CENSUS_RUN)"; exit 1; }
	@PLATFORM_DIR=$$(PLATFORM_DIR) RUN=$$($(1)_CENSUS_RUN) CORNER=$(4) MODE=$(3) \
	MACROS="$$(lane_MACROS) $$(top_MACROS)" BLOCK_VIEWS="$$(call $(1)_CENSUS_VIEWS,$(4))" BLOCK_CELLS=lze_lane \
	NETLIST=$$($(1)_CENSUS_RUN)/layout/final.v TOP=$(2) SPEF=$$($(1)_CENSUS_RUN)/parasitics/$(4).spef \
	SDC=constraints/$(2).sdc REPORT=$$@ PATH_COUNT=$(CENSUS_PATHS) TITLE="$$(CENSUS_TITLE)" $(5) \
	sta -no_splash -exit -threads 2 scripts/scan_hold_paths.tcl > $$@.log 2>&1 \
	    || { echo "$(2) $(3) $(4): census session failed, see $$@.log"; exit 1; }
endef

$(foreach mode,$(CENSUS_MODES),$(eval $(call census_session,lane,lze_lane,$(mode),$(CENSUS_CORNER))))
$(foreach mode,$(CENSUS_MODES),$(eval $(call census_session,top,koel_lze,$(mode),$(CENSUS_CORNER))))

# The port path of the top is read at SS, where it limits setup
$(eval $(call census_session,top,koel_lze,func,SS,SETUP_FROM="$(CENSUS_SETUP_FROM)" SETUP_TO="$(CENSUS_SETUP_TO)"))

CENSUS_OUTPUTS = $(foreach design,lze_lane koel_lze,$(CENSUS_DIR)/$(design)/buffers.txt \
                   $(foreach mode,$(CENSUS_MODES),$(CENSUS_DIR)/$(design)/paths_$(mode)_$(CENSUS_CORNER).txt)) \
                 $(CENSUS_DIR)/koel_lze/paths_func_SS.txt

# Run afresh each time, since the run folders are replaced in place
.PHONY: buffer-census buffer-census-bad
buffer-census:
	@rm -rf $(CENSUS_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 $(CENSUS_OUTPUTS) || exit 1; \
	echo "buffer-census: $$(( $$(date +%s) - start )) s, in $(CENSUS_DIR)"
	@$(if $(CENSUS_SAVE),mkdir -p $(CENSUS_SAVE) && \
	for design in lze_lane koel_lze; do \
	    cp $(CENSUS_DIR)/$$design/buffers.txt $(CENSUS_SAVE)/buffers_$$design.txt; \
	    for file in $(CENSUS_DIR)/$$design/paths_*.txt; do \
	        cp $$file $(CENSUS_SAVE)/$$(basename $$file .txt | sed "s/^paths_/paths_$${design}_/").txt; \
	    done; \
	done && echo "buffer-census: saved in $(CENSUS_SAVE)",:)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A small hand-written layout is read as it is, and then with each of five
# faults planted in a copy. Each fault must stop the census with its own
# message.
CENSUS_CASE      = $(CASES)/census_bad/census_case.def
CENSUS_CASE_DIR  = $(BUILD)/census_bad

census_case = $(PYTHON) scripts/buffer_census.py --level census_case --def $(1) --lef $(CELL_LEFS) \
              --title "hand-written case" --report $(basename $(1)).txt --csv $(basename $(1)).csv

# census_fault: name, sed script that plants the fault, expected message
define census_fault
	@sed '$(2)' $(CENSUS_CASE) > $(CENSUS_CASE_DIR)/$(1).def
	@if $(call census_case,$(CENSUS_CASE_DIR)/$(1).def) > $(CENSUS_CASE_DIR)/$(1).log 2>&1; then \
	    echo "buffer-census: the $(1) case passed"; exit 1; \
	elif grep -q "$(3)" $(CENSUS_CASE_DIR)/$(1).log; then \
	    echo "buffer-census: $(1) case failed as expected: $$(tail -1 $(CENSUS_CASE_DIR)/$(1).log)"; \
	else echo "buffer-census: the $(1) case failed, but not on its fault:"; cat $(CENSUS_CASE_DIR)/$(1).log; exit 1; fi
endef

buffer-census-bad:
	@rm -rf $(CENSUS_CASE_DIR); mkdir -p $(CENSUS_CASE_DIR)
	@cp $(CENSUS_CASE) $(CENSUS_CASE_DIR)/good.def
	@$(call census_case,$(CENSUS_CASE_DIR)/good.def) > $(CENSUS_CASE_DIR)/good.log 2>&1 || \
	    { cat $(CENSUS_CASE_DIR)/good.log; echo "buffer-census: the case without a fault failed"; exit 1; }
	@grep -Eq '^scan input +2 +3 ' $(CENSUS_CASE_DIR)/good.txt && \
	 grep -Eq '^flop QN +1 +2 ' $(CENSUS_CASE_DIR)/good.txt && \
	 grep -Eq '^\(all\) +3 +2 +66.7% +3$$' $(CENSUS_CASE_DIR)/good.txt || \
	    { cat $(CENSUS_CASE_DIR)/good.txt; echo "buffer-census: wrong counts for the case without a fault"; exit 1; }
	@echo "buffer-census: case without a fault counted as expected"
	$(call census_fault,component,s/_1_ NAND2xp5_ASAP7_75t_R + PLACED/_1_ NAND2xp5_ASAP7_75t_R PLACED/,unparsed component)
	$(call census_fault,master,s/NAND2xp5_ASAP7_75t_R/NAND2xp9_ASAP7_75t_R/,unknown masters: NAND2xp9)
	$(call census_fault,net_line,s/^      NEW M3/      NEXT M3/,unparsed net line)
	$(call census_fault,pin,s/( r1 SI )/( r1 SJ )/,which SDFHx1_ASAP7_75t_R does not have)
	$(call census_fault,no_nets,s/^NETS 10 ;/NETZ 10 ;/,no NETS section)

# ----------------------------------------------------------------------------
# Hold slack of the flow against sign-off
# ----------------------------------------------------------------------------
# The hold guard of the flow's repair rests on how far the flow's own
# session, with SS and FF loaded together and its own extraction, reads hold
# above sign-off's one-corner sessions. Both lists are taken endpoint by
# endpoint from the final layout and its sign-off run.
# hold_gap: level key, design
define hold_gap
$(CENSUS_DIR)/$(2)/hold_gap.txt:
	@mkdir -p $$(dir $$@)
	@test -f $$($(1)_CENSUS_DIR)/12_final.odb || { echo "$(2): no 12_final.odb in $$($(1)_CENSUS_DIR)"; exit 1; }
	@ls $$($(1)_CENSUS_RUN)/timing/*/FF/sta.tsv > /dev/null || { echo "$(2): no FF timing in $$($(1)_CENSUS_RUN)"; exit 1; }
	FLOW_LEVEL=$(1) RESULTS_DIR=$(CENSUS_DIR)/$(2) IN_DB=$$($(1)_CENSUS_DIR)/12_final.odb SDC_FILE=$$($(1)_SDC) \
	LZE_MODE=func PLATFORM_DIR=$$(PLATFORM_DIR) CORNERS="$$(REPAIR_CORNERS)" $$(call block_env,$(1)) \
	GAP_REPORT=$(CENSUS_DIR)/$(2)/flow_hold.tsv $$(call run_layout,scripts/hold_gap.tcl,$(CENSUS_DIR)/$(2)/hold_gap.log)
	$$(PYTHON) scripts/hold_gap.py --level $(2) --flow $(CENSUS_DIR)/$(2)/flow_hold.tsv \
	    --signoff $$(wildcard $$($(1)_CENSUS_RUN)/timing/*/FF/sta.tsv) --report $$@
endef

$(eval $(call hold_gap,lane,lze_lane))
$(eval $(call hold_gap,top,koel_lze))

.PHONY: hold-gap hold-gap-bad
hold-gap:
	@rm -f $(CENSUS_DIR)/lze_lane/hold_gap.txt $(CENSUS_DIR)/koel_lze/hold_gap.txt
	@$(MAKE) --no-print-directory $(CENSUS_DIR)/lze_lane/hold_gap.txt $(CENSUS_DIR)/koel_lze/hold_gap.txt

HOLD_GAP_CASE     = $(CASES)/hold_gap_bad
HOLD_GAP_CASE_DIR = $(BUILD)/hold_gap_bad

hold_gap_case = $(PYTHON) scripts/hold_gap.py --level case --flow $(1)/flow_hold.tsv --signoff $(1)/sta.tsv \
                --report $(1)/hold_gap.txt

# hold_gap_fault: name, file, sed script that plants the fault, expected message
define hold_gap_fault
	@rm -rf $(HOLD_GAP_CASE_DIR)/$(1); cp -r $(HOLD_GAP_CASE) $(HOLD_GAP_CASE_DIR)/$(1)
	@sed -i '$(3)' $(HOLD_GAP_CASE_DIR)/$(1)/$(2)
	@if $(call hold_gap_case,$(HOLD_GAP_CASE_DIR)/$(1)) > $(HOLD_GAP_CASE_DIR)/$(1).log 2>&1; then \
	    echo "hold-gap: the $(1) case passed"; exit 1; \
	elif grep -q "$(4)" $(HOLD_GAP_CASE_DIR)/$(1).log; then \
	    echo "hold-gap: $(1) case failed as expected: $$(tail -1 $(HOLD_GAP_CASE_DIR)/$(1).log)"; \
	else echo "hold-gap: the $(1) case failed, but not on its fault:"; cat $(HOLD_GAP_CASE_DIR)/$(1).log; exit 1; fi
endef

hold-gap-bad:
	@rm -rf $(HOLD_GAP_CASE_DIR); mkdir -p $(HOLD_GAP_CASE_DIR)
	@cp -r $(HOLD_GAP_CASE) $(HOLD_GAP_CASE_DIR)/good
	@$(call hold_gap_case,$(HOLD_GAP_CASE_DIR)/good) > $(HOLD_GAP_CASE_DIR)/good.log 2>&1 && \
	 grep -q '^largest gap 2.00 ps' $(HOLD_GAP_CASE_DIR)/good/hold_gap.txt || \
	    { cat $(HOLD_GAP_CASE_DIR)/good.log; echo "hold-gap: the case without a fault failed"; exit 1; }
	@echo "hold-gap: case without a fault read as expected"
	$(call hold_gap_fault,flow,flow_hold.tsv,2s/0.015000/n.a./,unparsed line 2)
	$(call hold_gap_fault,signoff,sta.tsv,1s/0.018000/n.a./,unparsed hold line 1)
	$(call hold_gap_fault,empty,sta.tsv,/hold/d,no hold slack)

# ----------------------------------------------------------------------------
# One hold path in both sessions
# ----------------------------------------------------------------------------
# The top's hold path to one endpoint at FF, as the flow's session times it
# and as an own session on the sign-off run's netlist, parasitics and
# Liberty times it, so that arcs, derates, parasitics and clock arrivals can
# be read side by side
HOLD_GAP_PIN ?=
HOLD_PATH_DIR = $(CENSUS_DIR)/koel_lze/hold_path

.PHONY: hold-gap-path
hold-gap-path:
	@test -n "$(HOLD_GAP_PIN)" || { echo "hold-gap-path: name the endpoint as HOLD_GAP_PIN"; exit 1; }
	@test -f $(top_CENSUS_DIR)/12_final.odb -a -f $(top_CENSUS_RUN)/parasitics/FF.spef || \
	    { echo "hold-gap-path: no layout in $(top_CENSUS_DIR) or no FF parasitics in $(top_CENSUS_RUN)"; exit 1; }
	@rm -rf $(HOLD_PATH_DIR) && mkdir -p $(HOLD_PATH_DIR)
	FLOW_LEVEL=top RESULTS_DIR=$(HOLD_PATH_DIR) IN_DB=$(top_CENSUS_DIR)/12_final.odb SDC_FILE=$(top_SDC) \
	LZE_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) CORNERS="$(REPAIR_CORNERS)" $(call block_env,top) \
	GAP_REPORT=$(HOLD_PATH_DIR)/flow_hold.tsv HOLD_PIN='$(HOLD_GAP_PIN)' HOLD_PATH_REPORT=$(HOLD_PATH_DIR)/flow.txt \
	$(call run_layout,scripts/hold_gap.tcl,$(HOLD_PATH_DIR)/flow.log)
	PLATFORM_DIR=$(PLATFORM_DIR) RUN=$(top_CENSUS_RUN) CORNER=FF MODE=func \
	MACROS="$(lane_MACROS) $(top_MACROS)" BLOCK_VIEWS="$(call top_CENSUS_VIEWS,FF)" BLOCK_CELLS=lze_lane \
	NETLIST=$(top_CENSUS_RUN)/layout/final.v TOP=koel_lze SPEF=$(top_CENSUS_RUN)/parasitics/FF.spef \
	SDC=constraints/koel_lze.sdc REPORT=$(HOLD_PATH_DIR)/signoff.txt PATH_COUNT=1 HOLD_PIN='$(HOLD_GAP_PIN)' \
	sta -no_splash -exit -threads 2 scripts/timing_paths.tcl > $(HOLD_PATH_DIR)/signoff.log 2>&1 \
	    || { echo "hold-gap-path: own session failed, see $(HOLD_PATH_DIR)/signoff.log"; exit 1; }
	@for file in flow.txt signoff.txt.hold_pin; do \
	    grep -q 'slack' $(HOLD_PATH_DIR)/$$file || { echo "hold-gap-path: no path in $$file"; exit 1; }; \
	done
	@grep -h 'slack' $(HOLD_PATH_DIR)/flow.txt $(HOLD_PATH_DIR)/signoff.txt.hold_pin
