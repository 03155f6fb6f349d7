# ----------------------------------------------------------------------------
# eco1_start.mk
# Rebuilt release 1.1 routing against its digests
# ----------------------------------------------------------------------------

PYTHON        ?= python3
ECO1_DIR      ?= $(BUILD)/eco1
ECO1_DIGESTS  := eco/eco1/start
ECO1_LEVELS   := lze_lane koel_lze
ECO1_CASE     := tests/cases/def_digest_bad
ECO1_BAD_DIR   = $(ECO1_DIR)/start_bad
DEF_DIGEST    := scripts/def_digest.py

# ----------------------------------------------------------------------------
# Rebuilt routed DEFs
# ----------------------------------------------------------------------------
# The DEFs are no prerequisites, so that the check never starts the flow. A
# level without its DEF fails the check.
.PHONY: eco1-start-check
eco1-start-check:
	@mkdir -p $(ECO1_DIR)
	@start=$$(date +%s); status=PASS; \
	for level in $(ECO1_LEVELS); do \
	    $(PYTHON) $(DEF_DIGEST) compare $(ECO1_DIGESTS)/$$level.digest $(BUILD)/$$level/12_final.def || status=FAIL; \
	done > $(ECO1_DIR)/start_check.txt; \
	echo "eco1-start-check $$status $$(( $$(date +%s) - start )) s" >> $(ECO1_DIR)/start_check.txt; \
	cat $(ECO1_DIR)/start_check.txt; \
	[ $$status = PASS ]

# ----------------------------------------------------------------------------
# Digests from a build
# ----------------------------------------------------------------------------
# The committed digests are rewritten only from a build that is named
DIGEST_BUILD  ?=
DIGEST_ORIGIN ?= release 1.1's build

.PHONY: eco1-start-digests
eco1-start-digests:
	@test -n "$(DIGEST_BUILD)" || { echo "eco1-start-digests: name the build folder as DIGEST_BUILD"; exit 1; }
	@for level in $(ECO1_LEVELS); do \
	    $(PYTHON) $(DEF_DIGEST) write $(DIGEST_BUILD)/$$level/12_final.def $(ECO1_DIGESTS)/$$level.digest \
	        --origin "$(DIGEST_ORIGIN)" || exit 1; \
	done

# ----------------------------------------------------------------------------
# Compare on altered DEFs
# ----------------------------------------------------------------------------
# digest_fault: sed script, text that names the altered item. The altered
# DEF must fail the compare with exit 1, and the first difference reported
# must be that item.
define digest_fault
	@sed -f $(ECO1_CASE)/$(1).sed $(ECO1_CASE)/lane_case.def > $(ECO1_BAD_DIR)/$(1).def
	@! cmp -s $(ECO1_CASE)/lane_case.def $(ECO1_BAD_DIR)/$(1).def || { echo "eco1-start-check-bad: $(1).sed changed nothing"; exit 1; }
	@code=0; \
	$(PYTHON) $(DEF_DIGEST) compare $(ECO1_BAD_DIR)/lane_case.digest $(ECO1_BAD_DIR)/$(1).def > $(ECO1_BAD_DIR)/$(1).txt || code=$$?; \
	cat $(ECO1_BAD_DIR)/$(1).txt; \
	if [ $$code -ne 1 ]; then echo "eco1-start-check-bad: $(1) gave exit $$code, not 1"; exit 1; \
	elif head -n 1 $(ECO1_BAD_DIR)/$(1).txt | grep -qF '$(2)'; then echo "eco1-start-check-bad: $(1) found as expected"; \
	else echo "eco1-start-check-bad: $(1) failed, but not on the altered item"; exit 1; fi
endef

.PHONY: eco1-start-check-bad
eco1-start-check-bad:
	@rm -rf $(ECO1_BAD_DIR) && mkdir -p $(ECO1_BAD_DIR)
	@$(PYTHON) $(DEF_DIGEST) write $(ECO1_CASE)/lane_case.def $(ECO1_BAD_DIR)/lane_case.digest
	@$(PYTHON) $(DEF_DIGEST) compare $(ECO1_BAD_DIR)/lane_case.digest $(ECO1_CASE)/lane_case.def || \
	    { echo "eco1-start-check-bad: the unaltered case failed"; exit 1; }
	$(call digest_fault,move_component,COMPONENTS item 5 u_hasher.hash_q\[1\]$$_DFF_P_ differs)
	$(call digest_fault,reroute_net,NETS item 4 hash_d\[1\] differs)
	$(call digest_fault,truncate,truncated: the DEF ends at line)
