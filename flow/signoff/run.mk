# MAKE SIGNOFF
# Every stage from a clean checkout to both levels' sign-off, as a graph of stages, so that stages
# whose inputs are ready run side by side: the top is built on the clock-tree views of the
# partition's flow run (as t11 was on f8's) while the partition is routed, taken through its ECO
# round and signed off; the top's five ECO rounds then run on the partition's routed views.
#
#   group-cts ──> group-final ──> group-eco ──> group-views ──┐
#      │                 │            ├──> group-signoff      │
#      │                 │            └──> scan-group         v
#      └──> top-views ──> top-route ──> top-final ──────> top-eco ──> views, scan-top,
#                                                                     scripts, top-signoff
#
# Each stage is a stamp in SIGNOFF_RUN_DIR, written once its command passes, so a stopped run goes
# on from its unfinished stages; stage.sh keeps each stage's log and its time in times.txt. Thread
# counts are pinned to those of the recorded runs (the partition 8 from synthesis to GDS and in its
# ECO round, as f14 and f14eco1; the top flow 5, its rounds 6, 6, 6, 8 and 8), since the router's
# results depend on them.
SIGNOFF_RUN_DIR    ?= build/make_signoff
SIGNOFF_STAGE       = flow/signoff/stage.sh $(SIGNOFF_RUN_DIR)
SIGNOFF_SUBMAKE     = make --no-print-directory
SIGNOFF_GROUP_FLOW  = flow
SIGNOFF_GROUP_RUN   = floweco
SIGNOFF_GROUP_BASE  = build/lbf_group/$(SIGNOFF_GROUP_RUN)/results/ihp-sg13g2/lbf_group/base
SIGNOFF_TOP_VIEW    = build/views/lbf_group_top
SIGNOFF_TOP_RUN     = topeco
SIGNOFF_TOP_WORK    = build/lbf_top_$(SIGNOFF_TOP_RUN)
SIGNOFF_CORES_GROUP = 8
SIGNOFF_CORES_GROUP_ROUTE = 8
SIGNOFF_CORES_GROUP_ECO = 8
SIGNOFF_CORES_TOP   = 5
SIGNOFF_JOBS_GROUP  = 4
SIGNOFF_JOBS_TOP    = 8
SIGNOFF_ARGS_lbf_group = -D group_run=$(SIGNOFF_GROUP_RUN)
SIGNOFF_ARGS_lbf_top   = -D group_views=$(SIGNOFF_TOP_VIEW) -D group_results=$(SIGNOFF_GROUP_BASE) \
  -D top_work=$(SIGNOFF_TOP_WORK)
# The stages after the top's ECO read its last round.
SIGNOFF_TOP_FINAL = TOP_WORK=$(SIGNOFF_TOP_WORK) SCAN_TOP_RESULTS=$(SIGNOFF_TOP_WORK)/results/ihp-sg13g2/lbf_top/base \
  SIGNOFF_TOP_DIR=$(SIGNOFF_TOP_WORK)/results/ihp-sg13g2/lbf_top/base
SIGNOFF_RUN_STAGES = group-cts top-views group-final top-route top-final group-eco group-views group-signoff \
  scan-group top-eco views scan-top scripts top-signoff
SR = $(SIGNOFF_RUN_DIR)

.PHONY: signoff signoff-stages

# All stages, four at a time, going on past a failed stage with those that do not depend on it;
# the target then fails naming every stage that did not pass.
signoff:
	@mkdir -p $(SR); date -u +"make signoff started %FT%TZ at commit $$(git rev-parse --short HEAD 2>/dev/null)" >>$(SR)/times.txt
	@$(SIGNOFF_SUBMAKE) -j 4 -k signoff-stages; \
	missing=; for stage in $(SIGNOFF_RUN_STAGES); do test -f $(SR)/$$stage.done || missing="$$missing $$stage"; done; \
	echo "== stage times ($(SR)/times.txt)"; cat $(SR)/times.txt; \
	if [ -n "$$missing" ]; then echo "make signoff failed or left out:$$missing"; exit 1; fi; \
	echo "make signoff passed: every stage, SIGNOFF PASS at both levels"

signoff-stages: $(addprefix $(SR)/,$(addsuffix .done,$(SIGNOFF_RUN_STAGES)))

$(SR)/group-cts.done:
	@$(SIGNOFF_STAGE) group-cts $(SIGNOFF_SUBMAKE) cts-group GROUP_RUN=$(SIGNOFF_GROUP_FLOW) NUM_CORES=$(SIGNOFF_CORES_GROUP)
	@touch $@

