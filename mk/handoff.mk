# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of the lane and the top
# ----------------------------------------------------------------------------

HANDOFF_DIR    ?= $(BUILD)/handoff
HANDOFF_MODES  := func shift bist
STA            ?= sta
KLAYOUT_TECH    = $(PLATFORM_DIR)/KLayout/asap7.lyt

lane_DESIGN  := lze_lane
top_DESIGN   := koel_lze
lane_HANDOFF := $(HANDOFF_DIR)/lze_lane
top_HANDOFF  := $(HANDOFF_DIR)/koel_lze
lane_SUPPLY  := M6
top_SUPPLY   := M9

# Flow views of each corner: SS, TT and FF
view_name = $(if $(filter ss,$(1)),,$(if $(filter tt,$(1)),_typical,_fast))

.PHONY: handoff handoff-views handoff-force handoff-check-bad
handoff-force:

# ============================================================================
# Layouts as the flow left them
# ============================================================================
# The hand-off never starts the flow. It takes the final layouts and views
# as they stand, fails where one is missing or older than what it derives
# from, and rebuilds its own views only when their content changes.
lane_SOURCES = $(lane_DIR)/12_final.odb $(addprefix $(lane_DIR)/final/lze_lane,.def .gds .spef) \
               $(lane_DIR)/lze_lane.lef $(foreach corner,ss tt ff,$(lane_DIR)/lze_lane$(call view_name,$(corner)).lib)
top_SOURCES  = $(top_DIR)/12_final.odb $(addprefix $(top_DIR)/final/koel_lze,.def .gds .spef)

# handoff_layout: level, design
define handoff_layout
$$($(1)_HANDOFF)/layout.sha: handoff-force
	@for file in $$($(1)_SOURCES); do \
	    test -f $$$$file || { echo "handoff: no $$$$file (make route-$(1) views-lane)"; exit 1; }; \
	    test ! $$$$file -ot $$($(1)_DIR)/12_final.odb || { echo "handoff: $$$$file is older than the final database"; exit 1; }; \
	done
	@test ! $$($(1)_DIR)/final/$(2).gds -ot $$($(1)_DIR)/final/$(2).def || \
	    { echo "handoff: $$($(1)_DIR)/final/$(2).gds is older than its DEF (make route-$(1))"; exit 1; }
	$$(call stamp,$$@,$$($(1)_SOURCES))
endef

$(eval $(call handoff_layout,lane,lze_lane))
$(eval $(call handoff_layout,top,koel_lze))

# ============================================================================
# Top abstract and timing views
# ============================================================================
# As the lane's, from the flow's abstract script: one session a corner, and
# constraints without port drivers
top_VIEW_INPUTS = flow/abstract.tcl flow/open.tcl flow/top/settings.tcl $(TOP_SDC) $(top_SOURCES) $(lane_SOURCES)

$(top_DIR)/abstract.sha: $(top_HANDOFF)/layout.sha $(lane_HANDOFF)/layout.sha flow/abstract.tcl \
                         flow/open.tcl flow/top/settings.tcl $(TOP_SDC)
	$(call stamp,$@,$(top_VIEW_INPUTS))

define top_view
$(2): $(top_DIR)/abstract.sha
	FLOW_LEVEL=top RESULTS_DIR=$(top_DIR) IN_DB=$(top_DIR)/12_final.odb CORNER=$(1) \
	SDC_FILE=$(TOP_SDC) LZE_MODE=views PLATFORM_DIR=$(PLATFORM_DIR) $$(call block_env,top) \
	$$(call run_layout,flow/abstract.tcl,$(top_DIR)/abstract_$(1).log)
endef

$(top_DIR)/koel_lze.lef: $(top_DIR)/koel_lze.lib
$(eval $(call top_view,SS,$(top_DIR)/koel_lze.lib))
$(eval $(call top_view,TT,$(top_DIR)/koel_lze_typical.lib))
$(eval $(call top_view,FF,$(top_DIR)/koel_lze_fast.lib))

