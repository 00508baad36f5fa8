# SIGN-OFF SCRIPTS
# Each check passes only on its own closing line, so a crash, a Tcl error or a time-out fails it.
GROUP_RUN ?= flow
SIGNOFF_WORK ?= build/signoff_scripts
SIGNOFF_TIMEOUT ?= 3600
SIGNOFF_THREADS ?= 4
SIGNOFF_GROUP_DIR ?= build/lbf_group/$(GROUP_RUN)/results/ihp-sg13g2/lbf_group/base
SIGNOFF_TOP_DIR ?= build/lbf_top/results/ihp-sg13g2/lbf_top/base
SIGNOFF_GROUP_ODB ?= $(SIGNOFF_GROUP_DIR)/6_final.odb
SIGNOFF_GROUP_V ?= $(SIGNOFF_WORK)/lbf_group.v
SIGNOFF_GROUP_SPEF ?= $(SIGNOFF_GROUP_DIR)/6_final.spef
SIGNOFF_TOP_ODB ?= $(SIGNOFF_TOP_DIR)/6_final.odb
SIGNOFF_TOP_V ?= $(SIGNOFF_WORK)/lbf_top.v
SIGNOFF_TOP_SPEF ?= $(SIGNOFF_TOP_DIR)/6_final.spef
SIGNOFF_TOP_VIEWS ?= $(TOP_VIEWS)
SIGNOFF_RUN = timeout $(SIGNOFF_TIMEOUT) env -u LBF_SCAN_FREE
SIGNOFF_OPENROAD = $(SIGNOFF_RUN) openroad -no_splash -threads $(SIGNOFF_THREADS) -exit
SIGNOFF_STA = $(SIGNOFF_RUN) sta -no_splash -threads $(SIGNOFF_THREADS) -exit

# Sub-makes read this fragment beside the top Makefile when the Makefile does not include it.
SIGNOFF_MAKE = $(MAKE) --no-print-directory \
  $(if $(shell grep -s -l 'flow/signoff/signoff.mk' Makefile),,-f Makefile -f flow/signoff/signoff.mk)

# LIBRARIES
SIGNOFF_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
SIGNOFF_SRAM_1P ?= build/lbf_group/views/RM_IHPSG13_1P_256x64_c2_bm_bist
SIGNOFF_SRAM_2P ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
SIGNOFF_LIBS_slow = $(SIGNOFF_CELLS)_slow_1p08V_125C.lib $(SIGNOFF_SRAM_1P)_slow_1p08V_125C.lib \
  $(SIGNOFF_SRAM_2P)_slow_1p08V_125C.lib
SIGNOFF_LIBS_fast = $(SIGNOFF_CELLS)_fast_1p32V_m40C.lib $(SIGNOFF_SRAM_1P)_fast_1p32V_m55C.lib \
  $(SIGNOFF_SRAM_2P)_fast_1p32V_m55C.lib
SIGNOFF_LIBS_typ = $(SIGNOFF_CELLS)_typ_1p20V_25C.lib $(SIGNOFF_SRAM_1P)_typ_1p20V_25C.lib \
  $(SIGNOFF_SRAM_2P)_typ_1p20V_25C.lib

# PARASITICS
# The flow's own SPEF when it wrote one, else an OpenRCX extraction of the routed database.
SIGNOFF_GROUP_RC = $(if $(wildcard $(SIGNOFF_GROUP_SPEF)),$(SIGNOFF_GROUP_SPEF),$(SIGNOFF_WORK)/lbf_group.spef)
SIGNOFF_TOP_RC = $(if $(wildcard $(SIGNOFF_TOP_SPEF)),$(SIGNOFF_TOP_SPEF),$(SIGNOFF_WORK)/lbf_top.spef)

$(SIGNOFF_WORK)/lbf_group.spef: $(SIGNOFF_GROUP_ODB)
	@mkdir -p $(SIGNOFF_WORK)
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(SIGNOFF_OPENROAD) flow/signoff/extract.tcl >$(SIGNOFF_WORK)/extract_group.log 2>&1

