RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model

MODELS := joiner_messages joiner_pipeline joiner_messages_replay joiner_pipeline_replay

# second revision, cut down to run within the time limit
joiner_messages_replay.source := joiner_messages
joiner_messages_replay.edit := s/^  REPLAY : false;/  REPLAY : true;/; s/^  PLANES : 4;/  PLANES : 3;/

# one slot leaves no beat of another slot to meet at stage 1, so those covers go
joiner_pipeline_replay.source := joiner_pipeline
joiner_pipeline_replay.edit := s/^  REPLAY : false;/  REPLAY : true;/; s/^  SLOTS : 2;/  SLOTS : 1;/; \
  /^cover "bypass and a/,/;/d; /^cover "hold with the output buffer/,/;/d

# each variant breaks one rule and must be caught with its own message
VARIANTS := messages_skip_range messages_no_copy \
            pipeline_no_bypass_hold pipeline_drop_passes pipeline_late_hold pipeline_short_drain \
            messages_replay_closed_late messages_replay_output \
            pipeline_replay_no_compare pipeline_replay_closed_late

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

messages_replay_closed_late.source := joiner_messages_replay
messages_replay_closed_late.edit := s/^  CLOSED_COMPARE : true;/  CLOSED_COMPARE : false;/
messages_replay_closed_late.expect := replay dropped as late

messages_replay_output.source := joiner_messages_replay
messages_replay_output.edit := s/^  REPLAY_NO_OUTPUT : true;/  REPLAY_NO_OUTPUT : false;/
messages_replay_output.expect := row output caused by a replay

pipeline_replay_no_compare.source := joiner_pipeline_replay
pipeline_replay_no_compare.edit := s/^  BYPASS_COMPARE : true;/  BYPASS_COMPARE : false;/
pipeline_replay_no_compare.expect := plane folded twice

pipeline_replay_closed_late.source := joiner_pipeline_replay
pipeline_replay_closed_late.edit := s/^  CLOSED_COMPARE : true;/  CLOSED_COMPARE : false;/
pipeline_replay_closed_late.expect := replay dropped as late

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
$(BUILD)/$(1).m: $(BUILD)/$($(1).source).m
	sed -e '$($(1).edit)' $$< > $$@
	! cmp -s $$< $$@
endef
$(foreach variant,joiner_messages_replay joiner_pipeline_replay $(VARIANTS),$(eval $(call variant_source,$(variant))))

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
