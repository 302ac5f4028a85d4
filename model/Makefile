RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model

MODELS := joiner_messages joiner_pipeline

# each variant breaks one rule and must be caught with its own message
VARIANTS := messages_skip_range messages_no_copy \
            pipeline_no_bypass_hold pipeline_drop_passes pipeline_late_hold pipeline_short_drain

messages_skip_range.source := joiner_messages
messages_skip_range.edit := s/^  KEEP_RANGE : true;/  KEEP_RANGE : false;/
messages_skip_range.expect := beat dropped as late before its row left

messages_no_copy.source := joiner_messages
messages_no_copy.edit := s/^  USE_COPY : true;/  USE_COPY : false;/
messages_no_copy.expect := beat dropped as late before its row left

pipeline_no_bypass_hold.source := joiner_pipeline
pipeline_no_bypass_hold.edit := s/^  BYPASS_HOLD : true;/  BYPASS_HOLD : false;/
pipeline_no_bypass_hold.expect := stage 1 takes two operations

pipeline_drop_passes.source := joiner_pipeline
pipeline_drop_passes.edit := s/^  DROP_HOLDS : true;/  DROP_HOLDS : false;/
pipeline_drop_passes.expect := two window entries freed in one cycle

pipeline_late_hold.source := joiner_pipeline
pipeline_late_hold.edit := s/^  HOLD_AT : 1;/  HOLD_AT : 2;/
pipeline_late_hold.expect := output buffer overflows

pipeline_short_drain.source := joiner_pipeline
pipeline_short_drain.edit := s/^  DRAIN_CYCLES : 60;/  DRAIN_CYCLES : 8;/
pipeline_short_drain.expect := pipeline does not drain with the host ready

.PHONY: all models variants clean
.SECONDARY:

all: models variants

models: $(MODELS:%=$(BUILD)/%.pass)

variants: $(VARIANTS:%=$(BUILD)/%.caught)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

define variant_source
$(BUILD)/$(1).m: $($(1).source).m | $(BUILD)
	sed -e '$($(1).edit)' $$< > $$@
	! cmp -s $$< $$@
endef
$(foreach variant,$(VARIANTS),$(eval $(call variant_source,$(variant))))

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) $< --output $@

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run passes only on a clean exit that reports no error
$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E 'states, .* rules fired' $(BUILD)/$*.log | tee $@

# a variant passes only when its run ends in the expected error
$(BUILD)/%.caught: $(BUILD)/%.verifier
	! timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q -F '$($*.expect)' $(BUILD)/$*.log
	grep -q 'error(s) found' $(BUILD)/$*.log
	echo '$($*.expect)' > $@

clean:
	rm -rf $(BUILD)