# ============================================================================
# Views of each level
# ============================================================================
# The top's abstract and timing views are made here, the lane's by the flow
own_view = $(if $(filter top,$(1)),$(2))

# handoff_copy: target, source, prerequisites
define handoff_copy
$(1): $(3)
	@mkdir -p $$(dir $$@)
	cp $(2) $$@.new && mv $$@.new $$@
endef

# handoff_views: level, design, macros, blocks
define handoff_views
$$(eval $$(call handoff_copy,$$($(1)_HANDOFF)/$(2).gds,$$($(1)_DIR)/final/$(2).gds,$$($(1)_HANDOFF)/layout.sha))
$$(eval $$(call handoff_copy,$$($(1)_HANDOFF)/$(2).lef,$$($(1)_DIR)/$(2).lef,$$($(1)_HANDOFF)/layout.sha \
    $$(call own_view,$(1),$$($(1)_DIR)/$(2).lef)))
$$(foreach corner,ss tt ff, \
    $$(eval $$(call handoff_copy,$$($(1)_HANDOFF)/$(2)_$$(corner).lib,$$($(1)_DIR)/$(2)$$(call view_name,$$(corner)).lib, \
        $$($(1)_HANDOFF)/layout.sha $$(call own_view,$(1),$$($(1)_DIR)/$(2)$$(call view_name,$$(corner)).lib))) \
    $$(eval $$(call handoff_copy,$$($(1)_HANDOFF)/$(2)_$$(corner).spef,$$($(1)_DIR)/final/$(2).spef,$$($(1)_HANDOFF)/layout.sha)))

# Routed netlist without taps, fill and decaps
$$($(1)_HANDOFF)/$(2).v: $$($(1)_HANDOFF)/layout.sha scripts/write_netlist.tcl
	LAYOUT=$$($(1)_DIR)/12_final.odb NETLIST_OUT=$$@.new PLATFORM_DIR=$$(PLATFORM_DIR) \
	    $$(call run_layout,scripts/write_netlist.tcl,$$@.log) && mv $$@.new $$@

# Constraints of each mode, stand-alone
$$($(1)_HANDOFF)/$(2)_%.sdc: $$($(1)_HANDOFF)/layout.sha $(foreach block,$(4),$$(lane_HANDOFF)/layout.sha) \
                             scripts/handoff_sdc.tcl $$($(1)_SDC) flow/$(1)/settings.tcl
	FLOW_LEVEL=$(1) HANDOFF_MODE=$$* SDC_FILE=$$($(1)_SDC) SDC_OUT=$$@ LAYOUT=$$($(1)_DIR)/12_final.odb \
	SPEF_SS=$$($(1)_DIR)/final/$(2).spef SPEF_TT=$$($(1)_DIR)/final/$(2).spef SPEF_FF=$$($(1)_DIR)/final/$(2).spef \
	BLOCK_LIBS="$(foreach corner,ss tt ff,$$(call upper,$(corner)) {$(foreach block,$(4),$$(lane_DIR)/$(block)$$(call view_name,$(corner)).lib)})" \
	PLATFORM_DIR=$$(PLATFORM_DIR) $$(call run_layout,scripts/handoff_sdc.tcl,$$@.log) || { rm -f $$@; exit 1; }

$(2)_HANDOFF_VIEWS := $$(addprefix $$($(1)_HANDOFF)/$(2),.gds .lef .v $$(foreach corner,ss tt ff,_$$(corner).lib _$$(corner).spef) \
                      $$(foreach mode,$$(HANDOFF_MODES),_$$(mode).sdc))

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Each view is read by a tool other than the one that wrote it: the GDS by
# gdstk, the LEF by KLayout, and the netlist, parasitics, Liberty and
# constraints by OpenSTA in each mode. A warning about a hand-off file
# fails the read as an error does.
$$($(1)_HANDOFF)/readback/gds.txt: $$($(1)_HANDOFF)/$(2).gds $(foreach block,$(4),$$(lane_HANDOFF)/$(block).gds) \
                                   scripts/handoff_layout_readback.py | $$(PYTHON_PACKAGES)
	@mkdir -p $$(dir $$@)
	@$$(ENV_PYTHON) scripts/handoff_layout_readback.py --design $(2) --def $$($(1)_DIR)/final/$(2).def \
	    --gds $$< $(foreach block,$(4),--block $(block) $$(lane_HANDOFF)/$(block).gds) > $$@.log 2>&1 \
	    && mv $$@.log $$@ && cat $$@ || { cat $$@.log; exit 1; }

