# ----------------------------------------------------------------------------
# model.mk: protocol model checks with Rumur
# ----------------------------------------------------------------------------

BUILD ?= build

MODEL_OUT    := $(BUILD)/model
MODEL_SRC    := model/murphi
# A drained model has no successor state, so Rumur's own deadlock check is off
# and each model checks deadlock with its liveness property.
MODEL_RUMUR  := rumur --quiet --threads 4 --deadlock-detection off
MODEL_CC     := cc -O2 -mcx16
MODEL_LIMIT  := 300

# models that must pass
MODEL_PASS := \
	tue_messages \
	tue_merge_pipeline

# one rule or bypass removed each, with the property that must then fail
MODEL_FAIL := \
	tue_messages_no_staging_order \
	tue_merge_pipeline_no_issue_wait \
	tue_merge_pipeline_no_staging_order \
	tue_merge_pipeline_no_tag_bypass \
	tue_merge_pipeline_missed_record_waited

tue_messages_no_staging_order_BASE             := tue_messages
tue_messages_no_staging_order_SWITCH           := STAGING_ORDER
tue_messages_no_staging_order_EXPECT           := order: older entry written after a newer one
tue_merge_pipeline_no_issue_wait_BASE          := tue_merge_pipeline
tue_merge_pipeline_no_issue_wait_SWITCH        := ISSUE_WAITS_FOR_MERGE
tue_merge_pipeline_no_issue_wait_EXPECT        := data: table memory lacks a last entry\|ownership: merge written into a closed set
tue_merge_pipeline_no_staging_order_BASE       := tue_merge_pipeline
tue_merge_pipeline_no_staging_order_SWITCH     := STAGING_ORDER
tue_merge_pipeline_no_staging_order_EXPECT     := order: older entry written after a newer one
tue_merge_pipeline_no_tag_bypass_BASE          := tue_merge_pipeline
tue_merge_pipeline_no_tag_bypass_SWITCH        := TAG_BYPASS
tue_merge_pipeline_no_tag_bypass_EXPECT        := data: table memory lacks a last entry
tue_merge_pipeline_missed_record_waited_BASE   := tue_merge_pipeline
tue_merge_pipeline_missed_record_waited_SWITCH := ISSUE_SKIPS_MISSED_RECORD
tue_merge_pipeline_missed_record_waited_EXPECT := deadlock: the stream can always drain

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_OUT)/%.pass) $(MODEL_FAIL:%=$(MODEL_OUT)/%.fail)

$(MODEL_OUT):
	mkdir -p $@

# ============================================================================
# Verifiers
# ============================================================================

$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m | $(MODEL_OUT)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(MODEL_RUMUR) --output $@ $<

# A variant is its base model with one switch constant set false.
define model_variant
$(MODEL_OUT)/$(1).m: $(MODEL_SRC)/$($(1)_BASE).m | $(MODEL_OUT)
	sed 's/^\( *$($(1)_SWITCH) *\): true;/\1: false;/' $$< > $$@
	grep -q '^ *$($(1)_SWITCH) *: false;' $$@
endef

$(foreach variant,$(MODEL_FAIL),$(eval $(call model_variant,$(variant))))

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

.SECONDARY: \
	$(MODEL_FAIL:%=$(MODEL_OUT)/%.m) \
	$(MODEL_PASS:%=$(MODEL_OUT)/%.c) $(MODEL_FAIL:%=$(MODEL_OUT)/%.c) \
	$(MODEL_PASS:%=$(MODEL_OUT)/%.bin) $(MODEL_FAIL:%=$(MODEL_OUT)/%.bin)

# ============================================================================
# Runs
# ============================================================================

# The verifiers run one at a time, each on four threads.
$(MODEL_OUT)/tue_merge_pipeline.pass: | $(MODEL_OUT)/tue_messages.pass
$(MODEL_FAIL:%=$(MODEL_OUT)/%.fail): | $(MODEL_PASS:%=$(MODEL_OUT)/%.pass)
$(MODEL_OUT)/tue_merge_pipeline_no_issue_wait.fail: | $(MODEL_OUT)/tue_messages_no_staging_order.fail
$(MODEL_OUT)/tue_merge_pipeline_no_staging_order.fail: | $(MODEL_OUT)/tue_merge_pipeline_no_issue_wait.fail
$(MODEL_OUT)/tue_merge_pipeline_no_tag_bypass.fail: | $(MODEL_OUT)/tue_merge_pipeline_no_staging_order.fail
$(MODEL_OUT)/tue_merge_pipeline_missed_record_waited.fail: | $(MODEL_OUT)/tue_merge_pipeline_no_tag_bypass.fail

# A time-out, a crash or any error fails the run.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	@rm -f $@
	timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1 \
		|| { grep -v 'thread [0-9]*:\|further liveness' $(MODEL_OUT)/$*.log | tail -n 200; \
		     echo "MODEL FAIL $*"; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	@echo "MODEL PASS $*: $$(grep 'states, .* rules fired' $(MODEL_OUT)/$*.log | sed 's/^[[:space:]]*//')"
	@touch $@

# The variant must stop on its own property (exit status 1), not on a time-out or crash.
$(MODEL_OUT)/%.fail: $(MODEL_OUT)/%.bin
	@rm -f $@
	timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ]; then echo "MODEL $*: exit status $$status, expected 1"; exit 1; fi
	grep -q '$($*_EXPECT)' $(MODEL_OUT)/$*.log
	@grep -v 'thread [0-9]*:\|further liveness\|Undefined$$' $(MODEL_OUT)/$*.log \
		| sed -n '/error trace for\|liveness property/,/^=====/p'
	@echo "MODEL FAILS AS EXPECTED $*: $$(grep -m 1 -o '$($*_EXPECT)' $(MODEL_OUT)/$*.log)"
	@touch $@