$(SIGNOFF_WORK)/lbf_top.spef: $(SIGNOFF_TOP_ODB)
	@mkdir -p $(SIGNOFF_WORK)
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(SIGNOFF_OPENROAD) flow/signoff/extract.tcl >$(SIGNOFF_WORK)/extract_top.log 2>&1

# NETLISTS
# Written from each routed database with its antenna diodes (flow/signoff/netlist.tcl).
$(SIGNOFF_WORK)/lbf_group.v: $(SIGNOFF_GROUP_ODB)
	@mkdir -p $(SIGNOFF_WORK)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(SIGNOFF_OPENROAD) flow/signoff/netlist.tcl >$(SIGNOFF_WORK)/netlist_group.log 2>&1
	@grep -q "^NETLIST WRITTEN" $(SIGNOFF_WORK)/netlist_group.log

$(SIGNOFF_WORK)/lbf_top.v: $(SIGNOFF_TOP_ODB)
	@mkdir -p $(SIGNOFF_WORK)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(SIGNOFF_OPENROAD) flow/signoff/netlist.tcl >$(SIGNOFF_WORK)/netlist_top.log 2>&1
	@grep -q "^NETLIST WRITTEN" $(SIGNOFF_WORK)/netlist_top.log

# FLAT DESIGN
# Both levels' netlists with the partition copies as hierarchical instances, one corner and one
# mode a session.
FLAT_DESIGN ?= lbf_top
FLAT_INSTANCES ?= u_group0 u_group1 u_group2 u_group3
FLAT_NETLISTS ?= $(SIGNOFF_TOP_V) $(SIGNOFF_GROUP_V)
FLAT_TOP_SPEF ?= $(SIGNOFF_TOP_RC)
FLAT_GROUP_SPEF ?= $(SIGNOFF_GROUP_RC)
FLAT_MODES ?= func:constraints/lbf_top_func.sdc shift:constraints/lbf_top_shift.sdc
FLAT_CORNERS ?= slow fast
FLAT_EDIT ?=
FLAT_PARASITICS = $(if $(strip $(FLAT_INSTANCES)),$(FLAT_TOP_SPEF) $(FLAT_GROUP_SPEF),$(FLAT_TOP_SPEF))
TIMING_PATHS ?= 10
CLOCK_NAME ?= clk
CLOCK_LATENCY_LIMIT ?= 5.1
CLOCK_SKEW_LIMIT ?= 0.7

