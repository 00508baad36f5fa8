FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4

# PARTITION FLOW
GROUP_RUN     ?= flow
GROUP_WORK     = build/lbf_group/$(GROUP_RUN)
GROUP_RESULTS  = $(GROUP_WORK)/results/ihp-sg13g2/lbf_group/base
GROUP_CONFIG   = flow/lbf_group/config.mk
GROUP_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(GROUP_CONFIG) \
                 WORK_HOME=$(GROUP_WORK) NUM_CORES=$(NUM_CORES) $(GROUP_FLAGS)
GROUP_GP       = $(GROUP_RESULTS)/3_3_place_gp.odb

.PHONY: group-views synth-group floorplan-group gp-group place-group cts-group route-group final-group
SRAM       = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LIBS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)
GROUP_VIEWS = build/lbf_group/views

# Run-time copies of the SRAM Liberty with max_capacitance in pF. Stages of make signoff run this
# side by side, so each writes its own temporary file and the copy is replaced in one rename.
group-views:
	@mkdir -p $(GROUP_VIEWS)
	@for corner in typ_1p20V_25C slow_1p08V_125C fast_1p32V_m55C; do \
	  view=$(GROUP_VIEWS)/$(SRAM)_$$corner.lib; \
	  sed -E 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $(SRAM_LIBS)_$$corner.lib >$$view.$$$$; \
	  if cmp -s $$view.$$$$ $$view; then rm -f $$view.$$$$; else mv -f $$view.$$$$ $$view; fi || exit 1; \
	done

synth-group: group-views
	$(GROUP_ORFS) synth

floorplan-group: group-views
	$(GROUP_ORFS) floorplan

gp-group: group-views
	$(GROUP_ORFS) $(GROUP_GP)

place-group: group-views
	$(GROUP_ORFS) place

cts-group: group-views
	$(GROUP_ORFS) cts

route-group: group-views
	$(GROUP_ORFS) route

final-group: group-views
	$(GROUP_ORFS) finish

# HAND-OFF VIEWS
# Abstract and timing views of the routed partition for the top, one corner a session, from the
# final database and the flow's extracted parasitics.
GROUP_FINAL      = $(GROUP_RESULTS)/6_final.odb
GROUP_HANDOFF    = $(GROUP_WORK)/views
GROUP_VIEW_LIBS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
GROUP_VIEW_CORNERS = slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C \
                     typ:typ_1p20V_25C:typ_1p20V_25C