$$($(1)_HANDOFF)/readback/lef.txt: $$($(1)_HANDOFF)/$(2).lef scripts/handoff_layout_readback.py | $$(PYTHON_PACKAGES)
	@mkdir -p $$(dir $$@)
	@$$(ENV_PYTHON) scripts/handoff_layout_readback.py --design $(2) --def $$($(1)_DIR)/final/$(2).def \
	    --lef $$< --tech $$(KLAYOUT_TECH) --supply-layer $$($(1)_SUPPLY) > $$@.log 2>&1 \
	    && mv $$@.log $$@ && cat $$@ || { cat $$@.log; exit 1; }

$$($(1)_HANDOFF)/readback/%.txt: $$($(1)_HANDOFF)/$(2)_%.sdc $$(filter-out %.gds %.lef %.sdc,$$($(2)_HANDOFF_VIEWS)) \
                                 $(foreach block,$(4),$$(filter %.lib,$$($(block)_HANDOFF_VIEWS))) scripts/handoff_readback.tcl
	@mkdir -p $$(dir $$@)
	@$$(call run_readback,$$($(1)_HANDOFF),$(2),$$*,$(3),$(4),$$@.log)
	@$$(call judge_readback,$(2),$$*,$$@.log,$$@)
endef

upper = $(shell echo $(1) | tr a-z A-Z)

# run_readback: views, design, mode, macros, blocks, log
run_readback = HANDOFF_DESIGN=$(2) HANDOFF_VIEWS=$(1) HANDOFF_MODE=$(3) HANDOFF_MACROS="$(4)" \
    HANDOFF_BLOCKS="$(5)" PLATFORM_DIR=$(PLATFORM_DIR) \
    $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_readback.tcl > $(6) 2>&1 || true

# readback_passes: design, mode, log. The script's own
# verdict, with no warning or error but those on the kit's libraries. The
# timer names a constraints file without its folder.
kit_warnings    = grep -v -e '$(PLATFORM_DIR)' -e ' cell asap7sc7p5t_'
readback_passes = grep -q '^readback $(1) $(2): PASS' $(3) && ! grep -E '^(Warning|Error)' $(3) | $(kit_warnings) > /dev/null

# judge_readback: design, mode, log, summary
judge_readback = if $(call readback_passes,$(1),$(2),$(3)); then \
        grep -E '^(netlist|parasitics|constraints|slack|readback)|\.lib: cell' $(3) > $(4); cat $(4); \
    else \
        grep -E '^(FAIL|Error|Warning)' $(3) | $(kit_warnings) | head -20; echo "handoff: $(1) $(2) read-back failed ($(3))"; exit 1; \
    fi

$(eval $(call handoff_views,lane,lze_lane,fakeram_256x128 fakeram_256x64,))
$(eval $(call handoff_views,top,koel_lze,fakeram7_256x256,lze_lane))

HANDOFF_READBACK = $(foreach level,lane top,$(addprefix $($(level)_HANDOFF)/readback/,gds.txt lef.txt $(addsuffix .txt,$(HANDOFF_MODES))))

handoff-views: $(lze_lane_HANDOFF_VIEWS) $(koel_lze_HANDOFF_VIEWS) $(HANDOFF_READBACK)
	@echo "handoff: views of both levels in $(HANDOFF_DIR), each read back"

handoff: handoff-views

# ============================================================================
# Read-back on spoilt views
# ============================================================================
# Every read-back must fail on a truncated or altered copy of its view. The
# lane's views stand in for the timing cases, the top's GDS for the layout.
HANDOFF_BAD  := $(HANDOFF_DIR)/bad
BAD_TIMING   := spef lib sdc netlist
BAD_VIEWS     = $(HANDOFF_BAD)/$(1)/lze_lane

