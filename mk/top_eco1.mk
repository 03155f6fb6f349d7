# ----------------------------------------------------------------------------
# top_eco1.mk
# ECO eco1 on the rebuilt release 1.1 top
# ----------------------------------------------------------------------------

ECO1_DIR     ?= $(BUILD)/eco1
ECO1_TOP_DIR ?= $(BUILD)/koel_lze_eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_SRC_STAMP = $(ECO1_DIR)/src.sha $(ECO1_DIR)/src/.patched
ECO1_SCRIPTS := eco/eco1/eco.tcl eco/eco1/eco_route.tcl eco/eco1/settings.tcl flow/open.tcl flow/top/settings.tcl

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The file list names the patched copy, since synthesis would otherwise take
# the frozen rtl/ from the project's root
ECO1_SYNTH_INPUTS = $(ECO1_SRC_STAMP) $(TOP_FILELIST) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
                    $(lane_DIR)/lze_lane.lib

$(ECO1_TOP_DIR)/synth.sha: $(ECO1_SYNTH_INPUTS) FORCE
	$(call stamp,$@,$(ECO1_SYNTH_INPUTS))

$(ECO1_TOP_DIR)/koel_lze.v: $(ECO1_TOP_DIR)/synth.sha
	@mkdir -p $(ECO1_TOP_DIR)/synth
	sed -e 's|^rtl/|$(ECO1_SRC)/rtl/|' $(TOP_FILELIST) > $(ECO1_TOP_DIR)/synth/top.f
	SYNTH_TOP=koel_lze SYNTH_FILELIST=$(ECO1_TOP_DIR)/synth/top.f SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SDC_DIR) \
	SYNTH_OUT=$(ECO1_TOP_DIR)/synth SYNTH_VT="L R" SYNTH_MACROS="fakeram7_256x256" \
	SYNTH_BLACKBOX=lze_lane SYNTH_BLACKBOX_LIBS=$(lane_DIR)/lze_lane.lib \
	LZE_MODE=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(call run_synthesis,$(SYNTH_SCRIPT),$(ECO1_TOP_DIR)/synth/synth.log)
	cp $(ECO1_TOP_DIR)/synth/koel_lze.v $@

# ----------------------------------------------------------------------------
# Patch of the routed database
# ----------------------------------------------------------------------------
# The start is the rebuilt release 1.1 top. Its connections and both
# synthesized netlists give the cells to add and remove.
ECO1_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(lane_DIR)/lze_lane.lef
ECO1_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA, \
            $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

$(ECO1_TOP_DIR)/start_connectivity.txt: $(top_DIR)/12_final.odb eco/eco1/connectivity.tcl
	@mkdir -p $(ECO1_TOP_DIR)
	IN_DB=$< CONNECTIVITY_OUT=$@.new $(call run_layout,eco/eco1/connectivity.tcl,$(ECO1_TOP_DIR)/start_connectivity.log)
	mv $@.new $@

$(ECO1_TOP_DIR)/patch.tcl: $(ECO1_TOP_DIR)/start_connectivity.txt $(ECO1_TOP_DIR)/koel_lze.v \
                           $(top_DIR)/koel_lze.v eco/eco1/cones.py
	$(PYTHON) eco/eco1/cones.py --old $(top_DIR)/koel_lze.v --new $(ECO1_TOP_DIR)/koel_lze.v \
	    --layout $(ECO1_TOP_DIR)/start_connectivity.txt --lef $(ECO1_LEFS) --liberty $(ECO1_LIBS) \
	    --tcl $@.new --report $(ECO1_TOP_DIR)/patch.json | tee $(ECO1_TOP_DIR)/patch.txt
	mv $@.new $@

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------
# The rebuilt start is compared with release 1.1's digests first. A
# difference is reported and kept in start_check.txt, and the ECO goes on
# from the rebuilt start.
ECO1_ENV = FLOW_LEVEL=top RESULTS_DIR=$(ECO1_TOP_DIR) SDC_FILE=$(TOP_SDC) LZE_MODE=flow \
           PLATFORM_DIR=$(PLATFORM_DIR) CORNERS="$(REPAIR_CORNERS)" $(call block_env,top)