# The partition's clock-tree views, into the top's work folder.
$(SR)/top-views.done: $(SR)/group-cts.done
	@$(SIGNOFF_STAGE) top-views $(SIGNOFF_SUBMAKE) views-group GROUP_RUN=$(SIGNOFF_GROUP_FLOW) NUM_CORES=$(SIGNOFF_CORES_GROUP)
	@touch $@

$(SR)/group-final.done: $(SR)/group-cts.done
	@$(SIGNOFF_STAGE) group-final $(SIGNOFF_SUBMAKE) final-group GROUP_RUN=$(SIGNOFF_GROUP_FLOW) NUM_CORES=$(SIGNOFF_CORES_GROUP_ROUTE)
	@touch $@

$(SR)/top-route.done: $(SR)/top-views.done
	@$(SIGNOFF_STAGE) top-route $(SIGNOFF_SUBMAKE) route-top GROUP_RUN=$(SIGNOFF_GROUP_FLOW) NUM_CORES=$(SIGNOFF_CORES_TOP)
	@touch $@

# The top's layout merges the partition of the flow run, as t11's merged f8's.
$(SR)/top-final.done: $(SR)/top-route.done $(SR)/group-final.done
	@$(SIGNOFF_STAGE) top-final $(SIGNOFF_SUBMAKE) final-top GROUP_RUN=$(SIGNOFF_GROUP_FLOW) NUM_CORES=$(SIGNOFF_CORES_TOP)
	@touch $@

$(SR)/group-eco.done: $(SR)/group-final.done
	@$(SIGNOFF_STAGE) group-eco $(SIGNOFF_SUBMAKE) eco-final-group NUM_CORES=$(SIGNOFF_CORES_GROUP_ECO)
	@touch $@

# The partition's hand-off views and the view of it that the top's rounds and sign-off read.
$(SR)/group-views.done: $(SR)/group-eco.done
	@$(SIGNOFF_STAGE) group-views $(SIGNOFF_SUBMAKE) views-group-top GROUP_RUN=$(SIGNOFF_GROUP_RUN) \
	  NUM_CORES=$(SIGNOFF_CORES_GROUP_ECO)
	@touch $@

$(SR)/group-signoff.done: $(SR)/group-eco.done
	@$(SIGNOFF_STAGE) group-signoff signoff run signoff/lbf_group.toml $(SIGNOFF_ARGS_lbf_group) -j $(SIGNOFF_JOBS_GROUP) \
	  --out build/signoff/lbf_group.$(SIGNOFF_GROUP_RUN)
	@touch $@

$(SR)/scan-group.done: $(SR)/group-eco.done
	@$(SIGNOFF_STAGE) scan-group $(SIGNOFF_SUBMAKE) scan-group GROUP_RUN=$(SIGNOFF_GROUP_RUN)
	@touch $@

$(SR)/top-eco.done: $(SR)/top-final.done $(SR)/group-views.done
	@$(SIGNOFF_STAGE) top-eco $(SIGNOFF_SUBMAKE) eco-final-top GROUP_RUN=$(SIGNOFF_GROUP_RUN) \
	  TOP_VIEWS=$(SIGNOFF_TOP_VIEW) NUM_CORES=$(SIGNOFF_JOBS_TOP)
	@touch $@

$(SR)/views.done: $(SR)/top-eco.done
	@$(SIGNOFF_STAGE) views $(SIGNOFF_SUBMAKE) views GROUP_RUN=$(SIGNOFF_GROUP_RUN) TOP_VIEWS=$(SIGNOFF_TOP_VIEW) \
	  $(SIGNOFF_TOP_FINAL)
	@touch $@

$(SR)/scan-top.done: $(SR)/top-eco.done
	@$(SIGNOFF_STAGE) scan-top $(SIGNOFF_SUBMAKE) scan-top GROUP_RUN=$(SIGNOFF_GROUP_RUN) $(SIGNOFF_TOP_FINAL)
	@touch $@

$(SR)/scripts.done: $(SR)/top-eco.done
	@$(SIGNOFF_STAGE) scripts $(SIGNOFF_SUBMAKE) signoff-scripts GROUP_RUN=$(SIGNOFF_GROUP_RUN) \
	  TOP_VIEWS=$(SIGNOFF_TOP_VIEW) $(SIGNOFF_TOP_FINAL)
	@touch $@

$(SR)/top-signoff.done: $(SR)/top-eco.done
	@$(SIGNOFF_STAGE) top-signoff signoff run signoff/lbf_top.toml $(SIGNOFF_ARGS_lbf_top) -j $(SIGNOFF_JOBS_TOP) \
	  --out build/signoff/lbf_top.$(SIGNOFF_TOP_RUN)
	@touch $@
