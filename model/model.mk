MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model model-messages model-messages-wrap model-messages-short model-scheduler \
        model-scheduler-blocks model-seeded

model: model-messages model-messages-wrap model-messages-short model-scheduler model-scheduler-blocks

# GENERATE, COMPILE, RUN
# Each verifier runs on MODEL_THREADS threads and passes only on an explicit
# "No error found", so a time-out or a crash fails the target.
define model_run
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(2)
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { sed -n '/error trace/,$$p' $(MODEL_BUILD)/$(1).log | head -200; echo "$(1): FAIL"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	@grep -A2 'State Space Explored' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^\s*/$(1): /'
endef

$(MODEL_BUILD):
	mkdir -p $@

model-messages: | $(MODEL_BUILD)
	$(call model_run,lbf_messages,model/lbf_messages.m)

# Further sizes of the message model. With 3 blocks in 2 slots the slots of a block move on by
# one each acquisition and are used twice within one, and one group of 2 channels keeps the
# size in reach. With 1 block the next acquisition's block 0 is fetched ahead into the other slot.
model-messages-wrap: | $(MODEL_BUILD)
	sed -e 's/^  GROUPS: 2;/  GROUPS: 1;/' -e 's/^  CHANNELS: 1;/  CHANNELS: 2;/' -e 's/^  BLOCKS: 2;/  BLOCKS: 3;/' \
	  model/lbf_messages.m > $(MODEL_BUILD)/lbf_messages_wrap.m
	$(call model_run,lbf_messages_wrap,$(MODEL_BUILD)/lbf_messages_wrap.m)

model-messages-short: | $(MODEL_BUILD)
	sed -e 's/^  BLOCKS: 2;/  BLOCKS: 1;/' model/lbf_messages.m > $(MODEL_BUILD)/lbf_messages_short.m
	$(call model_run,lbf_messages_short,$(MODEL_BUILD)/lbf_messages_short.m)

model-scheduler: | $(MODEL_BUILD)
	$(call model_run,lbf_scheduler,model/lbf_scheduler.m)

# Second size of the scheduler: two blocks with one channel per group, so
# that the deadline order is exercised.
model-scheduler-blocks: | $(MODEL_BUILD)
	sed -e 's/^  CHANNELS: 2;/  CHANNELS: 1;/' -e 's/^  BLOCKS: 1;/  BLOCKS: 2;/' -e 's/^  MASKS: 3;/  MASKS: 1;/' \
	  model/lbf_scheduler.m > $(MODEL_BUILD)/lbf_scheduler_blocks.m
	$(call model_run,lbf_scheduler_blocks,$(MODEL_BUILD)/lbf_scheduler_blocks.m)

# SEEDED FAULTS
# Each variant must fail with the named check.
define model_seeded
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -q '$(2)' $(MODEL_BUILD)/$(1).log
	@echo "$(1): fails as expected ($(2))"
endef

model-seeded: | $(MODEL_BUILD)
	sed -e 's/MERGE_EXCLUDES_SELECTED: true/MERGE_EXCLUDES_SELECTED: false/' \
	  model/lbf_scheduler.m > $(MODEL_BUILD)/seeded_merge.m
	$(call model_seeded,seeded_merge,entry issued and merged in one cycle)
	sed -e 's/CHECK_MERGE_MOVE: true/CHECK_MERGE_MOVE: false/' \
	  $(MODEL_BUILD)/seeded_merge.m > $(MODEL_BUILD)/seeded_merge_loss.m
	$(call model_seeded,seeded_merge_loss,accepted channel held exactly once)
	sed -e 's/group\[g\].rd_acq != point_acq & open_fetches(g, group\[g\].rd_acq) = 0/group[g].rd_acq != point_acq/' \
	  model/lbf_messages.m > $(MODEL_BUILD)/seeded_switch.m
	$(call model_seeded,seeded_switch,slots hold the read acquisition or the next)
	sed -e 's/if group\[g\].slot\[c\]\[s\].state = full & group\[g\].slot\[c\]\[s\].acq = group\[g\].rd_acq then/if true then/' \
	  model/lbf_messages.m > $(MODEL_BUILD)/seeded_switch_ahead.m
	$(call model_seeded,seeded_switch_ahead,one owner per pending slot)
	sed -e 's/  return (k + a \* BLOCKS) % SLOTS;/  return k % SLOTS;/' \
	  -e 's/^  GROUPS: 2;/  GROUPS: 1;/' -e 's/^  CHANNELS: 1;/  CHANNELS: 2;/' -e 's/^  BLOCKS: 2;/  BLOCKS: 3;/' \
	  model/lbf_messages.m > $(MODEL_BUILD)/seeded_slot.m
	$(call model_seeded,seeded_slot,slot taken while a point still needs its block)
	sed -e 's/  return BLOCKS - lo + j <= SLOTS - 1;/  return BLOCKS - lo + j <= SLOTS;/' \
	  model/lbf_messages.m > $(MODEL_BUILD)/seeded_ahead.m
	$(call model_seeded,seeded_ahead,slot taken while a point still needs its block)
