# ----------------------------------------------------------------------------
# flow.mk
# Synthesis and placement of the lane and the top
# ----------------------------------------------------------------------------

include tools/tools.mk

PYTHON        ?= python3
LANE_DIR      ?= $(BUILD)/lze_lane
TOP_DIR       ?= $(BUILD)/koel_lze
lane_DIR      := $(LANE_DIR)
top_DIR       := $(TOP_DIR)
LANE_FILELIST ?= rtl/lane.f
TOP_FILELIST  ?= rtl/top.f
LANE_SDC      ?= constraints/lze_lane.sdc
TOP_SDC       ?= constraints/koel_lze.sdc
SDC_DIR       ?= /opt/signoff

# Sources named by a file list, for the content stamps
list_sources = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(1) 2>/dev/null | grep -v '^[[:space:]]*[-+]' | tr -s ' \t' '\n' | grep .)

# Rewrite a stamp only when the sums of its inputs change, so that a stage
# reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
lane_SYNTH_INPUTS = $(LANE_FILELIST) $(call list_sources,$(LANE_FILELIST)) $(LANE_SDC) \
                    $(SYNTH_SCRIPT) tools/tools.mk
top_SYNTH_INPUTS  = $(TOP_FILELIST) $(call list_sources,$(TOP_FILELIST)) $(TOP_SDC) \
                    $(SYNTH_SCRIPT) tools/tools.mk $(lane_DIR)/lze_lane.lib

$(lane_DIR)/synth.sha: $(lane_SYNTH_INPUTS) FORCE
	$(call stamp,$@,$(lane_SYNTH_INPUTS))

$(lane_DIR)/lze_lane.v: $(lane_DIR)/synth.sha
	@mkdir -p $(lane_DIR)/synth
	SYNTH_TOP=lze_lane SYNTH_FILELIST=$(LANE_FILELIST) SYNTH_SDC=$(LANE_SDC) SYNTH_SDC_DIR=$(SDC_DIR) \
	SYNTH_OUT=$(lane_DIR)/synth SYNTH_VT="L R" SYNTH_MACROS="fakeram_256x128 fakeram_256x64" \
	LZE_MODE=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(call run_synthesis,$(SYNTH_SCRIPT),$(lane_DIR)/synth/synth.log)
	cp $(lane_DIR)/synth/lze_lane.v $@

$(top_DIR)/synth.sha: $(top_SYNTH_INPUTS) FORCE
	$(call stamp,$@,$(top_SYNTH_INPUTS))

$(top_DIR)/koel_lze.v: $(top_DIR)/synth.sha
	@mkdir -p $(top_DIR)/synth
	SYNTH_TOP=koel_lze SYNTH_FILELIST=$(TOP_FILELIST) SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SDC_DIR) \
	SYNTH_OUT=$(top_DIR)/synth SYNTH_VT="L R" SYNTH_MACROS="fakeram7_256x256" \
	SYNTH_BLACKBOX=lze_lane SYNTH_BLACKBOX_LIBS=$(lane_DIR)/lze_lane.lib \
	LZE_MODE=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(call run_synthesis,$(SYNTH_SCRIPT),$(top_DIR)/synth/synth.log)
	cp $(top_DIR)/synth/koel_lze.v $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
lane_SDC    = $(LANE_SDC)
top_SDC     = $(TOP_SDC)
lane_BLOCKS =
top_BLOCKS  = $(lane_DIR)/lze_lane.lef $(lane_DIR)/lze_lane.lib
block_env   = BLOCK_LEFS="$(filter %.lef,$($(1)_BLOCKS))" BLOCK_LIBS="$(filter %.lib,$($(1)_BLOCKS))"

# layout_stage: level, stage, scripts (the first is run), previous stage
define layout_stage
$$($(1)_DIR)/$(2).sha: $(3) $(4) flow/open.tcl flow/$(1)/settings.tcl $$($(1)_SDC) $$($(1)_BLOCKS) FORCE
	$$(call stamp,$$@,$(3) $(4) flow/open.tcl flow/$(1)/settings.tcl $$($(1)_SDC) $$($(1)_BLOCKS))

$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).sha
	FLOW_LEVEL=$(1) RESULTS_DIR=$$($(1)_DIR) IN_DB=$(filter %.odb,$(4)) NETLIST=$(filter %.v,$(4)) \
	SDC_FILE=$$($(1)_SDC) LZE_MODE=flow PLATFORM_DIR=$(PLATFORM_DIR) $$(call block_env,$(1)) \
	$$(call run_layout,$(firstword $(3)),$$($(1)_DIR)/$(2).log)
endef

define level_stages
$(call layout_stage,$(1),1_floorplan,flow/floorplan.tcl,$$($(1)_DIR)/$(2).v)
$(call layout_stage,$(1),2_macros,flow/macros.tcl flow/$(1)/macros.tcl,$$($(1)_DIR)/1_floorplan.odb)
$(call layout_stage,$(1),3_pins,flow/pins.tcl flow/$(1)/pins.tcl,$$($(1)_DIR)/2_macros.odb)
$(call layout_stage,$(1),4_pdn,flow/pdn.tcl flow/$(1)/pdn.tcl,$$($(1)_DIR)/3_pins.odb)
$(call layout_stage,$(1),5_scan_swap,flow/scan_swap.tcl,$$($(1)_DIR)/4_pdn.odb)
$(call layout_stage,$(1),6_global_place,flow/global_place.tcl,$$($(1)_DIR)/5_scan_swap.odb)
$(call layout_stage,$(1),7_scan_stitch,flow/scan_stitch.tcl,$$($(1)_DIR)/6_global_place.odb)
$(call layout_stage,$(1),8_detail_place,flow/detail_place.tcl,$$($(1)_DIR)/7_scan_stitch.odb)
endef

