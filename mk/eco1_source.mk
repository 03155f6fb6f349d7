# ----------------------------------------------------------------------------
# eco1_source.mk
# ECO eco1: patched sources and their bench runs
# ----------------------------------------------------------------------------

ECO1_DIR         := $(BUILD)/eco1
ECO1_RTL_PATCH   := eco/eco1/rtl.patch
ECO1_TB_PATCH    := eco/eco1/tb.patch
ECO1_SOURCES     := $(shell find rtl tb -type f | LC_ALL=C sort)
ECO1_CHECK       := tb/lze_tb_status_check.sv
ECO1_ASSERTION   := u_status_check.a_status_stable
ECO1_CASE        := status_meets_core_reset

.PHONY: eco1-source eco1-case-before eco1-case-after eco1-bench

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# src holds both patches, before holds release 1.1's RTL with the new bench.
# Each copy is made again only when the sums of its sources or patches
# change.

$(ECO1_DIR)/src.sha: $(ECO1_SOURCES) $(ECO1_RTL_PATCH) $(ECO1_TB_PATCH) FORCE
	$(call stamp,$@,$(ECO1_SOURCES) $(ECO1_RTL_PATCH) $(ECO1_TB_PATCH))

$(ECO1_DIR)/before.sha: $(ECO1_SOURCES) $(ECO1_TB_PATCH) FORCE
	$(call stamp,$@,$(ECO1_SOURCES) $(ECO1_TB_PATCH))

# eco1_copy: copy's folder, patches
define eco1_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -R rtl tb $(1)/
	for patch in $(2); do \
	  patch -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $(1)/.patched
endef

$(ECO1_DIR)/src/.patched: $(ECO1_DIR)/src.sha
	$(call eco1_copy,$(ECO1_DIR)/src,$(ECO1_RTL_PATCH) $(ECO1_TB_PATCH))

$(ECO1_DIR)/before/.patched: $(ECO1_DIR)/before.sha
	$(call eco1_copy,$(ECO1_DIR)/before,$(ECO1_TB_PATCH))

$(ECO1_DIR)/design.json: $(ECO1_DIR)/src/.patched design.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --design design.json --copy $(ECO1_DIR)/src --folders rtl tb --out $@

# The lane's description for its sign-off in release 1.2: the same layout,
# with the sources of the patched copy that the ECO'd top's description names
$(ECO1_DIR)/lze_lane.json: $(ECO1_DIR)/src/.patched designs/lze_lane.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --design designs/lze_lane.json --copy $(ECO1_DIR)/src --folders rtl tb --out $@

eco1-source: $(ECO1_DIR)/src/.patched $(ECO1_DIR)/before/.patched $(ECO1_DIR)/design.json \
             $(ECO1_DIR)/lze_lane.json

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
# The bench's rules take rtl/ and tb/ from the folder they run in, so they
# run inside the copy, with the case files linked in and the build kept
# beside it. The status check binds into the register file, which the
# sign-off bench must not do, so it stays out of bench.f and design.json and
# joins the design files here.

# eco1_bench: copy's name
eco1_bench = ln -sfn $(CURDIR)/tests $(ECO1_DIR)/$(1)/tests && \
             $(MAKE) --no-print-directory -C $(ECO1_DIR)/$(1) -f $(CURDIR)/mk/bench.mk \
               BUILD=$(abspath $(ECO1_DIR))/$(1)_build BENCH_RTL="$(BENCH_RTL) $(ECO1_CHECK)"

# The new case must stop on its assertion, and on nothing before it
eco1-case-before: $(ECO1_DIR)/before/.patched
	@$(call eco1_bench,before) bench-build
	@$(call eco1_bench,before) bench-resets && status=PASS || status=FAIL; \
	log=$(ECO1_DIR)/before_build/bench/logs/resets.log; \
	grep -E '^error:|%Error|case $(ECO1_CASE)' $$log; \
	first=$$(grep -m1 -E '^error:|%Error' $$log); \
	case_line=$$(grep -n -m1 'case $(ECO1_CASE)' $$log | cut -d: -f1); \
	first_line=$$(grep -n -m1 -E '^error:|%Error' $$log | cut -d: -f1); \
	$(call expect_failure,eco1-case-before,[ -n "$$case_line" ] && [ -n "$$first_line" ] && \
	  [ $$first_line -gt $$case_line ] && echo "$$first" | grep -q 'Assertion failed in .*$(ECO1_ASSERTION)')

eco1-case-after: $(ECO1_DIR)/src/.patched
	@$(call eco1_bench,src) bench-build
	@$(call eco1_bench,src) bench-resets; status=$$?; \
	grep -E '^error:|%Error|case $(ECO1_CASE)|core reset at the status capture' \
	  $(ECO1_DIR)/src_build/bench/logs/resets.log; \
	exit $$status

eco1-bench: $(ECO1_DIR)/src/.patched
	@$(call eco1_bench,src) bench-build
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(call eco1_bench,src) bench-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "failing runs:$$failed"; exit 1; fi

# The lane's load assertion, armed from ECO eco1 on only after three cycles
# of reset, must still fire on a load during a record and stay silent on a
# load into an idle lane, in the patched copy
.PHONY: eco1-lane-load-assertion
eco1-lane-load-assertion: $(ECO1_DIR)/src/.patched
	@$(MAKE) --no-print-directory -C $(ECO1_DIR)/src -f $(CURDIR)/mk/lane_rtl.mk \
	  BUILD=$(abspath $(ECO1_DIR))/src_build lane-load-assertion