# half_of: file, copy. The first half of a file, cut mid-line.
half_of = head -c $$(( $$(stat -c %s $(1)) / 2 )) $(1) > $(2)

.PHONY: $(addprefix handoff-bad-,gds lef $(BAD_TIMING))

handoff-bad-gds: $(top_HANDOFF)/koel_lze.gds | $(PYTHON_PACKAGES)
	@mkdir -p $(HANDOFF_BAD)/gds
	@$(call half_of,$<,$(HANDOFF_BAD)/gds/koel_lze.gds)
	@if $(ENV_PYTHON) scripts/handoff_layout_readback.py --design koel_lze --def $(top_DIR)/final/koel_lze.def \
	        --gds $(HANDOFF_BAD)/gds/koel_lze.gds > $(HANDOFF_BAD)/gds.txt 2>&1; then \
	    cat $(HANDOFF_BAD)/gds.txt; echo "handoff-bad-gds: the truncated GDS was read"; exit 1; \
	fi; grep -E 'FAIL|Error' $(HANDOFF_BAD)/gds.txt | head -3

handoff-bad-lef: $(lane_HANDOFF)/lze_lane.lef | $(PYTHON_PACKAGES)
	@mkdir -p $(HANDOFF_BAD)/lef
	@$(call half_of,$<,$(HANDOFF_BAD)/lef/lze_lane.lef)
	@if $(ENV_PYTHON) scripts/handoff_layout_readback.py --design lze_lane --def $(lane_DIR)/final/lze_lane.def \
	        --lef $(HANDOFF_BAD)/lef/lze_lane.lef --tech $(KLAYOUT_TECH) --supply-layer M6 > $(HANDOFF_BAD)/lef.txt 2>&1; then \
	    cat $(HANDOFF_BAD)/lef.txt; echo "handoff-bad-lef: the truncated LEF was read"; exit 1; \
	fi; grep -E 'FAIL|Error' $(HANDOFF_BAD)/lef.txt | head -3

# The timing cases: links to the lane's views, one of them replaced by a
# spoilt copy (file, then how it is spoilt)
bad_spef    := lze_lane_tt.spef half_of
bad_lib     := lze_lane_ff.lib half_of
bad_netlist := lze_lane.v half_of
bad_sdc     := lze_lane_func.sdc rename_port

# rename_port: file, copy. A port that the netlist does not have.
rename_port = sed 's/tok_ready/tok_taken/' $(1) > $(2)

$(addprefix handoff-bad-,$(BAD_TIMING)): handoff-bad-%: $(lze_lane_HANDOFF_VIEWS)
	@rm -rf $(call BAD_VIEWS,$*) && mkdir -p $(call BAD_VIEWS,$*)
	@for view in $(filter-out $(firstword $(bad_$*)),$(notdir $(lze_lane_HANDOFF_VIEWS))); do \
	    ln -s $(abspath $(lane_HANDOFF))/$$view $(call BAD_VIEWS,$*)/$$view; \
	done
	@$(call $(lastword $(bad_$*)),$(lane_HANDOFF)/$(firstword $(bad_$*)),$(call BAD_VIEWS,$*)/$(firstword $(bad_$*)))
	@$(call run_readback,$(call BAD_VIEWS,$*),lze_lane,func,fakeram_256x128 fakeram_256x64,,$(HANDOFF_BAD)/$*.txt)
	@if $(call readback_passes,lze_lane,func,$(HANDOFF_BAD)/$*.txt); then \
	    echo "handoff-bad-$*: the spoilt $(firstword $(bad_$*)) was read"; exit 1; \
	fi; grep -E '^(FAIL|Error|Warning)' $(HANDOFF_BAD)/$*.txt | $(kit_warnings) | head -3

handoff-check-bad: $(addprefix handoff-bad-,gds lef $(BAD_TIMING))
	@echo "handoff-check-bad: every read-back failed on its spoilt view, as expected"