# $(1) script, $(2) output folder: runs every mode at every corner, prints each run's findings
# and leaves the status in $$status.
define flat_sessions
status=0; mkdir -p $(2); rm -f $(2)/results.txt; \
for mode in $(FLAT_MODES); do \
  for corner in $(FLAT_CORNERS); do \
    name=$${mode%%:*}; sdc=$${mode#*:}; log=$(2)/$$name.$$corner.log; \
    case $$corner in \
      slow) libs="$(SIGNOFF_LIBS_slow)" ;; \
      fast) libs="$(SIGNOFF_LIBS_fast)" ;; \
      *) echo "unknown corner $$corner"; exit 1 ;; \
    esac; \
    FLAT_DESIGN=$(FLAT_DESIGN) FLAT_CORNER=$$corner FLAT_MODE=$$name FLAT_SDC=$$sdc FLAT_LIBS="$$libs" \
    FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_GROUP_SPEF=$(FLAT_GROUP_SPEF) FLAT_EDIT=$(FLAT_EDIT) \
    TIMING_PATHS=$(TIMING_PATHS) TIMING_REPORT=$(2)/$$name.$$corner.paths \
    CLOCK_NAME=$(CLOCK_NAME) CLOCK_LATENCY_LIMIT=$(CLOCK_LATENCY_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
    CLOCK_REPORT=$(2)/$$name.$$corner.sinks \
    $(SIGNOFF_STA) $(1) >$$log 2>&1; \
    grep "^RESULT" $$log >>$(2)/results.txt; \
    echo "$$name $$corner:"; grep -E "^(FAIL|  |[a-z]+ [a-z]+ $(CLOCK_NAME):|clock-path|no clock-path|latest sinks|earliest sinks)" $$log | sed 's/^/  /'; \
    grep -q "^CHECK PASSED" $$log || { status=1; grep -q "^CHECK FAILED" $$log || tail -5 $$log | sed 's/^/  /'; }; \
  done; \
done
endef

.PHONY: signoff-timing signoff-clock signoff-utilization signoff-rules signoff-ir signoff-antenna signoff-input-diodes \
  signoff-scripts signoff-scripts-cases

signoff-timing: group-views $(FLAT_PARASITICS) $(FLAT_NETLISTS)
	@$(call flat_sessions,flow/signoff/flat_timing.tcl,$(SIGNOFF_WORK)/timing); \
	{ printf "%-6s %-5s %10s %12s %8s %10s %12s %8s\n" mode corner setup_wns setup_tns failing hold_wns hold_tns failing; \
	  awk '$$1 == "RESULT" { printf "%-6s %-5s %10.3f %12.3f %8d %10.3f %12.3f %8d\n", \
	    $$2, $$3, $$5, $$6, $$7, $$9, $$10, $$11 }' $(SIGNOFF_WORK)/timing/results.txt; } | tee $(SIGNOFF_WORK)/timing/summary.txt; \
	exit $$status

signoff-clock: group-views $(FLAT_PARASITICS) $(FLAT_NETLISTS)
	@$(call flat_sessions,flow/signoff/flat_clock.tcl,$(SIGNOFF_WORK)/clock); exit $$status

# UTILIZATION
# Each run is a database and the script that rebuilds its fences, if any.
UTIL_LIMIT ?= 52
UTIL_RUNS ?= $(SIGNOFF_GROUP_ODB): $(SIGNOFF_TOP_ODB):flow/lbf_top/regions.tcl
UTIL_PLACED ?=
UTIL_EDIT ?=

signoff-utilization:
	@mkdir -p $(SIGNOFF_WORK)/utilization; status=0; \
	for run in $(UTIL_RUNS) $(UTIL_PLACED); do \
	  odb=$${run%%:*}; fences=$${run#*:}; log=$(SIGNOFF_WORK)/utilization/$$(echo $$odb | tr / _).log; \
	  UTIL_ODB=$$odb UTIL_FENCES=$$fences UTIL_LIMIT=$(UTIL_LIMIT) UTIL_EDIT=$(UTIL_EDIT) \
	    $(SIGNOFF_OPENROAD) flow/signoff/utilization.tcl >$$log 2>&1; \
	  echo "$$odb:"; grep -E "^(FAIL|area|core|pending|north_arm|spine|south_arm) " $$log | sed 's/^/  /'; \
	  grep -q "^CHECK PASSED" $$log || { status=1; grep -q "^CHECK FAILED" $$log || tail -5 $$log | sed 's/^/  /'; }; \
	done; exit $$status

# ROUTING RULES
RULES_ODBS ?= $(SIGNOFF_GROUP_ODB) $(SIGNOFF_TOP_ODB)
RULES_EDIT ?=
RULES_SETTINGS = RULES_CLOCK_PORT=clk RULES_PARTITIONS=lbf_group RULES_TRUNK_RULE=lbf_trunk RULES_TRUNK_WIDTH=0.4 \
  RULES_TRUNK_SPACING=0.42 RULES_TRUNK_LAYERS="Metal4 Metal5" RULES_PIN_REACH=3.0 SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

signoff-rules:
	@mkdir -p $(SIGNOFF_WORK)/rules; status=0; \
	for odb in $(RULES_ODBS); do \
	  log=$(SIGNOFF_WORK)/rules/$$(echo $$odb | tr / _).log; \
	  RULES_ODB=$$odb RULES_EDIT=$(RULES_EDIT) $(RULES_SETTINGS) $(SIGNOFF_OPENROAD) flow/signoff/rules.tcl >$$log 2>&1; \
	  echo "$$odb:"; grep -E "^(FAIL|RESULT|  )|^Clock trunk|trunk nets on|trunk segments|routed signal|placed cells" $$log | sed 's/^/  /'; \
	  grep -q "^CHECK PASSED" $$log || { status=1; grep -q "^CHECK FAILED" $$log || tail -5 $$log | sed 's/^/  /'; }; \
	done; exit $$status

# STATIC IR DROP
# Each run is a level, its database, its functional constraints and its parasitics, at the
# typical corner.
IR_SUPPLY ?= 1.2
IR_LIMIT_PCT ?= 1.5
IR_ACTIVITY ?= 0.2
IR_FEED_PITCH ?= 151.2
IR_EDIT ?=
IR_RUNS ?= group:$(SIGNOFF_GROUP_ODB):constraints/lbf_group_func.sdc:$(SIGNOFF_GROUP_RC) \
  top:$(SIGNOFF_TOP_ODB):constraints/lbf_top_func.sdc:$(SIGNOFF_TOP_RC)
IR_LIBS_group = $(SIGNOFF_CELLS)_typ_1p20V_25C.lib $(SIGNOFF_SRAM_1P)_typ_1p20V_25C.lib
IR_LIBS_top = $(SIGNOFF_CELLS)_typ_1p20V_25C.lib $(SIGNOFF_SRAM_2P)_typ_1p20V_25C.lib $(SIGNOFF_TOP_VIEWS)/lbf_group_typ.lib

signoff-ir: group-views
	@mkdir -p $(SIGNOFF_WORK)/ir; status=0; \
	for run in $(IR_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); level=$$1; odb=$$2; sdc=$$3; spef=$$4; log=$(SIGNOFF_WORK)/ir/$$level.log; \
	  case $$level in group) libs="$(IR_LIBS_group)" ;; top) libs="$(IR_LIBS_top)" ;; *) echo "unknown level $$level"; exit 1 ;; esac; \
	  if [ -n "$$spef" ] && [ ! -f "$$spef" ] && [ -f "$$odb" ]; then $(SIGNOFF_MAKE) $$spef || status=1; fi; \
	  IR_ODB=$$odb IR_SDC=$$sdc IR_SPEF=$$spef IR_LIBS="$$libs" IR_WORK=$(SIGNOFF_WORK)/ir/$$level IR_SUPPLY=$(IR_SUPPLY) \
	  IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_ACTIVITY=$(IR_ACTIVITY) IR_FEED_PITCH=$(IR_FEED_PITCH) IR_EDIT=$(IR_EDIT) \
	    $(SIGNOFF_OPENROAD) flow/signoff/ir_drop.tcl >$$log 2>&1; \
	  echo "$$level $$odb:"; grep -E "^(FAIL|RESULT|V[DS][DS]: worst)|^Total  " $$log | sed 's/^/  /'; \
	  grep -q "^CHECK PASSED" $$log || { status=1; grep -q "^CHECK FAILED" $$log || tail -5 $$log | sed 's/^/  /'; }; \
	done; exit $$status

