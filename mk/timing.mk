# ----------------------------------------------------------------------------
# timing.mk
# Timing reports of both levels from their sign-off runs
# ----------------------------------------------------------------------------

TIMING_LANE_RUN   ?= $(BUILD)/signoff/lze_lane
TIMING_TOP_RUN    ?= $(BUILD)/signoff/koel_lze
TIMING_LANE_NAME  ?= L6
TIMING_TOP_NAME   ?= T6
TIMING_LANE_VIEWS ?= $(LANE_DIR)
TIMING_FLAT       ?= $(CHECKS_DIR)/flat
TIMING_DIR        ?= $(BUILD)/timing
TIMING_RST        ?= runs/timing.rst
TIMING_EXCERPTS   ?= runs/excerpts
TIMING_TOLERANCE_PS ?= 1.0
TIMING_CORNERS    := SS TT FF
TIMING_MODE       := func
TIMING_PATHS      := 10

lane_TIMING_RUN    = $(TIMING_LANE_RUN)
top_TIMING_RUN     = $(TIMING_TOP_RUN)
lane_TIMING_VIEWS :=
top_TIMING_VIEWS   = $(TIMING_LANE_VIEWS)/$(lane_VIEW_$(1))
lane_VIEW_SS      := lze_lane.lib
lane_VIEW_TT      := lze_lane_typical.lib
lane_VIEW_FF      := lze_lane_fast.lib

# timing_session: level key, design, corner. One session reads one run's
# netlist and parasitics at one corner, in the main mode.
define timing_session
$(TIMING_DIR)/$(2)/$(TIMING_MODE)_$(3).txt:
	@mkdir -p $$(dir $$@)
	@test -f $$($(1)_TIMING_RUN)/layout/final.v -a -f $$($(1)_TIMING_RUN)/parasitics/$(3).spef || \
	    { echo "$(2): no netlist or $(3) parasitics in $$($(1)_TIMING_RUN)"; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_DIR) RUN=$$($(1)_TIMING_RUN) CORNER=$(3) MODE=$(TIMING_MODE) \
	MACROS="$(lane_MACROS) $(top_MACROS)" BLOCK_VIEWS="$$(call $(1)_TIMING_VIEWS,$(3))" BLOCK_CELLS=lze_lane \
	NETLIST=$$($(1)_TIMING_RUN)/layout/final.v TOP=$(2) SPEF=$$($(1)_TIMING_RUN)/parasitics/$(3).spef \
	SDC=constraints/$(2).sdc REPORT=$$@.new PATH_COUNT=$(TIMING_PATHS) \
	sta -no_splash -exit -threads 2 scripts/timing_paths.tcl > $$@.log 2>&1 \
	    || { echo "$(2) $(3): timing session failed, see $$@.log"; exit 1; }
	@for suffix in "" .annotation .clock; do mv $$@.new$$$$suffix $$@$$$$suffix; done
endef

$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_session,lane,lze_lane,$(corner))))
$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_session,top,koel_lze,$(corner))))

TIMING_SESSIONS = $(foreach design,lze_lane koel_lze,$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(design)/$(TIMING_MODE)_$(corner).txt))

# The sessions are run afresh each time, since the run folders are replaced
# in place by each sign-off run
.PHONY: timing-reports timing-reports-bad
timing-reports:
	@rm -rf $(TIMING_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 $(TIMING_SESSIONS) && \
	$(PYTHON) scripts/timing_reports.py --level lze_lane $(TIMING_LANE_RUN) $(TIMING_LANE_NAME) \
	    --level koel_lze $(TIMING_TOP_RUN) $(TIMING_TOP_NAME) --views $(TIMING_LANE_VIEWS) \
	    --corners $(TIMING_CORNERS) --path-mode $(TIMING_MODE) --count $(TIMING_PATHS) \
	    --tolerance-ps $(TIMING_TOLERANCE_PS) --sessions $(TIMING_DIR) --flat $(TIMING_FLAT) --rst $(TIMING_RST) --excerpts $(TIMING_EXCERPTS) && \
	echo "timing-reports: $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A one-corner stand-in for a run of the top is read as given, and then with
# each of four faults planted in a copy: an unreadable endpoint slack, a
# session report without its hold section, a flat check without its clock
# figures, and a run that records no reference register for clk. The last
# must stop the session before it reads the design, the others the script,
# each with its own message.
TIMING_CASE     := tests/cases/timing_bad
TIMING_CASE_DIR  = $(BUILD)/timing_bad

timing_case = $(PYTHON) scripts/timing_reports.py --level koel_lze $(1)/run case --modes func --corners SS \
              --path-corners SS --views $(1) --sessions $(1)/sessions --flat $(1)/flat \
              --rst $(1)/timing.rst --excerpts $(1)/excerpts

timing_case_session = PLATFORM_DIR=$(PLATFORM_DIR) RUN=$(1)/run MODE=func CORNER=SS SDC=constraints/koel_lze.sdc \
                      REPORT=$(1)/sessions/func_SS.txt PATH_COUNT=1 sta -no_splash -exit scripts/timing_paths.tcl

# timing_fault: name, command that plants the fault, expected message, and
# the command that must fail, the report script unless given
define timing_fault
	@rm -rf $(TIMING_CASE_DIR)/$(1); cp -r $(TIMING_CASE) $(TIMING_CASE_DIR)/$(1)
	@$(2)
	@if $(or $(4),$(call timing_case,$(TIMING_CASE_DIR)/$(1))) > $(TIMING_CASE_DIR)/$(1).log 2>&1; then \
	    echo "timing-reports: the $(1) case passed"; exit 1; \
	elif grep -q "$(3)" $(TIMING_CASE_DIR)/$(1).log; then \
	    echo "timing-reports: $(1) case failed as expected: $$(tail -1 $(TIMING_CASE_DIR)/$(1).log)"; \
	else echo "timing-reports: the $(1) case failed, but not on its fault:"; cat $(TIMING_CASE_DIR)/$(1).log; exit 1; fi
endef

timing-reports-bad:
	@rm -rf $(TIMING_CASE_DIR); mkdir -p $(TIMING_CASE_DIR)
	@cp -r $(TIMING_CASE) $(TIMING_CASE_DIR)/good
	@$(call timing_case,$(TIMING_CASE_DIR)/good) > $(TIMING_CASE_DIR)/good.log 2>&1 || \
	    { cat $(TIMING_CASE_DIR)/good.log; echo "timing-reports: the case without a fault failed"; exit 1; }
	@echo "timing-reports: case without a fault read"
	$(call timing_fault,unparsed,sed -i '3s/\t0\.[0-9]*\t/\tnan\t/' $(TIMING_CASE_DIR)/unparsed/run/timing/func/SS/sta.tsv,unparsed slack line 3)
	$(call timing_fault,no_hold,sed -i '/^summary hold/d' $(TIMING_CASE_DIR)/no_hold/sessions/koel_lze/func_SS.txt,no hold summary)
	$(call timing_fault,no_clock,rm $(TIMING_CASE_DIR)/no_clock/flat/clock_SS.txt,missing input .*clock_SS.txt)
	$(call timing_fault,no_reference,sed -i '/^nearest.clk/d' $(TIMING_CASE_DIR)/no_reference/run/timing/func/SS/sta.tsv,no reference register of clk in,$(call timing_case_session,$(TIMING_CASE_DIR)/no_reference))
