# ----------------------------------------------------------------------------
# model.mk
# Slot protocol model checks
# ----------------------------------------------------------------------------

MODEL_SRC    := model/murphi
MODEL_OUT    := $(BUILD)/model
RUMUR        ?= rumur
RUMUR_FLAGS  := --threads 4 --pack-state off
MODEL_CC     ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Models of the protocol as specified; each must report no error.
MODEL_PASS   := slot_messages slot_pipeline

# Each entry turns one protocol constant of a model to false, a choice the
# protocol rejects; that variant must report an error.
MODEL_FAULTS := slot_messages.INVALIDATE_FLAG \
                slot_messages.BUSY_TO_LAST_BEAT \
                slot_messages.RECORD_AFTER_LOAD \
                slot_messages.RECHECK_AFTER_LOAD \
                slot_messages.RELEASE_IDLE_IMAGE \
                slot_messages.APB_RESET_ACK_HIGH \
                slot_messages.HELD_SNAPSHOT \
                slot_messages.WAIT_FOR_STREAM \
                slot_messages.DROP_OLD_REFERENCE \
                slot_messages.FREE_FAILED_FETCH \
                slot_messages.DOOM_FILLING \
                slot_pipeline.LOOK_YIELDS_TO_INVALIDATE \
                slot_pipeline.INVALIDATE_AFTER_WRITES \
                slot_pipeline.WAIT_FOR_STREAM \
                slot_pipeline.DROP_OLD_REFERENCE

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_OUT)/%.pass) $(MODEL_FAULTS:%=$(MODEL_OUT)/fault/%.fail)

.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier

# ============================================================================
# Verifier build
# ============================================================================

$(MODEL_OUT)/%.m: $(MODEL_SRC)/%.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_OUT)/fault/%.m: $(wildcard $(MODEL_SRC)/*.m)
	@mkdir -p $(@D)
	sed -E 's/^( *$(subst .,,$(suffix $*)) *:) *true;/\1 false;/' \
	    $(MODEL_SRC)/$(basename $*).m > $@
	grep -Eq '^ *$(subst .,,$(suffix $*)) *: *false;' $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ============================================================================
# Runs
# ============================================================================

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.verifier
	$< > $(MODEL_OUT)/$*.log 2>&1 || { tail -n 60 $(MODEL_OUT)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	! grep 'hit 0 times' $(MODEL_OUT)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_OUT)/$*.log
	touch $@

$(MODEL_OUT)/%.fail: $(MODEL_OUT)/%.verifier
	! $< > $(MODEL_OUT)/$*.log 2>&1
	grep -A 2 'error trace for' $(MODEL_OUT)/$*.log
	touch $@