$(eval $(call level_stages,lane,lze_lane))
$(eval $(call level_stages,top,koel_lze))

# ----------------------------------------------------------------------------
# Reports, pictures, abstract and floorplan check
# ----------------------------------------------------------------------------
lane_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
top_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(lane_DIR)/lze_lane.lef

define level_views
$$($(1)_DIR)/reports.sha: flow/report.tcl flow/open.tcl flow/$(1)/settings.tcl $$($(1)_DIR)/8_detail_place.odb FORCE
	$$(call stamp,$$@,flow/report.tcl flow/open.tcl flow/$(1)/settings.tcl $$($(1)_DIR)/8_detail_place.odb)

$$($(1)_DIR)/reports/place_wns.txt: $$($(1)_DIR)/reports.sha
	FLOW_LEVEL=$(1) RESULTS_DIR=$$($(1)_DIR) IN_DB=$$($(1)_DIR)/8_detail_place.odb \
	SDC_FILE=$$($(1)_SDC) LZE_MODE=flow PLATFORM_DIR=$(PLATFORM_DIR) $$(call block_env,$(1)) \
	$$(call run_layout,flow/report.tcl,$$($(1)_DIR)/9_report.log)

$$($(1)_DIR)/%.def: $$($(1)_DIR)/%.odb ;

$$($(1)_DIR)/%.png: $$($(1)_DIR)/%.def flow/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_LEFS="$$($(1)_LEFS)" IMAGE_DEF=$$< IMAGE_PNG=$$@ \
	IMAGE_RESOLUTION=$(2) IMAGE_HIDE="$(3)" $$(call run_viewer,flow/image.tcl,$$@.log)

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $$($(1)_DIR)/8_detail_place.def
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< \
	    --settings flow/$(1)/settings.tcl --lef $$($(1)_LEFS)
endef

$(eval $(call level_views,lane,0.1,M1 M2 M3 M4 M5))
$(eval $(call level_views,top,0.25,M1 M2 M3 M4 M5 M6 M8 M9))

# Lane abstract for the top: LEF of the placed lane, and a timing view for
# each corner, each from a session of its own and from constraints without
# port drivers
lane_VIEW_INPUTS = flow/abstract.tcl flow/open.tcl flow/lane/settings.tcl $(lane_DIR)/8_detail_place.odb $(LANE_SDC)

$(lane_DIR)/abstract.sha: $(lane_VIEW_INPUTS) FORCE
	$(call stamp,$@,$(lane_VIEW_INPUTS))

define lane_view
$(2): $(lane_DIR)/abstract.sha
	FLOW_LEVEL=lane RESULTS_DIR=$(lane_DIR) IN_DB=$(lane_DIR)/8_detail_place.odb CORNER=$(1) \
	SDC_FILE=$(LANE_SDC) LZE_MODE=views PLATFORM_DIR=$(PLATFORM_DIR) \
	$$(call run_layout,flow/abstract.tcl,$(lane_DIR)/abstract_$(1).log)
endef

$(lane_DIR)/lze_lane.lef: $(lane_DIR)/lze_lane.lib
$(eval $(call lane_view,SS,$(lane_DIR)/lze_lane.lib))
$(eval $(call lane_view,TT,$(lane_DIR)/lze_lane_typical.lib))
$(eval $(call lane_view,FF,$(lane_DIR)/lze_lane_fast.lib))

# The check must be seen to fail on a floorplan that breaks its rules
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@if $(PYTHON) scripts/check_floorplan.py --level lane --def tests/cases/floorplan_bad/lane_bad.def \
	        --settings flow/lane/settings.tcl --lef $(lane_LEFS) > $(BUILD)/check_floorplan_bad.txt 2>&1; then \
	    cat $(BUILD)/check_floorplan_bad.txt; echo "check-floorplan-bad: the bad floorplan passed"; exit 1; \
	else \
	    grep FAIL $(BUILD)/check_floorplan_bad.txt; echo "check-floorplan-bad: failures detected as expected"; \
	fi

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
.PHONY: synth-lane place-lane synth-top place-top

synth-lane: $(lane_DIR)/lze_lane.v

place-lane: $(lane_DIR)/8_detail_place.odb $(lane_DIR)/reports/place_wns.txt \
            $(lane_DIR)/8_detail_place.png $(lane_DIR)/lze_lane.lef $(lane_DIR)/lze_lane_typical.lib \
            $(lane_DIR)/lze_lane_fast.lib check-floorplan-lane

synth-top: $(top_DIR)/koel_lze.v

place-top: $(top_DIR)/8_detail_place.odb $(top_DIR)/reports/place_wns.txt \
           $(top_DIR)/8_detail_place.png check-floorplan-top