.PHONY: views-final-group
views-final-group: group-views
	@test -f $(GROUP_FINAL) || { echo "$(GROUP_FINAL) is missing: run make final-group first"; exit 1; }
	@mkdir -p $(GROUP_HANDOFF)
	@for view in $(GROUP_VIEW_CORNERS); do \
	  corner=$${view%%:*}; cells=$${view#*:}; cells=$${cells%%:*}; sram=$${view##*:}; \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(GROUP_HANDOFF) GROUP_ODB=$(GROUP_FINAL) GROUP_SPEF=$(GROUP_RESULTS)/6_final.spef \
	  GROUP_SDC=constraints/lbf_group.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  VIEW_LIBS="$(GROUP_VIEW_LIBS)/sg13g2_stdcell_$$cells.lib $(GROUP_VIEWS)/$(SRAM)_$$sram.lib" \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/lbf_group/views.tcl >$(GROUP_HANDOFF)/$$corner.log 2>&1 \
	    || { tail -20 $(GROUP_HANDOFF)/$$corner.log; exit 1; }; \
	  grep -q "routed, propagated clock" $(GROUP_HANDOFF)/lbf_group_$$corner.lib || exit 1; \
	done
	@ls -l $(GROUP_HANDOFF)

# ECO ON THE ROUTED PARTITION
# Repairs a routed run in place and routes only what changed, into a run folder of its own, from
# the source run's final database and the parasitics that sign-off extracted from it. The ECO
# reroutes the open clock net and the antenna net of run f4 on top of what it changes.
GROUP_ECO_FROM    ?= f4
GROUP_ECO_RUN     ?= f4eco
GROUP_ECO_CORES    = 8
GROUP_ECO_SOURCE   = build/lbf_group/$(GROUP_ECO_FROM)/results/ihp-sg13g2/lbf_group/base
GROUP_ECO_SPEF    ?= build/signoff/lbf_group.$(GROUP_ECO_FROM)/parasitics
# GROUP_ECO_RESUME=1 goes on from the routed database of an earlier session of the same run.
GROUP_ECO_RESUME ?=
# A cap on the detailed router's iterations in each antenna round (empty: the router's own).
GROUP_ECO_ANTENNA_ITERATIONS ?= 10
GROUP_ECO_REROUTE ?= clknet_2_3_0_clk_regs u_packer.stage_q[19]
GROUP_ECO_WORK     = build/lbf_group/$(GROUP_ECO_RUN)
GROUP_ECO_RESULTS  = $(GROUP_ECO_WORK)/results/ihp-sg13g2/lbf_group/base
GROUP_ECO_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(GROUP_CONFIG) \
                     WORK_HOME=$(GROUP_ECO_WORK) NUM_CORES=$(GROUP_ECO_CORES) $(GROUP_FLAGS)

.PHONY: eco-group
eco-group: group-views
	@for file in $(GROUP_ECO_SOURCE)/6_final.odb $(GROUP_ECO_SOURCE)/1_2_yosys.v \
	    $(GROUP_ECO_SPEF)/slow_1p08V_125C.spef $(GROUP_ECO_SPEF)/fast_1p32V_m40C.spef \
	    $(GROUP_ECO_SPEF)/typ_1p20V_25C.spef; do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	mkdir -p $(GROUP_ECO_RESULTS)
	rm -f $(GROUP_ECO_RESULTS)/6_1_fill.odb $(GROUP_ECO_RESULTS)/6_final.odb
	cp $(addprefix $(GROUP_ECO_SOURCE)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc mem.json clock_period.txt) \
	  $(GROUP_ECO_RESULTS)/
	ECO_ODB=$(if $(GROUP_ECO_RESUME),$(GROUP_ECO_RESULTS)/6_0_eco_routed.odb,$(GROUP_ECO_SOURCE)/6_final.odb) \
	  ECO_RESUME=$(GROUP_ECO_RESUME) ECO_ANTENNA_ITERATIONS=$(GROUP_ECO_ANTENNA_ITERATIONS) ECO_SPEF_DIR=$(GROUP_ECO_SPEF) ECO_SDC=constraints/lbf_group_func.sdc \
	  ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.03 ECO_CLOCK_PIN_SLEW=0.15 ECO_MAX_WIRE_LENGTH=500 \
	  ECO_LAYER_ADJUSTMENTS="Metal2 0.3 Metal3 0.0 Metal4 0.0 Metal5 0.0" ECO_REROUTE_NETS="$(GROUP_ECO_REROUTE)" \
	  $(GROUP_ECO_ORFS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco CORNERS="slow fast typ"
	test -f $(GROUP_ECO_RESULTS)/6_1_fill.odb
	$(GROUP_ECO_ORFS) do-6_report do-gds
	cp $(GROUP_ECO_RESULTS)/6_1_fill.sdc $(GROUP_ECO_RESULTS)/6_final.sdc

# ECO ROUNDS ON ROUTED PARASITICS
# Each round edits and repairs a routed run with its extracted parasitics, times what it changed
# on an incremental global route and repairs again, routes the changes in detail to no marker,
# repairs antennas, fills and extracts. Rounds go on while they improve, up to ECO_ROUNDS. The
# first round reads sign-off's parasitics of the source run, later rounds the flow's extraction.
ECO_FROM          ?= f5
ECO_RUN           ?= f5eco
ECO_ROUNDS        ?= 2
ECO_SOURCE         = build/lbf_group/$(ECO_FROM)/results/ihp-sg13g2/lbf_group/base
ECO_SOURCE_SPEF   ?= build/signoff/lbf_group.$(ECO_FROM)/parasitics
# The two router markers that run f5 left, on nets that cross the macro rows.
ECO_REROUTE       ?= net8831 net8970
ECO_WORK           = build/lbf_group/$(ECO_RUN)
ECO_RESULTS        = $(ECO_WORK)/results/ihp-sg13g2/lbf_group/base
# ECO_RESUME=N goes on after round N of the same run, from its database and extraction.
# ECO_ROUTE_FROM=N goes on with round N from its routing, from the database written before it,
# and ECO_ANTENNA_FROM=N from its antenna rounds, from the database written after its routing.
ECO_RESUME        ?=
ECO_ROUTE_FROM    ?=
ECO_ANTENNA_FROM  ?=
ECO_PICK_UP        = $(ECO_ROUTE_FROM)$(ECO_ANTENNA_FROM)
ECO_ANTENNA_PASSES ?= 3
ECO_ROUTE_ITERATIONS ?=
# ECO_REPAIR_PASSES=0 leaves the round to its edits; ECO_INPUT_DIODES=pin gives every signal input a
# diode at its pin, =gate one beside each of its gates (flow/common/eco_round.tcl,
# lbf_input_pin_diodes).
ECO_REPAIR_PASSES ?= 2
ECO_INPUT_DIODES  ?=
# ECO_PIN_DIODE_NETS names a list of inputs whose diodes join later than a gate (the input diode
# join check's list); each such diode moves onto the rows at its pin (lbf_diodes_onto_pins).
ECO_PIN_DIODE_NETS ?=
# ECO_PIN_DIODE_STUB=1 gives those inputs a second diode on free sites instead, moving no cell; their
# wires are not destroyed, though the router routes those nets again (f8stub).
ECO_PIN_DIODE_STUB ?=
# ECO_PULL=D moves a gate on a failing path whose only load lies more than D um away to that load,
# with its buffers (lbf_pull_gates).
ECO_PULL          ?=
# ECO_UPSIZE=S sizes up a driver on a path under ECO_EDIT_MARGIN ns of slack whose output slew
# exceeds S ns, or gives it a buffer (lbf_upsize_drivers); both are empty unless set.
ECO_UPSIZE        ?=
ECO_EDIT_MARGIN   ?=
# ECO_ROUTE_LIFT_RULES=1 routes the edits globally with no net under a non-default rule.
ECO_ROUTE_LIFT_RULES ?= $(if $(ECO_INPUT_DIODES)$(ECO_PIN_DIODE_NETS),1)
ECO_START          = $(if $(ECO_ROUTE_FROM),route,$(if $(ECO_ANTENNA_FROM),antenna,edits))
ECO_START_ODB      = $(if $(ECO_ROUTE_FROM),$(ECO_RESULTS)/eco_rounds/round_$(ECO_ROUTE_FROM)_placed.odb,$(if \
                     $(ECO_ANTENNA_FROM),$(ECO_RESULTS)/eco_rounds/round_$(ECO_ANTENNA_FROM)_routed.odb,$(if \
                     $(ECO_RESUME),$(ECO_RESULTS)/eco_rounds/round_$(ECO_RESUME).odb,$(ECO_SOURCE)/6_final.odb)))
ECO_START_SPEF     = $(if $(ECO_RESUME),$(ECO_RESULTS)/eco_rounds/round_$(ECO_RESUME),$(ECO_SOURCE_SPEF))
ECO_FIRST_ROUND    = $(if $(ECO_PICK_UP),$(ECO_PICK_UP),$(if $(ECO_RESUME),$(shell echo $$(($(ECO_RESUME) + 1))),1))
ECO_ORFS           = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(GROUP_CONFIG) \
                     WORK_HOME=$(ECO_WORK) NUM_CORES=$(NUM_CORES) $(GROUP_FLAGS)

.PHONY: eco-round-group
eco-round-group: group-views
	@for file in $(ECO_START_ODB) $(ECO_SOURCE)/1_2_yosys.v $(ECO_START_SPEF)/slow_1p08V_125C.spef \
	    $(ECO_START_SPEF)/fast_1p32V_m40C.spef $(ECO_START_SPEF)/typ_1p20V_25C.spef; do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.*
	cp $(addprefix $(ECO_SOURCE)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc mem.json clock_period.txt) $(ECO_RESULTS)/
	ECO_ODB=$(ECO_START_ODB) ECO_SPEF_DIR=$(ECO_START_SPEF) ECO_SDC=constraints/lbf_group_func.sdc \
	  ECO_SCRIPTS=flow/common ECO_ROUNDS=$(ECO_ROUNDS) ECO_FIRST_ROUND=$(ECO_FIRST_ROUND) ECO_REPAIR_PASSES=$(ECO_REPAIR_PASSES) \
	  ECO_INPUT_DIODES=$(ECO_INPUT_DIODES) ECO_ROUTE_LIFT_RULES=$(ECO_ROUTE_LIFT_RULES) ECO_PULL_DISTANCE=$(ECO_PULL) \
	  ECO_UPSIZE_SLEW=$(ECO_UPSIZE) ECO_EDIT_MARGIN=$(ECO_EDIT_MARGIN) \
	  ECO_PIN_DIODE_NETS=$(if $(ECO_PIN_DIODE_NETS),$(abspath $(ECO_PIN_DIODE_NETS))) ECO_PIN_DIODE_STUB=$(ECO_PIN_DIODE_STUB) \
	  ECO_REROUTE_NETS="$(if $(ECO_RESUME),,$(ECO_REROUTE))" ECO_START=$(ECO_START) \
	  ECO_ANTENNA_PASSES=$(ECO_ANTENNA_PASSES) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.05 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_CLOCK_PIN_SLEW=0.15 \
	  ECO_MAX_WIRE_LENGTH=1000 ECO_LAYER_ADJUSTMENTS="Metal2 0.3 Metal3 0.0 Metal4 0.0 Metal5 0.0" \
	  $(ECO_ORFS) run RUN_SCRIPT=flow/common/eco_round.tcl RUN_LOG_NAME_STEM=6_0_eco_$(ECO_FIRST_ROUND) \
	  CORNERS="slow fast typ"
	grep -q "^ECO ROUNDS FINISHED" $(ECO_WORK)/logs/ihp-sg13g2/lbf_group/base/6_0_eco_$(ECO_FIRST_ROUND).log
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# ROUTED TIMING AGAINST SIGN-OFF
# A routed run is timed with the parasitics that sign-off extracted from it, one corner a session,
# and each corner's WNS and ten worst endpoints must match sign-off's own within 50 ps.
SPEF_TIMING_RUN     ?= $(GROUP_ECO_FROM)
SPEF_TIMING_ODB     ?= build/lbf_group/$(SPEF_TIMING_RUN)/results/ihp-sg13g2/lbf_group/base/6_final.odb
SPEF_TIMING_SIGNOFF ?= build/signoff/lbf_group.$(SPEF_TIMING_RUN)
# The parasitics default to sign-off's own; an ECO run's own extraction can be compared instead.
SPEF_TIMING_PARASITICS ?= $(SPEF_TIMING_SIGNOFF)/parasitics
SPEF_TIMING_WORK     = build/lbf_group/spef_timing/$(SPEF_TIMING_RUN)
SPEF_CORNER_slow     = slow_1p08V_125C
SPEF_CORNER_typ      = typ_1p20V_25C
SPEF_CORNER_fast     = fast_1p32V_m40C

.PHONY: spef-timing-group spef-timing-group-slow spef-timing-group-typ spef-timing-group-fast \
  spef-timing-group-cases
spef-timing-group: spef-timing-group-slow spef-timing-group-typ spef-timing-group-fast

spef-timing-group-slow spef-timing-group-typ spef-timing-group-fast: spef-timing-group-%: group-views
	@mkdir -p $(SPEF_TIMING_WORK)
	@rm -f $(SPEF_TIMING_WORK)/$*.tsv
	TIMING_LIBS="$(SIGNOFF_LIBS_$*)" TIMING_ODB=$(SPEF_TIMING_ODB) \
	  TIMING_SPEF=$(SPEF_TIMING_PARASITICS)/$(SPEF_CORNER_$*).spef TIMING_SDC=constraints/lbf_group_func.sdc \
	  TIMING_OUT=$(SPEF_TIMING_WORK)/$*.tsv timeout 1800 openroad -no_splash -threads 1 -exit flow/common/spef_timing.tcl \
	  >$(SPEF_TIMING_WORK)/$*.log 2>&1 || { tail -20 $(SPEF_TIMING_WORK)/$*.log; exit 1; }
	@python3 flow/common/compare_timing.py --flow $(SPEF_TIMING_WORK)/$*.tsv --corner $(SPEF_CORNER_$*) \
	  --signoff $(SPEF_TIMING_SIGNOFF)/timing/func/$(SPEF_CORNER_$*)/sta.tsv >$(SPEF_TIMING_WORK)/$*.txt; \
	  status=$$?; cat $(SPEF_TIMING_WORK)/$*.txt; exit $$status

# The comparison must reject another corner's table and a table whose session did not finish.
spef-timing-group-cases:
	@test -f $(SPEF_TIMING_WORK)/slow.tsv || { echo "$(SPEF_TIMING_WORK)/slow.tsv is missing: run make spef-timing-group"; exit 1; }
	@head -n -1 $(SPEF_TIMING_WORK)/slow.tsv >$(SPEF_TIMING_WORK)/unfinished.tsv
	@for case in $(SPEF_TIMING_SIGNOFF)/timing/func/$(SPEF_CORNER_fast)/sta.tsv:$(SPEF_TIMING_WORK)/slow.tsv \
	    $(SPEF_TIMING_SIGNOFF)/timing/func/$(SPEF_CORNER_slow)/sta.tsv:$(SPEF_TIMING_WORK)/unfinished.tsv; do \
	  if python3 flow/common/compare_timing.py --signoff $${case%%:*} --flow $${case#*:} --corner case \
	     >$(SPEF_TIMING_WORK)/case.txt 2>&1; then \
	    echo "compare_timing passed the bad case $$case"; exit 1; \
	  elif grep -q "^FAIL" $(SPEF_TIMING_WORK)/case.txt; then \
	    echo "compare_timing rejects $$case:"; grep "^FAIL" $(SPEF_TIMING_WORK)/case.txt | head -3 | sed 's/^/  /'; \
	  else echo "compare_timing did not run on $$case"; cat $(SPEF_TIMING_WORK)/case.txt; exit 1; fi; \
	done

# CHECKS ON THE PLACED PARTITION
# The checks read the database that gp-group left and do not rebuild it.
.PHONY: placed-group
placed-group:
	@test -f $(GROUP_GP) || { echo "$(GROUP_GP) is missing: run make gp-group first"; exit 1; }

.PHONY: check-group check-group-cases check-floorplan check-floorplan-cases ci-group
# A check passes only on its own closing line, so a crash or a Tcl error fails it too.
check-group: placed-group
	@GROUP_RESULTS=$(GROUP_RESULTS) openroad -no_splash -threads $(NUM_CORES) -exit flow/common/check_flow.tcl \
	  >$(GROUP_WORK)/check_flow.log 2>&1; grep -v "^\[INFO" $(GROUP_WORK)/check_flow.log
	@grep -q "^CHECK PASSED" $(GROUP_WORK)/check_flow.log

check-floorplan: placed-group
	@GROUP_RESULTS=$(GROUP_RESULTS) GROUP_CONFIG=$(GROUP_CONFIG) \
	  openroad -no_splash -threads $(NUM_CORES) -exit tests/check_floorplan.tcl >$(GROUP_WORK)/check_floorplan.log 2>&1; \
	  grep -v "^\[INFO" $(GROUP_WORK)/check_floorplan.log
	@grep -q "^FLOORPLAN CHECK PASSED" $(GROUP_WORK)/check_floorplan.log

# The check must reject each kept bad case: settings files and database edits.
check-floorplan-cases: placed-group
	@for case in tests/cases/floorplan_*.mk tests/cases/floorplan_*.tcl; do \
	  case $$case in \
	    *.mk) settings=$$case; edit= ;; \
	    *) settings=$(GROUP_CONFIG); edit=$$case ;; \
	  esac; \
	  if GROUP_RESULTS=$(GROUP_RESULTS) GROUP_CONFIG=$$settings CHECK_EDIT=$$edit \
	     openroad -no_splash -threads $(NUM_CORES) -exit tests/check_floorplan.tcl \
	     >$(GROUP_WORK)/check_$$(basename $$case).log 2>&1; then \
	    echo "check_floorplan passed the bad case $$case"; exit 1; \
	  elif grep -q "FLOORPLAN CHECK FAILED" $(GROUP_WORK)/check_$$(basename $$case).log; then \
	    echo "check_floorplan rejects $$case:"; grep "^FAIL" $(GROUP_WORK)/check_$$(basename $$case).log | sed 's/^/  /'; \
	  else echo "check_floorplan did not run on $$case"; tail -5 $(GROUP_WORK)/check_$$(basename $$case).log; exit 1; fi; \
	done

# The flow check must reject constraints that leave endpoints open or name missing ports.
check-group-cases: placed-group
	@if GROUP_RESULTS=$(GROUP_RESULTS) CHECK_SDC=tests/cases/flow_bad_constraints.sdc \
	   openroad -no_splash -threads $(NUM_CORES) -exit flow/common/check_flow.tcl >$(GROUP_WORK)/check_flow_bad.log 2>&1; then \
	  echo "check_flow passed tests/cases/flow_bad_constraints.sdc"; exit 1; \
	elif grep -q "CHECK FAILED" $(GROUP_WORK)/check_flow_bad.log; then \
	  echo "check_flow rejects tests/cases/flow_bad_constraints.sdc:"; grep "^FAIL" $(GROUP_WORK)/check_flow_bad.log | sed 's/^/  /'; \
	else echo "check_flow did not run on the bad case"; tail -5 $(GROUP_WORK)/check_flow_bad.log; exit 1; fi

# Port wires put back after a reroute, checked on a routed partition, and a net drawn along one.
PORT_WIRES_ODB ?= $(GROUP_RESULTS)/6_final.odb
PORT_WIRES_WORK = $(GROUP_WORK)/port_wires
.PHONY: check-port-wires
check-port-wires:
	@test -f $(PORT_WIRES_ODB) || { echo "$(PORT_WIRES_ODB) is missing"; exit 1; }
	@mkdir -p $(PORT_WIRES_WORK)
	@PORT_WIRES_ODB=$(PORT_WIRES_ODB) PORT_WIRES_REPORT=$(PORT_WIRES_WORK)/routed.rpt NUM_CORES=$(NUM_CORES) \
	  openroad -no_splash -threads $(NUM_CORES) -exit tests/check_port_wires.tcl >$(PORT_WIRES_WORK)/routed.log 2>&1; \
	  grep "^PORT WIRE CHECK" $(PORT_WIRES_WORK)/routed.log; grep -q "^PORT WIRE CHECK PASSED" $(PORT_WIRES_WORK)/routed.log
	@if PORT_WIRES_ODB=$(PORT_WIRES_ODB) PORT_WIRES_REPORT=$(PORT_WIRES_WORK)/short.rpt NUM_CORES=$(NUM_CORES) \
	   CHECK_EDIT=tests/cases/port_wire_short.tcl openroad -no_splash -threads $(NUM_CORES) -exit tests/check_port_wires.tcl \
	   >$(PORT_WIRES_WORK)/short.log 2>&1; then \
	  echo "the port wire check passed tests/cases/port_wire_short.tcl"; exit 1; \
	elif grep -q "^PORT WIRE CHECK FAILED: .* nets meet" $(PORT_WIRES_WORK)/short.log; then \
	  echo "the port wire check rejects tests/cases/port_wire_short.tcl:"; grep "^PORT WIRE CHECK" $(PORT_WIRES_WORK)/short.log | sed 's/^/  /'; \
	else echo "the port wire check did not run on tests/cases/port_wire_short.tcl"; tail -5 $(PORT_WIRES_WORK)/short.log; exit 1; fi

ci-group:
	$(MAKE) --no-print-directory gp-group
	$(MAKE) --no-print-directory check-group check-group-cases check-floorplan check-floorplan-cases

# PICTURE
.PHONY: image-group
image-group: placed-group
	IMAGE_ODB=$(GROUP_GP) IMAGE_BOXES=$(GROUP_WORK)/floorplan_boxes.txt \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/lbf_group/image.tcl >$(GROUP_WORK)/image.log
	klayout -zz -r flow/common/image.py -rd boxes=$(GROUP_WORK)/floorplan_boxes.txt \
	  -rd png=$(GROUP_WORK)/lbf_group_floorplan.png

# Flight lines of the SRAM nets, runs/lbf_group_sram_nets_<run>.png. FLIGHT_WORK takes the
# coordinate dump.
FLIGHT_ODB  ?= $(GROUP_RESULTS)/5_1_grt.odb
FLIGHT_WORK ?= $(GROUP_WORK)
# The routed partition as the flow's final report draws it, reduced for the repository.
.PHONY: image-group-routed
image-group-routed:
	@test -f $(GROUP_WORK)/reports/ihp-sg13g2/lbf_group/base/final_routing.webp.png || \
	  { echo "no final routing picture in $(GROUP_WORK)"; exit 1; }
	convert $(GROUP_WORK)/reports/ihp-sg13g2/lbf_group/base/final_routing.webp.png -resize 800x -colors 64 \
	  runs/lbf_group_routed.png

.PHONY: image-flight-lines
image-flight-lines:
	@mkdir -p $(FLIGHT_WORK)
	FLIGHT_ODB=$(FLIGHT_ODB) FLIGHT_DUMP=$(FLIGHT_WORK)/sram_nets.txt \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/lbf_group/flight_lines.tcl >$(FLIGHT_WORK)/sram_nets.log
	klayout -zz -r flow/lbf_group/flight_lines.py -rd dump=$(FLIGHT_WORK)/sram_nets.txt \
	  -rd png=runs/lbf_group_sram_nets_$(GROUP_RUN).png -rd title="Run $(GROUP_RUN), SRAM nets on $(notdir $(FLIGHT_ODB))"

# SIGN-OFF
SIGNOFF_LEVELS = $(wildcard signoff/lbf_group.toml signoff/lbf_top.toml)

.PHONY: bench early signoff
bench:
	@for toml in $(SIGNOFF_LEVELS); do signoff run $$toml --only lock,design,bench || exit 1; done

early: placed-group
	signoff run signoff/lbf_group.toml --early $(GROUP_GP)
	@if [ -f signoff/lbf_top.toml ]; then $(MAKE) --no-print-directory early-top; fi

# RELEASE BUILD
# make signoff: from a clean checkout, both levels to GDS, their ECO rounds, the hand-off views
# and their check, the scan shift, the own checks and the sign-off command at both levels, as a
# graph of stages that run side by side where their inputs allow (flow/signoff/run.mk).

# ECO STAGES
# The flow run's parasitics as sign-off extracts them, then an ECO round on them (one round took
# f8 from -0.379 to +0.066 ns, and t11 from -0.33 ns to the figure in runs/lbf_top-t11eco.rst). The
# parasitics check alone is no sign-off, so its verdict is not read here: the ECO stops on a
# missing file.
.PHONY: eco-final-group eco-final-top
# The partition takes one round of repairs on sign-off's parasitics, as f14eco1 did from f14,
# moving the gates of failing paths more than 100 um from their single load to it. A second round
# on its extraction (f14eco2, -0.009 ns) is left out: on the present flow its route meets the clk
# pin's trunk spacing to wbst_data[4] and wbst_data[10], which the router does not clear
# (runs/lbf_group-f14.rst). Its inputs have their diodes from placement on (LBF_INPUT_DIODE_ROWS),
# so the round of pin diodes that f8pin took is left out.
eco-final-group:
	-signoff run signoff/lbf_group.toml --only parasitics -D group_run=$(SIGNOFF_GROUP_FLOW) -j $(NUM_CORES) \
	  --out build/signoff/lbf_group.$(SIGNOFF_GROUP_FLOW)
	$(MAKE) --no-print-directory eco-round-group ECO_FROM=$(SIGNOFF_GROUP_FLOW) ECO_RUN=$(SIGNOFF_GROUP_RUN) \
	  ECO_ROUNDS=1 ECO_ROUTE_ITERATIONS=20 ECO_REROUTE= ECO_PULL=100

# JOIN ROUND
# The input diode join check on a routed partition (JOIN_FROM), then a round that only moves the
# diodes that it finds late onto their pins (ECO_PIN_DIODE_NETS), on the checked run's own
# extraction, as f8join and f8join2 were made from f8pin and f8join (82 late inputs, then 18, then
# 5). It is not a stage of make signoff: the pushed cells and rerouted inputs cost the top's budget
# at the partition inputs (f8join's views read setup at fidx_delay[106] 0.154 ns later than
# f8pin's), and f8join2's round left the partition's clk port open (runs/lbf_group-input-diodes.rst).
# The check's verdict is its list, so only a missing list or summary stops the target; an empty
# list moves nothing.
JOIN_FROM  ?= f8pin
JOIN_RUN   ?= f8join
JOIN_CORES ?= 8
.PHONY: eco-join-group
eco-join-group:
	-$(MAKE) --no-print-directory signoff-input-diodes GROUP_RUN=$(JOIN_FROM) SIGNOFF_WORK=build/signoff_scripts_$(JOIN_FROM)
	grep -q "^RESULT" build/signoff_scripts_$(JOIN_FROM)/input_diodes/lbf_group.txt
	test -f build/signoff_scripts_$(JOIN_FROM)/input_diodes/lbf_group.late
	$(MAKE) --no-print-directory eco-round-group ECO_FROM=$(JOIN_FROM) ECO_RUN=$(JOIN_RUN) \
	  ECO_ROUNDS=1 ECO_REPAIR_PASSES=0 ECO_PIN_DIODE_NETS=build/signoff_scripts_$(JOIN_FROM)/input_diodes/lbf_group.late \
	  ECO_ROUTE_ITERATIONS=20 ECO_REROUTE= \
	  ECO_SOURCE_SPEF=$(or $(JOIN_SPEF),build/lbf_group/$(JOIN_FROM)/results/ihp-sg13g2/lbf_group/base/eco_rounds/round_1) \
	  NUM_CORES=$(JOIN_CORES)

# The top takes five rounds, each on the extraction of the one before. The first four replay
# t11eco5 to t11eco8: the first pulls gates to their loads, clocks the registers behind the AXI
# ready inputs later and repairs hold; the second also sizes up the drivers left over the slew
# bound on failing paths and keeps the diodes of long nets; the third acts on paths under 0.1 ns
# of slack, gives the nets over the slew limit (test_mode) a buffer tree and moves diodes off
# padded cells; the fourth only takes registers behind more than four skew buffers up their chains
# (port skew). The fifth, added on the present RTL (t12eco5), acts again on paths under 0.1 ns with
# the sizing, the gate pull and the slew nets of the third, without later clocks, and sizes port
# nets' drivers too. The trunk nets' stubs at the partition clock pins are then tapered
# (taper-top) into build/lbf_top_$(SIGNOFF_TOP_RUN), which sign-off reads.
SIGNOFF_TOP_FIRST = $(SIGNOFF_TOP_RUN)1
SIGNOFF_TOP_SECOND = $(SIGNOFF_TOP_RUN)2
SIGNOFF_TOP_THIRD = $(SIGNOFF_TOP_RUN)3
SIGNOFF_TOP_FOURTH = $(SIGNOFF_TOP_RUN)4
SIGNOFF_TOP_FIFTH = $(SIGNOFF_TOP_RUN)5
SIGNOFF_TOP_ROUND_SPEF = results/ihp-sg13g2/lbf_top/base/eco_rounds/round_1
eco-final-top:
	-signoff run signoff/lbf_top.toml --only parasitics -D group_views=$(SIGNOFF_TOP_VIEW) \
	  -D group_results=$(SIGNOFF_GROUP_BASE) -j $(NUM_CORES) --out build/signoff/lbf_top.flow
	$(MAKE) --no-print-directory eco-round-top TOP_ROUND_FROM=build/lbf_top TOP_ROUND_RUN=$(SIGNOFF_TOP_FIRST) TOP_ROUND_CORES=6 \
	  TOP_ROUND_SPEF=build/signoff/lbf_top.flow/parasitics
	$(MAKE) --no-print-directory eco-round-top TOP_ROUND_FROM=build/lbf_top_$(SIGNOFF_TOP_FIRST) \
	  TOP_ROUND_RUN=$(SIGNOFF_TOP_SECOND) TOP_ROUND_CORES=6 TOP_ROUND_UPSIZE=0.35 TOP_ROUND_DROP_DIODES=0 \
	  TOP_ROUND_SPEF=build/lbf_top_$(SIGNOFF_TOP_FIRST)/$(SIGNOFF_TOP_ROUND_SPEF)
	$(MAKE) --no-print-directory eco-round-top TOP_ROUND_FROM=build/lbf_top_$(SIGNOFF_TOP_SECOND) \
	  TOP_ROUND_RUN=$(SIGNOFF_TOP_THIRD) TOP_ROUND_CORES=6 TOP_ROUND_UPSIZE=0.35 TOP_ROUND_DROP_DIODES=0 TOP_ROUND_EDIT_MARGIN=0.1 \
	  TOP_ROUND_SLEW_NETS=1 TOP_ROUND_SPEF=build/lbf_top_$(SIGNOFF_TOP_SECOND)/$(SIGNOFF_TOP_ROUND_SPEF)
	$(MAKE) --no-print-directory eco-round-top TOP_ROUND_FROM=build/lbf_top_$(SIGNOFF_TOP_THIRD) \
	  TOP_ROUND_RUN=$(SIGNOFF_TOP_FOURTH) TOP_ROUND_CORES=8 TOP_ROUND_PULL= TOP_ROUND_SKEW= TOP_ROUND_DROP_DIODES=0 TOP_ROUND_SKEW_DEPTH=4 \
	  TOP_ROUND_SPEF=build/lbf_top_$(SIGNOFF_TOP_THIRD)/$(SIGNOFF_TOP_ROUND_SPEF)
	$(MAKE) --no-print-directory eco-round-top TOP_ROUND_FROM=build/lbf_top_$(SIGNOFF_TOP_FOURTH) \
	  TOP_ROUND_RUN=$(SIGNOFF_TOP_FIFTH) TOP_ROUND_CORES=8 TOP_ROUND_SKEW= TOP_ROUND_DROP_DIODES=0 TOP_ROUND_SKEW_DEPTH=4 \
	  TOP_ROUND_UPSIZE=0.35 TOP_ROUND_EDIT_MARGIN=0.1 TOP_ROUND_SLEW_NETS=1 \
	  TOP_ROUND_SPEF=build/lbf_top_$(SIGNOFF_TOP_FOURTH)/$(SIGNOFF_TOP_ROUND_SPEF)
	$(MAKE) --no-print-directory taper-top TOP_TAPER_FROM=build/lbf_top_$(SIGNOFF_TOP_FIFTH) TOP_TAPER_RUN=$(SIGNOFF_TOP_RUN)

-include model/model.mk
include tb/scan/scan.mk
include flow/signoff/signoff.mk
include flow/signoff/run.mk
include flow/lbf_top/top.mk
include flow/views/views.mk