# STRICTER ANTENNA CHECK
# The kit's antenna deck, edited as it is read so that a diode or a driver protects a gate only
# from the metal stage at which it joins the gate's net. Sign-off reads the top's partitions
# through their abstracts, so a partition's gates on nets routed at the top are judged here alone.
# Ratios up to 10% over a limit are listed and pass, as the sign-off command's notes for this kit
# allow for this copy of the deck.
ANTENNA_DECK    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_RUNS   ?= lbf_group:$(SIGNOFF_GROUP_DIR)/6_final.gds lbf_top:$(SIGNOFF_TOP_DIR)/6_final.gds
ANTENNA_MARGIN ?= 10
ANTENNA_THREADS ?= 3
ANTENNA_TIMEOUT ?= 10800
ANTENNA_MACROS  = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

signoff-antenna:
	@mkdir -p $(SIGNOFF_WORK)/antenna; deck=$(SIGNOFF_WORK)/antenna/strict.drc; \
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK)'|" $(ANTENNA_DECK)/antenna.drc >$$deck; \
	for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '"; do \
	  grep -q -F "$$edit" $$deck || { echo "FAIL the kit's antenna deck no longer takes the edit $$edit"; exit 1; }; \
	done; \
	status=0; \
	for run in $(ANTENNA_RUNS); do \
	  level=$${run%%:*}; gds=$${run#*:}; out=$(SIGNOFF_WORK)/antenna/$$level; echo "$$level $$gds:"; \
	  test -f $$gds || { echo "  FAIL $$gds is missing"; status=1; continue; }; \
	  timeout $(ANTENNA_TIMEOUT) klayout -b -r $$deck -rd input=$$gds -rd topcell=$$level -rd report=$(CURDIR)/$$out.lyrdb \
	    -rd threads=$(ANTENNA_THREADS) >$$out.log 2>&1 || { echo "  FAIL the deck stopped on $$gds ($$out.log)"; status=1; continue; }; \
	  $(VIEWS_PYTHON) flow/signoff/antenna_strict.py --report $$out.lyrdb --log $$out.log --margin $(ANTENNA_MARGIN) \
	    --gds $$gds --blocks lbf_group --macros $(ANTENNA_MACROS) >$$out.txt 2>&1 || status=1; \
	  sed 's/^/  /' $$out.txt; grep -q "^CHECK PASSED" $$out.txt || status=1; \
	done; exit $$status