$(ECO1_TOP_DIR)/eco1_placed.sha: $(ECO1_TOP_DIR)/patch.tcl $(top_DIR)/12_final.odb $(ECO1_SCRIPTS) $(top_BLOCKS) FORCE
	$(call stamp,$@,$(ECO1_TOP_DIR)/patch.tcl $(top_DIR)/12_final.odb $(ECO1_SCRIPTS) $(top_BLOCKS))

$(ECO1_TOP_DIR)/eco1_placed.odb: $(ECO1_TOP_DIR)/eco1_placed.sha
	-$(MAKE) --no-print-directory eco1-start-check
	$(ECO1_ENV) IN_DB=$(top_DIR)/12_final.odb ECO_PATCH=$(ECO1_TOP_DIR)/patch.tcl \
	    $(call run_layout,eco/eco1/eco.tcl,$(ECO1_TOP_DIR)/eco1_placed.log)

$(ECO1_TOP_DIR)/12_final.odb: $(ECO1_TOP_DIR)/eco1_placed.odb
	$(ECO1_ENV) IN_DB=$< $(call run_layout,eco/eco1/eco_route.tcl,$(ECO1_TOP_DIR)/eco1_route.log)

$(ECO1_TOP_DIR)/final/koel_lze.def: $(ECO1_TOP_DIR)/12_final.odb ;

# The scan chains are the start's, since the ECO replaces no register
$(ECO1_TOP_DIR)/scan_chains.txt: $(top_DIR)/scan_chains.txt
	cp $< $@

$(ECO1_TOP_DIR)/final/koel_lze.gds: $(ECO1_TOP_DIR)/final/koel_lze.def scripts/def_to_gds.py $(top_GDS)
	$(KLAYOUT) -zz -rd def=$< -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(top_LEFS)" \
	    -rd gds="$(top_GDS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty='^fakeram' \
	    -rd out=$@ -r scripts/def_to_gds.py > $@.log 2>&1 || (cat $@.log; exit 1)

$(ECO1_TOP_DIR)/final/koel_lze.png: $(ECO1_TOP_DIR)/final/koel_lze.def flow/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_LEFS="$(top_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$@ \
	IMAGE_RESOLUTION=0.6 IMAGE_HIDE="M1 M2 M3 M4 M5 M6 M8 M9" $(call run_viewer,flow/image.tcl,$@.log)

.PHONY: eco1 eco1-synth
eco1-synth: $(ECO1_TOP_DIR)/koel_lze.v

eco1: eco1-source $(ECO1_TOP_DIR)/final/koel_lze.gds $(ECO1_TOP_DIR)/final/koel_lze.png $(ECO1_TOP_DIR)/scan_chains.txt

# ----------------------------------------------------------------------------
# Project checks on the ECO'd top
# ----------------------------------------------------------------------------
# The checks read the ECO'd top, its sign-off run and the patched RTL
ECO1_RTL_FILES  = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_CHECK_VARS = TOP_DIR=$(ECO1_TOP_DIR) CHECKS_DIR=$(BUILD)/checks_eco1 \
                  IR_TOP_RUN=$(BUILD)/signoff/koel_lze_eco1 EQUIVALENCE_RTL=$(ECO1_SRC) \
                  RTL_FILES="$(ECO1_RTL_FILES)"

.PHONY: check-floorplan-eco1
# The DEF is no prerequisite, so that the check never starts the ECO
check-floorplan-eco1:
	@test -f $(ECO1_TOP_DIR)/final/koel_lze.def || { echo "check-floorplan-eco1: no $(ECO1_TOP_DIR)/final/koel_lze.def"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --level top --def $(ECO1_TOP_DIR)/final/koel_lze.def \
	    --settings flow/top/settings.tcl --lef $(top_LEFS)

# ----------------------------------------------------------------------------
# Picture of the ECO's cells
# ----------------------------------------------------------------------------
ECO1_RUN ?= E2

.PHONY: eco1-picture
eco1-picture: $(ECO1_TOP_DIR)/final/koel_lze.def | $(PYTHON_PACKAGES)
	$(ENV_PYTHON) scripts/eco_cells_picture.py --start $(top_DIR)/12_final.def --final $< \
	    --report $(ECO1_TOP_DIR)/patch.json --lef $(top_LEFS) \
	    --title "ECO eco1 on the top, run $(ECO1_RUN): cells added and removed" --out runs/eco1_cells.png
