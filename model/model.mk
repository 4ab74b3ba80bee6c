BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CFLAGS := -O2 -mcx16

RUMUR_replay := --deadlock-detection stuck
RUMUR_pipeline := --deadlock-detection stuttering

# a broken variant clears one switch and must fail with its own message
MODEL_BROKEN := \
  replay-RESULTS_IN_ORDER \
  replay-NAK_CARRIES_LAST \
  replay-CHECK_AFTER_CORRECTION \
  replay-REPLAY_TIMER \
  pipeline-COMMIT_TO_CHECKPOINT \
  pipeline-EGRESS_COMMITTED_ONLY \
  pipeline-COMMIT_AFTER_WRITES \
  pipeline-POSTED_ORDER \
  pipeline-CREDITS_AT_EGRESS \
  pipeline-DRAIN_EVERY_CYCLE

expect.replay-RESULTS_IN_ORDER := replay buffer released a flit that was never delivered
expect.replay-NAK_CARRIES_LAST := replay buffer released a flit that was never delivered
expect.replay-CHECK_AFTER_CORRECTION := flit delivered twice or out of order
expect.replay-REPLAY_TIMER := liveness property "every flit delivered and released" violated
expect.pipeline-COMMIT_TO_CHECKPOINT := committed TLP that the link partner never sent
expect.pipeline-EGRESS_COMMITTED_ONLY := push onto an uncommitted free-list entry
expect.pipeline-COMMIT_AFTER_WRITES := read before it was written
expect.pipeline-POSTED_ORDER := TLP passed an earlier posted TLP
expect.pipeline-CREDITS_AT_EGRESS := credits returned for exactly the TLPs that left
expect.pipeline-DRAIN_EVERY_CYCLE := deadlock

.PHONY: model model-pass model-broken
.PRECIOUS: $(MODEL_BUILD)/%.c

model: model-pass model-broken

model-pass: $(MODEL_BUILD)/replay.log $(MODEL_BUILD)/pipeline.log

model-broken: $(foreach variant,$(MODEL_BROKEN),$(MODEL_BUILD)/broken/$(variant).log)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --quiet --threads $(MODEL_THREADS) $(RUMUR_$*) --output $@ $<

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $< -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $@.run; \
	  status=$$?; \
	  grep -E "error trace for|failed|violated|cover|No error found|states, " $@.run; \
	  if [ $$status -eq 124 ]; then echo "$*: no result in $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$*: failed, exit $$status"; exit 1; fi
	grep -q "No error found" $@.run
	mv $@.run $@

# one thread, so that the trace is the shortest one
$(MODEL_BUILD)/broken/%.log: model/pipeline.m model/replay.m
	@mkdir -p $(@D)
	sed 's/^  $(lastword $(subst -, ,$*)): true;/  $(lastword $(subst -, ,$*)): false;/' \
	  model/$(firstword $(subst -, ,$*)).m > $(@D)/$*.m
	! cmp -s model/$(firstword $(subst -, ,$*)).m $(@D)/$*.m
	rumur --quiet --threads 1 $(RUMUR_$(firstword $(subst -, ,$*))) --output $(@D)/$*.c $(@D)/$*.m
	cc $(MODEL_CFLAGS) -o $(@D)/$* $(@D)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(@D)/$* > $@.run; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "$*: no failure, exit $$status"; exit 1; fi
	grep -F '$(expect.$*)' $@.run
	mv $@.run $@