# INPUT DIODE JOIN
# On each routed partition, every signal input's diode must join the pin no later than the first
# gate does, so that it guards the gates from the stage at which the level above's metal reaches
# them (flow/signoff/input_diode_join.py). The list of late inputs (.late) is what the partition's
# diode round moves onto the pins (ECO_PIN_DIODE_NETS).
INPUT_DIODE_ODBS ?= $(SIGNOFF_GROUP_ODB)
INPUT_DIODE_EDIT ?=

signoff-input-diodes:
	@mkdir -p $(SIGNOFF_WORK)/input_diodes; status=0; n=0; \
	for odb in $(INPUT_DIODE_ODBS); do \
	  n=$$((n + 1)); out=$(SIGNOFF_WORK)/input_diodes/lbf_group$$( [ $$n -gt 1 ] && echo _$$n ); echo "lbf_group $$odb:"; \
	  test -f $$odb || { echo "  FAIL $$odb is missing"; status=1; continue; }; \
	  INPUT_TERMS_ODB=$$odb INPUT_TERMS_DEF=$$out.def INPUT_TERMS_OUT=$$out.terms INPUT_TERMS_EDIT=$(INPUT_DIODE_EDIT) \
	    $(SIGNOFF_OPENROAD) flow/signoff/input_terms.tcl >$$out.log 2>&1; \
	  grep -q "^INPUT TERMS WRITTEN" $$out.log || { echo "  FAIL the terminal list was not written ($$out.log)"; \
	    tail -3 $$out.log | sed 's/^/  /'; status=1; continue; }; \
	  python3 flow/signoff/input_diode_join.py --def $$out.def --terms $$out.terms --late $$out.late >$$out.txt 2>&1; \
	  grep -E "^(RESULT|FAIL|FAULT)" $$out.txt | head -20 | sed 's/^/  /'; \
	  grep -q "^CHECK PASSED" $$out.txt || status=1; \
	done; exit $$status

