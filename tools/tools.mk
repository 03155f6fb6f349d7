# ----------------------------------------------------------------------------
# tools.mk
# Synthesis and layout tool commands
# ----------------------------------------------------------------------------

THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# run_synthesis: script, log. The caller exports the SYNTH_* settings.
run_synthesis = gatesyn --run-record $(2).record $(1) > $(2) 2>&1

# Options of laypnr's tree builder beyond OpenROAD's: a bound on skew, which
# it would otherwise spend on timing
CTS_ARGS ?= -max_skew 25

# run_layout: script, log. The caller exports FLOW_LEVEL, RESULTS_DIR and
# the stage's inputs.
run_layout = CTS_ARGS="$(CTS_ARGS)" laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# run_viewer: script, log (the open tool, for pictures of a DEF)
run_viewer = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

SYNTH_SCRIPT = tools/synth.tcl
