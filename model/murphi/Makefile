BUILD ?= $(abspath ../../build/model)
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
MODEL_CFLAGS = -O2 -mcx16

# DESIGN RULES
protocol.src = nds_protocol.m
protocol.deadlock = stuck

pipeline_base.src = nds_pipeline.m
pipeline_base.deadlock = off

pipeline_revised.src = nds_pipeline.m
pipeline_revised.deadlock = off
pipeline_revised.edit = s/REVISED_ARBITER : false/REVISED_ARBITER : true/;s/CHECK_REPLAY_WAIT : false/CHECK_REPLAY_WAIT : true/

# The interface's revised rule also clears the count in a cycle in which no replay is ready.
pipeline_revised_final.src = nds_pipeline.m
pipeline_revised_final.deadlock = off
pipeline_revised_final.edit = $(pipeline_revised.edit);s/  if grant = REPLAY then/  if grant = REPLAY | !ReplayWaiting() then/

pipeline_fixed_top.src = nds_pipeline.m
pipeline_fixed_top.deadlock = off
pipeline_fixed_top.edit = s/FIXED_TOP : false/FIXED_TOP : true/;s/TAGS : 3;/TAGS : 4;/;s/PEND : 3;/PEND : 4;/

DESIGN = protocol pipeline_base pipeline_revised pipeline_revised_final pipeline_fixed_top

# COUNTEREXAMPLES
protocol_merge_frozen.src = nds_protocol.m
protocol_merge_frozen.deadlock = stuck
protocol_merge_frozen.edit = s/FREEZE_MASK : true/FREEZE_MASK : false/
protocol_merge_frozen.expect = invariant "decoding line has its miss outstanding" failed

protocol_hit_overwritten.src = nds_protocol.m
protocol_hit_overwritten.deadlock = stuck
protocol_hit_overwritten.edit = s/HIT_HOLDS_SET : true/HIT_HOLDS_SET : false/
protocol_hit_overwritten.expect = line holds beats of different blocks

protocol_valid_during_fill.src = nds_protocol.m
protocol_valid_during_fill.deadlock = stuck
protocol_valid_during_fill.edit = s/CLEAR_ON_ALLOC : true/CLEAR_ON_ALLOC : false/
protocol_valid_during_fill.expect = invariant "valid compressed line holds its own block" failed

pipeline_replay_slot.src = nds_pipeline.m
pipeline_replay_slot.deadlock = off
pipeline_replay_slot.edit = s/REPLAY_OWN_ENTRY : true/REPLAY_OWN_ENTRY : false/
pipeline_replay_slot.expect = liveness property "every request is answered" violated

pipeline_error_entry.src = nds_pipeline.m
pipeline_error_entry.deadlock = off
pipeline_error_entry.edit = s/ERROR_FREES_ENTRY : true/ERROR_FREES_ENTRY : false/
pipeline_error_entry.expect = decoding table full

pipeline_late_wake.src = nds_pipeline.m
pipeline_late_wake.deadlock = off
pipeline_late_wake.edit = s/WAKE_PARKING : true/WAKE_PARKING : false/;s/TAGS : 3;/TAGS : 2;/
pipeline_late_wake.expect = liveness property "every request is answered" violated

pipeline_base_starves.src = nds_pipeline.m
pipeline_base_starves.deadlock = off
pipeline_base_starves.edit = s/CHECK_REPLAY_WAIT : false/CHECK_REPLAY_WAIT : true/
pipeline_base_starves.expect = invariant "replay passed over at most the limit" failed

pipeline_livelock.src = nds_pipeline.m
pipeline_livelock.deadlock = off
pipeline_livelock.edit = s/HOLD_WOKEN_LINES : true/HOLD_WOKEN_LINES : false/;$(pipeline_fixed_top.edit)
pipeline_livelock.expect = liveness property "every request is answered" violated

pipeline_release_wake.src = nds_pipeline.m
pipeline_release_wake.deadlock = off
pipeline_release_wake.edit = s/RELEASE_WAKES : true/RELEASE_WAKES : false/;s/FIXED_TOP : false/FIXED_TOP : true/
pipeline_release_wake.expect = liveness property "every request is answered" violated

COUNTER = protocol_merge_frozen protocol_hit_overwritten protocol_valid_during_fill \
          pipeline_replay_slot pipeline_error_entry pipeline_late_wake pipeline_base_starves \
          pipeline_livelock pipeline_release_wake

.PHONY: all counterexamples clean
.SECONDARY:

all: $(DESIGN:%=$(BUILD)/%.pass)

counterexamples: $(COUNTER:%=$(BUILD)/%.cex)

$(BUILD):
	mkdir -p $@

# BUILD A VERIFIER
.SECONDEXPANSION:
$(BUILD)/%.m: $$($$*.src) Makefile | $(BUILD)
	sed -e '$($*.edit)' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection $($*.deadlock) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The design must pass within the time limit.
$(BUILD)/%.pass: $(BUILD)/%.run
	/usr/bin/time -f "$* %e s" -o $(BUILD)/$*.time timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 \
	  || { grep -A4 "error trace for" $(BUILD)/$*.log; tail -5 $(BUILD)/$*.log; cat $(BUILD)/$*.time; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -1
	cat $(BUILD)/$*.time
	touch $@

# A counterexample must be found, and it must be the expected one.
$(BUILD)/%.cex: $(BUILD)/%.run
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$*: exit $$status, no counterexample"; exit 1; fi
	grep -F -q '$($*.expect)' $(BUILD)/$*.log || { grep -A4 "error trace for" $(BUILD)/$*.log; exit 1; }
	@echo "$*: $($*.expect)"
	@grep -E '^(Rule|Startstate)' $(BUILD)/$*.log | wc -l | sed 's/^/  steps in trace: /'
	touch $@

clean:
	rm -rf $(BUILD)