# ALL SCRIPTS
signoff-scripts:
	@failed=; \
	for target in signoff-timing signoff-clock signoff-utilization signoff-rules signoff-ir signoff-antenna \
	    signoff-input-diodes; do \
	  echo "== $$target"; $(SIGNOFF_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off scripts failed:$$failed"; exit 1; fi; \
	echo "sign-off scripts passed"

# BAD CASES
# Each checker must fail on its kept bad case and print the fault that the case was written for.
# $(1) target, $(2) settings, $(3) expected fault
define reject_case
echo "== $(1) $(2)"; \
if $(SIGNOFF_MAKE) $(1) $(2) >$(SIGNOFF_WORK)/cases.log 2>&1; then \
  echo "$(1) passed its bad case"; failed="$$failed $(1)"; \
elif grep -E -q "$(3)" $(SIGNOFF_WORK)/cases.log; then \
  grep -E "$(3)" $(SIGNOFF_WORK)/cases.log | head -3; \
else \
  echo "$(1) failed without the expected fault"; tail -5 $(SIGNOFF_WORK)/cases.log; failed="$$failed $(1)"; \
fi;
endef

$(SIGNOFF_WORK)/cases/antenna_bad_plate.gds: tests/cases/antenna_bad_plate.py
	@mkdir -p $(dir $@)
	$(VIEWS_PYTHON) $< $@

signoff-scripts-cases: $(SIGNOFF_WORK)/cases/antenna_bad_plate.gds
	@mkdir -p $(SIGNOFF_WORK); failed=; \
	$(call reject_case,signoff-timing,FLAT_EDIT=tests/cases/timing_bad_unclocked.tcl \
	  SIGNOFF_WORK=$(SIGNOFF_WORK)/cases FLAT_MODES=$(firstword $(FLAT_MODES)) FLAT_CORNERS=slow,cannot be computed) \
	$(call reject_case,signoff-timing,FLAT_EDIT=tests/cases/timing_bad_slack.tcl \
	  SIGNOFF_WORK=$(SIGNOFF_WORK)/cases FLAT_MODES=$(firstword $(FLAT_MODES)) FLAT_CORNERS=slow,(setup|hold) slack of .* is -[0-9]) \
	$(call reject_case,signoff-clock,FLAT_EDIT=tests/cases/clock_bad_slew.tcl \
	  SIGNOFF_WORK=$(SIGNOFF_WORK)/cases FLAT_MODES=$(firstword $(FLAT_MODES)) FLAT_CORNERS=slow,over the [0-9.]+ ns slew limit) \
	$(call reject_case,signoff-utilization,UTIL_EDIT=tests/cases/utilization_bad_crowded.tcl \
	  SIGNOFF_WORK=$(SIGNOFF_WORK)/cases UTIL_RUNS="$(firstword $(UTIL_RUNS))",over $(UTIL_LIMIT)%) \
	$(call reject_case,signoff-rules,RULES_EDIT=tests/cases/rules_bad_reserved.tcl \
	  SIGNOFF_WORK=$(SIGNOFF_WORK)/cases RULES_ODBS=$(firstword $(RULES_ODBS)),Metal5 shapes within .* of a reserved track) \
	$(call reject_case,signoff-rules,RULES_EDIT=tests/cases/rules_bad_trunk.tcl \
	  SIGNOFF_WORK=$(SIGNOFF_WORK)/cases RULES_ODBS=$(firstword $(RULES_ODBS)),trunk segments off|narrower than|within .* of a trunk) \
	$(call reject_case,signoff-rules,RULES_EDIT=tests/cases/rules_bad_unruled.tcl \
	  SIGNOFF_WORK=$(SIGNOFF_WORK)/cases RULES_ODBS=$(firstword $(RULES_ODBS)),trunk nets without lbf_trunk) \
	$(call reject_case,signoff-rules,RULES_EDIT=tests/cases/rules_bad_padding.tcl \
	  SIGNOFF_WORK=$(SIGNOFF_WORK)/cases RULES_ODBS=$(firstword $(RULES_ODBS)),padded cells with a logic cell) \
	$(call reject_case,signoff-ir,IR_EDIT=tests/cases/ir_bad_hotspot.tcl \
	  SIGNOFF_WORK=$(SIGNOFF_WORK)/cases IR_RUNS="$(firstword $(IR_RUNS))",drops .* over $(IR_LIMIT_PCT)%) \
	$(call reject_case,signoff-antenna,ANTENNA_RUNS=antenna_bad_plate:$(SIGNOFF_WORK)/cases/antenna_bad_plate.gds \
	  SIGNOFF_WORK=$(SIGNOFF_WORK)/cases,nets over a limit) \
	$(call reject_case,signoff-input-diodes,INPUT_DIODE_EDIT=tests/cases/input_diodes_bad_missing.tcl \
	  SIGNOFF_WORK=$(SIGNOFF_WORK)/cases INPUT_DIODE_ODBS=$(firstword $(INPUT_DIODE_ODBS)),gates and no diode) \
	if [ -n "$$failed" ]; then echo "bad cases not rejected:$$failed"; exit 1; fi; \
	echo "every bad case rejected"
