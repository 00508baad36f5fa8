# HAND-OFF VIEWS
# Both levels' views for chip integration, from the final routed and filled databases. The
# partition's timing views come from views-final-group.
VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_RESERVED = --reserved-pitch 1.68 --reserved-clear 0.31
VIEWS_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
VIEWS_GROUP_LEFS = $(VIEWS_CELL_LEF) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(SRAM).lef
VIEWS_TOP_LEFS = $(VIEWS_CELL_LEF) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(VIEWS_DIR)/lbf_group/lbf_group.lef
VIEWS_GROUP = $(VIEWS_DIR)/lbf_group
VIEWS_TOP_ODB = $(TOP_RESULTS)/6_final.odb
# The top's layout holds the partition that its flow merged. The check compares that cell with
# this GDS.
VIEWS_MERGED_GDS ?= $(VIEWS_GROUP)/lbf_group.gds
VIEWS_CASES = $(wildcard tests/cases/views_bad_*.py)

.PHONY: views views-group-handoff views-top-handoff check-views check-views-cases

views: views-group-handoff views-top-handoff
	@$(MAKE) --no-print-directory check-views

$(GROUP_HANDOFF)/lbf_group_typ.lib: $(GROUP_FINAL)
	$(MAKE) --no-print-directory views-final-group

# $(1) level, $(2) database, $(3) results folder, $(4) cell LEFs, $(5) run, $(6) raw views,
# $(7) set when the raw views come with their measured clock insertion
define handoff
@mkdir -p $(VIEWS_DIR)/$(1)/constraints $(VIEWS_WORK)
@VIEWS_ODB=$(2) VIEWS_PG_VERILOG=$(VIEWS_DIR)/$(1)/$(1).pg.v VIEWS_PINS=$(VIEWS_WORK)/$(1).pins \
  VIEWS_SUPPLIES=$(VIEWS_WORK)/$(1).supplies VIEWS_SUPPLY_LAYER=TopMetal1 \
  openroad -no_splash -threads $(NUM_CORES) -exit flow/views/netlist.tcl >$(VIEWS_WORK)/$(1)_netlist.log 2>&1 \
  || { tail -20 $(VIEWS_WORK)/$(1)_netlist.log; exit 1; }
@python3 flow/views/handoff.py lef --raw $(6)/$(1).lef --out $(VIEWS_DIR)/$(1)/$(1).lef --cell $(1) \
  --pins $(VIEWS_WORK)/$(1).pins --supplies $(VIEWS_WORK)/$(1).supplies --cells $(4) $(VIEWS_RESERVED)
@for corner in slow typ fast; do \
  python3 flow/views/handoff.py lib --raw $(6)/$(1)_$$corner.lib --out $(VIEWS_DIR)/$(1)/$(1)_$$corner.lib \
    --cell $(1) --lef $(VIEWS_DIR)/$(1)/$(1).lef --note "$(1), run $(5), $$corner corner" \
    $(if $(7),--insertion $(6)/$(1)_$$corner.insertion) || exit 1; \
done
@cp $(3)/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds
@cp $(3)/6_final.v $(VIEWS_DIR)/$(1)/$(1).v
@cp $(3)/6_final.spef $(VIEWS_DIR)/$(1)/$(1).spef
@cp constraints/$(1)*.sdc $(VIEWS_DIR)/$(1)/constraints/
@cp signoff/$(1).limits.toml $(VIEWS_DIR)/$(1)/
@printf "run %s\ndatabase %s\nlayout %s\nparasitics %s\n" $(5) $(2) $(3)/6_final.gds $(3)/6_final.spef \
  >$(VIEWS_DIR)/$(1)/sources.txt
endef

views-group-handoff: $(GROUP_HANDOFF)/lbf_group_typ.lib
	$(call handoff,lbf_group,$(GROUP_FINAL),$(GROUP_RESULTS),$(VIEWS_GROUP_LEFS),$(GROUP_RUN),$(GROUP_HANDOFF))

# The view of the partition that the top is built on: the hand-off abstract with the reserved
# tracks under the obstruction as well, since the top routes nothing over its partitions, the
# hand-off timing views, and each input's antenna ratio inside the partition for the top's rounds.
VIEWS_GROUP_TOP = $(VIEWS_DIR)/lbf_group_top

.PHONY: views-group-top
views-group-top: views-group-handoff
	@mkdir -p $(VIEWS_GROUP_TOP)
	@python3 flow/views/handoff.py lef --raw $(GROUP_HANDOFF)/lbf_group.lef --out $(VIEWS_GROUP_TOP)/lbf_group.lef \
	  --cell lbf_group --pins $(VIEWS_WORK)/lbf_group.pins --supplies $(VIEWS_WORK)/lbf_group.supplies \
	  --cells $(VIEWS_GROUP_LEFS) $(VIEWS_RESERVED) --reserved-closed >$(VIEWS_WORK)/lbf_group_top.log
	@cp $(addprefix $(VIEWS_GROUP)/lbf_group_,slow.lib typ.lib fast.lib) $(VIEWS_GROUP_TOP)/
	@TABLE_ODB=$(GROUP_FINAL) TABLE_REPORT=$(VIEWS_WORK)/lbf_group_antennas.log TABLE_OUT=$(VIEWS_GROUP_TOP)/lbf_group.antenna \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/views/antenna_table.tcl >$(VIEWS_WORK)/lbf_group_antenna_table.log 2>&1 \
	  && grep -q "^ANTENNA TABLE WRITTEN" $(VIEWS_WORK)/lbf_group_antenna_table.log \
	  || { tail -5 $(VIEWS_WORK)/lbf_group_antenna_table.log; exit 1; }

# The top's timing views time the partitions by the views in TOP_VIEWS, those its flow ran on.
views-top-handoff: views-group-handoff views-group
	@test -f $(VIEWS_TOP_ODB) || { echo "$(VIEWS_TOP_ODB) is missing: run make final-top first"; exit 1; }
	@mkdir -p $(VIEWS_WORK)/lbf_top
	@for view in $(VIEW_CORNERS); do \
	  corner=$${view%%:*}; cells=$${view#*:}; cells=$${cells%%:*}; sram=$${view##*:}; \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_WORK)/lbf_top TOP_ODB=$(VIEWS_TOP_ODB) TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	  TOP_SDC=constraints/lbf_top_func.sdc \
	  VIEW_LIBS="$(PLATFORM_LIB)/sg13g2_stdcell_$$cells.lib $(TOP_VIEWS)/lbf_group_$$corner.lib $(SRAM_LIB)_$$sram.lib" \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/views/top.tcl >$(VIEWS_WORK)/lbf_top/$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/lbf_top/$$corner.log; exit 1; }; \
	  grep -q "routed, propagated clock" $(VIEWS_WORK)/lbf_top/lbf_top_$$corner.lib || exit 1; \
	done
	$(call handoff,lbf_top,$(VIEWS_TOP_ODB),$(TOP_RESULTS),$(VIEWS_TOP_LEFS),$(notdir $(TOP_WORK)),$(VIEWS_WORK)/lbf_top,1)

# CHECK
# The check passes only on its own closing line, so a crash or a missing view fails it.
check-views:
	@status=0; \
	for level in lbf_group lbf_top; do \
	  merged=; [ $$level = lbf_top ] && merged="--merged lbf_group=$(VIEWS_MERGED_GDS)"; \
	  $(VIEWS_PYTHON) flow/views/check_views.py --design $$level --views $(VIEWS_DIR)/$$level $(VIEWS_RESERVED) $$merged \
	    >$(VIEWS_DIR)/check_$$level.log 2>&1; \
	  echo "$$level:"; sed 's/^/  /' $(VIEWS_DIR)/check_$$level.log; \
	  grep -q "^VIEWS CHECK PASSED" $(VIEWS_DIR)/check_$$level.log || status=1; \
	done; exit $$status

# Each kept bad case must fail the check on the partition's views with the faults it was written for.
check-views-cases:
	@for case in $(VIEWS_CASES); do \
	  log=$(VIEWS_DIR)/check_$$(basename $$case .py).log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if $(VIEWS_PYTHON) flow/views/check_views.py --design lbf_group --views $(VIEWS_GROUP) $(VIEWS_RESERVED) \
	     --edit $$case >$$log 2>&1; then \
	    echo "check_views passed the bad case $$case"; exit 1; \
	  elif ! grep -q "^VIEWS CHECK FAILED" $$log; then \
	    echo "check_views did not run on $$case"; tail -5 $$log; exit 1; \
	  fi; \
	  echo "check_views rejects $$case:"; grep "^FAIL" $$log | sed 's/^/  /'; \
	  echo "$$expected" | tr '|' '\n' | while read -r fault; do \
	    grep -q "^FAIL.*$$fault" $$log || { echo "  expected fault not reported: $$fault"; exit 1; }; \
	  done || exit 1; \
	done
