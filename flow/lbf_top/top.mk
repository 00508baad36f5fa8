# LBF_TOP FLOW
TOP_WORK ?= build/lbf_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/lbf_top/base
TOP_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/lbf_top/base
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lbf_top/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) TOP_VIEWS=$(abspath $(TOP_VIEWS)) GROUP_GDS=$(abspath $(GROUP_GDS))
TOP_GP = $(TOP_RESULTS)/3_3_place_gp.odb
TOP_PLACED = $(TOP_RESULTS)/3_place.odb

.PHONY: views-group synth-top floorplan-top gp-top place-top cts-top route-top final-top early-top image-top image-top-routed \
  report-top clean-top check-scan-top check-scan-top-cases timing-top

# PARTITION VIEWS
# Abstract and timing views of the partition, written one corner a session from its clock-tree
# database, so that the timing views carry the partition's own insertion delay. They stand in for
# the routed views until the partition is finished. Another folder with the same four files, such
# as the routed partition's hand-off views, is taken as it is (make final-top TOP_VIEWS=DIR).
TOP_ESTIMATE = $(TOP_WORK)/views
TOP_VIEWS ?= $(TOP_ESTIMATE)
GROUP_CTS ?= $(GROUP_RESULTS)/4_cts.odb
GROUP_GDS = $(GROUP_RESULTS)/6_final.gds
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEW_FILES = lbf_group.lef lbf_group_slow.lib lbf_group_fast.lib lbf_group_typ.lib
VIEW_CORNERS = slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C \
  typ:typ_1p20V_25C:typ_1p20V_25C

$(GROUP_CTS):
	$(MAKE) --no-print-directory cts-group

$(GROUP_GDS):
	$(MAKE) --no-print-directory final-group

$(TOP_ESTIMATE)/lbf_group.lef: $(GROUP_CTS) flow/lbf_group/views.tcl constraints/lbf_group.sdc | group-views
	@mkdir -p $(TOP_ESTIMATE)
	@for view in $(VIEW_CORNERS); do \
	  corner=$${view%%:*}; cells=$${view#*:}; cells=$${cells%%:*}; sram=$${view##*:}; \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(TOP_ESTIMATE) GROUP_ODB=$(GROUP_CTS) GROUP_SDC=constraints/lbf_group.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  VIEW_LIBS="$(PLATFORM_LIB)/sg13g2_stdcell_$$cells.lib $(GROUP_VIEWS)/$(SRAM)_$$sram.lib" \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/lbf_group/views.tcl >$(TOP_ESTIMATE)/$$corner.log 2>&1 \
	    || { tail -20 $(TOP_ESTIMATE)/$$corner.log; exit 1; }; \
	  grep -q "^/\* Estimate" $(TOP_ESTIMATE)/lbf_group_$$corner.lib || exit 1; \
	done

ifeq ($(abspath $(TOP_VIEWS)),$(abspath $(TOP_ESTIMATE)))
views-group: $(TOP_ESTIMATE)/lbf_group.lef
else
views-group:
	@for file in $(VIEW_FILES); do \
	  test -f $(TOP_VIEWS)/$$file || { echo "$(TOP_VIEWS)/$$file is missing"; exit 1; }; \
	done
endif

# STAGES
synth-top: views-group
	$(TOP_FLOW) synth

floorplan-top: synth-top
	$(TOP_FLOW) floorplan

gp-top: floorplan-top
	$(TOP_FLOW) $(TOP_GP)

place-top: floorplan-top
	$(TOP_FLOW) place

cts-top: place-top
	$(TOP_FLOW) cts

route-top: cts-top
	$(TOP_FLOW) route

final-top: route-top $(GROUP_GDS)
	$(TOP_FLOW) finish

# ECO ON THE ROUTED TOP
# As eco-group: the routed top is repaired in place from the parasitics that sign-off extracted from
# it, and only what changed is routed again, into a work folder of its own. The two open clock nets
# and the short between reg_clk and reg_ack of run t8 are routed afresh; reg_clk runs under the
# default rule (route_detail_pre.tcl). Long nets are split at the placement's 1,400 um, since the
# arms' nets are 3.5 mm long by design.
TOP_ECO_FROM ?= build/lbf_top
TOP_ECO_RUN ?= t8eco
TOP_ECO_SPEF ?= build/signoff/lbf_top.t8/parasitics
# TOP_ECO_RESUME=1 goes on from the routed database of an earlier session of the same run.
TOP_ECO_RESUME ?=
TOP_ECO_REROUTE ?= clknet_1_0_2_clk_regs clknet_2_0_3_clk_regs reg_clk reg_ack
TOP_ECO_CORES = 6
TOP_ECO_SOURCE = $(TOP_ECO_FROM)/results/ihp-sg13g2/lbf_top/base
TOP_ECO_WORK = build/lbf_top_$(TOP_ECO_RUN)
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/ihp-sg13g2/lbf_top/base
TOP_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lbf_top/config.mk \
  WORK_HOME=$(TOP_ECO_WORK) NUM_CORES=$(TOP_ECO_CORES) TOP_VIEWS=$(abspath $(TOP_VIEWS)) GROUP_GDS=$(abspath $(GROUP_GDS))

.PHONY: eco-top
eco-top: views-group
	@for file in $(TOP_ECO_SOURCE)/6_final.odb $(TOP_ECO_SOURCE)/1_2_yosys.v $(GROUP_GDS) \
	    $(TOP_ECO_SPEF)/slow_1p08V_125C.spef $(TOP_ECO_SPEF)/fast_1p32V_m40C.spef $(TOP_ECO_SPEF)/typ_1p20V_25C.spef; do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_final.odb
	cp $(addprefix $(TOP_ECO_SOURCE)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc mem.json clock_period.txt) \
	  $(TOP_ECO_RESULTS)/
	ECO_ODB=$(abspath $(if $(TOP_ECO_RESUME),$(TOP_ECO_RESULTS)/6_0_eco_routed.odb,$(TOP_ECO_SOURCE)/6_final.odb)) \
	  ECO_RESUME=$(TOP_ECO_RESUME) ECO_SPEF_DIR=$(abspath $(TOP_ECO_SPEF)) \
	  ECO_SDC=$(CURDIR)/constraints/lbf_top_func.sdc ECO_PRE_ROUTE_TCL=$(CURDIR)/flow/lbf_top/route_detail_pre.tcl \
	  ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.03 ECO_CLOCK_PIN_SLEW=0.15 ECO_MAX_WIRE_LENGTH=1400 \
	  ECO_LAYER_ADJUSTMENTS="Metal2 0.3 Metal3 0.0 Metal4 0.0 Metal5 0.0" ECO_REROUTE_NETS="$(TOP_ECO_REROUTE)" \
	  $(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco CORNERS="slow fast typ"
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_FLOW) do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc

# ECO ROUNDS ON THE ROUTED TOP
# The partition's rounds (eco-round-group, flow/common/eco_round.tcl) on a routed top, from its
# final database and the parasitics that sign-off extracted from it, timed on the partition views
# in TOP_VIEWS and merged with the partition layout GROUP_GDS. Diodes leave nets longer than 1,400 um,
# the top's placement bound, but the repair splits only nets longer than the die is wide, since
# the arms' nets are 3.5 mm long by design and were timed on their routes.
TOP_ROUND_FROM ?= build/lbf_top
TOP_ROUND_RUN ?= t11eco
TOP_ROUND_SPEF ?= build/signoff/lbf_top.t11/parasitics
TOP_ROUND_ROUNDS ?= 1
TOP_ROUND_CORES ?= 8
TOP_ROUND_SOURCE = $(TOP_ROUND_FROM)/results/ihp-sg13g2/lbf_top/base
TOP_ROUND_WORK = build/lbf_top_$(TOP_ROUND_RUN)
TOP_ROUND_RESULTS = $(TOP_ROUND_WORK)/results/ihp-sg13g2/lbf_top/base
# TOP_ROUND_OPENS_FROM=N goes on after round N's antenna passes, from its database and extraction,
# and TOP_ROUND_ANTENNA_FROM=N with round N's antenna passes, from its last routed database.
TOP_ROUND_OPENS_FROM ?=
TOP_ROUND_ANTENNA_FROM ?=
TOP_ROUND_PICK_UP = $(TOP_ROUND_OPENS_FROM)$(TOP_ROUND_ANTENNA_FROM)
# The partition's view that the top is built on, with antenna areas (make views-group-top).
TOP_ROUND_MACRO_LEFS ?= $(abspath $(TOP_VIEWS)/lbf_group.lef)
# Gates on failing paths more than 100 um from their single load move to it, and the registers
# behind the AXI ready inputs take their clock three buffers later (about 0.26 ns at slow, against
# 1.27 ns of slack to their output ports on t11); empty leaves either out.
TOP_ROUND_PULL ?= 100
TOP_ROUND_SKEW ?= 3
# One repair pass of hold alone: the setup repair and repair_design both read worse on the top's
# estimates (runs t11eco3 and t11eco4, runs/lbf_top-t11eco.rst).
TOP_ROUND_PASSES ?= 1
TOP_ROUND_SETUP ?= 0
TOP_ROUND_DESIGN ?= 0
# A driver on a failing path over this output slew (ns) is sized up or buffered; empty leaves it.
# Long nets keep their diodes with TOP_ROUND_DROP_DIODES=0.
TOP_ROUND_UPSIZE ?=
TOP_ROUND_DROP_DIODES ?= 1
# The gate pull, the useful skew and the sizing act on paths under this slack (ns).
TOP_ROUND_EDIT_MARGIN ?= 0
# Nets over the slew limit on the round's extraction are repaired alone with TOP_ROUND_SLEW_NETS=1.
TOP_ROUND_SLEW_NETS ?= 0
# Registers behind more skew buffers than this move up their chains; empty leaves them.
TOP_ROUND_SKEW_DEPTH ?=
# Partition inputs whose antenna ratio at the top plus the partition's own passes the bound get a
# diode at their pin (empty table: none); the table comes from the partition's routed database.
TOP_ROUND_BLOCK_ANTENNAS ?=
TOP_ROUND_BLOCK_BOUND ?= 180
TOP_ROUND_ODB = $(if $(TOP_ROUND_OPENS_FROM),$(TOP_ROUND_RESULTS)/eco_rounds/round_$(TOP_ROUND_OPENS_FROM).odb,$(if \
  $(TOP_ROUND_ANTENNA_FROM),$(TOP_ROUND_RESULTS)/eco_rounds/round_$(TOP_ROUND_ANTENNA_FROM)_routed.odb,$(TOP_ROUND_SOURCE)/6_final.odb))
TOP_ROUND_START_SPEF = $(if $(TOP_ROUND_OPENS_FROM),$(TOP_ROUND_RESULTS)/eco_rounds/round_$(TOP_ROUND_OPENS_FROM),$(TOP_ROUND_SPEF))
TOP_ROUND_START = $(if $(TOP_ROUND_OPENS_FROM),opens,$(if $(TOP_ROUND_ANTENNA_FROM),antenna,edits))
TOP_ROUND_LOG = 6_0_eco_$(or $(TOP_ROUND_PICK_UP),1)$(if $(TOP_ROUND_PICK_UP),_$(TOP_ROUND_START))
TOP_ROUND_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lbf_top/config.mk \
  WORK_HOME=$(TOP_ROUND_WORK) NUM_CORES=$(TOP_ROUND_CORES) TOP_VIEWS=$(abspath $(TOP_VIEWS)) GROUP_GDS=$(abspath $(GROUP_GDS))

.PHONY: eco-round-top
eco-round-top: views-group
	@for file in $(TOP_ROUND_ODB) $(TOP_ROUND_SOURCE)/1_2_yosys.v $(GROUP_GDS) $(TOP_ROUND_START_SPEF)/slow_1p08V_125C.spef \
	    $(TOP_ROUND_START_SPEF)/fast_1p32V_m40C.spef $(TOP_ROUND_START_SPEF)/typ_1p20V_25C.spef; do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	mkdir -p $(TOP_ROUND_RESULTS)
	rm -f $(TOP_ROUND_RESULTS)/6_1_fill.odb $(TOP_ROUND_RESULTS)/6_final.*
	cp $(addprefix $(TOP_ROUND_SOURCE)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc mem.json clock_period.txt) \
	  $(TOP_ROUND_RESULTS)/
	ECO_ODB=$(abspath $(TOP_ROUND_ODB)) ECO_SPEF_DIR=$(abspath $(TOP_ROUND_START_SPEF)) \
	  ECO_SDC=$(CURDIR)/constraints/lbf_top_func.sdc ECO_PRE_ROUTE_TCL=$(CURDIR)/flow/lbf_top/route_detail_pre.tcl \
	  ECO_SCRIPTS=$(CURDIR)/flow/common ECO_ROUNDS=$(TOP_ROUND_ROUNDS) ECO_FIRST_ROUND=$(or $(TOP_ROUND_PICK_UP),1) \
	  ECO_REPAIR_PASSES=$(TOP_ROUND_PASSES) ECO_SETUP_REPAIR=$(TOP_ROUND_SETUP) ECO_REPAIR_DESIGN=$(TOP_ROUND_DESIGN) ECO_REROUTE_NETS= ECO_START=$(TOP_ROUND_START) \
	  ECO_ANTENNA_PASSES=3 ECO_ROUTE_ITERATIONS=20 ECO_MACRO_LEFS="$(TOP_ROUND_MACRO_LEFS)" \
	  ECO_PULL_DISTANCE=$(TOP_ROUND_PULL) ECO_SKEW_BUFFERS=$(TOP_ROUND_SKEW) ECO_SKEW_LAUNCH_SLACK=0.5 ECO_BUFFER_PORTS=0 \
	  ECO_UPSIZE_SLEW=$(TOP_ROUND_UPSIZE) ECO_DROP_LONG_DIODES=$(TOP_ROUND_DROP_DIODES) ECO_EDIT_MARGIN=$(TOP_ROUND_EDIT_MARGIN) ECO_REPAIR_SLEW_NETS=$(TOP_ROUND_SLEW_NETS) ECO_TREE_SPAN=800 ECO_SKEW_MAX_DEPTH=$(TOP_ROUND_SKEW_DEPTH) \
	  ECO_BLOCK_ANTENNA_TABLE=$(if $(TOP_ROUND_BLOCK_ANTENNAS),$(abspath $(TOP_ROUND_BLOCK_ANTENNAS))) ECO_BLOCK_ANTENNA_BOUND=$(TOP_ROUND_BLOCK_BOUND) ECO_BLOCK_ANTENNA_MASTER=lbf_group \
	  ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.05 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_CLOCK_PIN_SLEW=0.15 \
	  ECO_MAX_WIRE_LENGTH=1400 ECO_REPAIR_WIRE_LENGTH=8000 ECO_LAYER_ADJUSTMENTS="Metal2 0.3 Metal3 0.0 Metal4 0.0 Metal5 0.0" \
	  $(TOP_ROUND_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_round.tcl \
	  RUN_LOG_NAME_STEM=$(TOP_ROUND_LOG) CORNERS="slow fast typ"
	grep -q "^ECO ROUNDS FINISHED" $(TOP_ROUND_WORK)/logs/ihp-sg13g2/lbf_top/base/$(TOP_ROUND_LOG).log
	$(TOP_ROUND_FLOW) do-6_report do-gds
	cp $(TOP_ROUND_RESULTS)/6_1_fill.sdc $(TOP_ROUND_RESULTS)/6_final.sdc

# PIN STUBS TAPERED
# A routed top whose trunk nets end on a partition clock pin at the trunk rule's full width
# touches the partition's Metal4 obstruction beside the pin (six shorts at sign-off on t12eco1 and
# t12eco3, net14286 at u_group1 and u_group3). The last round's filled database gets those stubs
# at the default width (flow/common/taper_pins.py) in a work folder of its own, which then takes
# the flow's final report and GDS. Only wires change, so nothing is placed or routed again.
TOP_TAPER_FROM ?= build/lbf_top_t12eco5
TOP_TAPER_RUN ?= t12eco
TOP_TAPER_SOURCE = $(TOP_TAPER_FROM)/results/ihp-sg13g2/lbf_top/base
TOP_TAPER_WORK = build/lbf_top_$(TOP_TAPER_RUN)
TOP_TAPER_RESULTS = $(TOP_TAPER_WORK)/results/ihp-sg13g2/lbf_top/base
TOP_TAPER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lbf_top/config.mk \
  WORK_HOME=$(TOP_TAPER_WORK) NUM_CORES=$(NUM_CORES) TOP_VIEWS=$(abspath $(TOP_VIEWS)) GROUP_GDS=$(abspath $(GROUP_GDS))

.PHONY: taper-top
taper-top: views-group
	@for file in $(TOP_TAPER_SOURCE)/6_1_fill.odb $(TOP_TAPER_SOURCE)/6_1_fill.sdc $(GROUP_GDS); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	mkdir -p $(TOP_TAPER_RESULTS) $(TOP_TAPER_WORK)/logs
	rm -f $(TOP_TAPER_RESULTS)/6_1_fill.odb $(TOP_TAPER_RESULTS)/6_final.*
	cp $(addprefix $(TOP_TAPER_SOURCE)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc mem.json clock_period.txt 6_1_fill.sdc) \
	  $(TOP_TAPER_RESULTS)/
	TAPER_IN=$(TOP_TAPER_SOURCE)/6_1_fill.odb TAPER_OUT=$(TOP_TAPER_RESULTS)/6_1_fill.odb TAPER_RULE=lbf_trunk \
	  TAPER_MASTER=lbf_group TAPER_REACH=5 openroad -python -no_splash -exit flow/common/taper_pins.py \
	  >$(TOP_TAPER_WORK)/logs/taper.log 2>&1 || { tail -5 $(TOP_TAPER_WORK)/logs/taper.log; exit 1; }
	@grep "^tapered\|pin stubs tapered" $(TOP_TAPER_WORK)/logs/taper.log
	@grep -q "^TAPER FINISHED" $(TOP_TAPER_WORK)/logs/taper.log
	$(TOP_TAPER_FLOW) do-6_report do-gds
	cp $(TOP_TAPER_RESULTS)/6_1_fill.sdc $(TOP_TAPER_RESULTS)/6_final.sdc

# The taper's own check: with the rule written back on every path, the rewritten wires differ
# from those meant and the script must stop (tests/cases/taper_bad_encode.py).
.PHONY: taper-top-cases
taper-top-cases:
	@test -f $(TOP_TAPER_SOURCE)/6_1_fill.odb || { echo "$(TOP_TAPER_SOURCE)/6_1_fill.odb is missing"; exit 1; }
	@mkdir -p build/taper_cases
	@if TAPER_IN=$(TOP_TAPER_SOURCE)/6_1_fill.odb TAPER_OUT=build/taper_cases/bad.odb openroad -python -no_splash -exit \
	    tests/cases/taper_bad_encode.py >build/taper_cases/bad.log 2>&1 && grep -q "^TAPER FINISHED" build/taper_cases/bad.log; then \
	  echo "taper_pins.py passed its bad case"; exit 1; \
	fi
	@grep "^TAPER ERROR: the rewritten wire" build/taper_cases/bad.log || { echo "taper_pins.py failed without the expected fault"; \
	  tail -5 build/taper_cases/bad.log; exit 1; }
	@rm -f build/taper_cases/bad.odb

# PARTITION LAYOUT MERGED ANEW
# A routed top whose partition changed under the same abstract (a partition round that only adds
# cells and wires inside it, such as the diodes at its inputs of ECO_INPUT_DIODES) takes the new
# partition layout into its GDS without routing again: the top's results are copied into a work
# folder of their own and merged with GROUP_GDS. The abstract in TOP_VIEWS must equal the one the
# top was routed on (TOP_MERGE_VIEWS) line for line, ANTENNA lines aside, or the target stops; the
# copied database keeps the abstract it was routed on, whose inputs carry no diode area.
TOP_MERGE_FROM ?= build/lbf_top_t11eco8
TOP_MERGE_VIEWS ?= build/views/lbf_group_top
TOP_MERGE_RUN ?= t11dio
TOP_MERGE_SOURCE = $(TOP_MERGE_FROM)/results/ihp-sg13g2/lbf_top/base
TOP_MERGE_WORK = build/lbf_top_$(TOP_MERGE_RUN)
TOP_MERGE_RESULTS = $(TOP_MERGE_WORK)/results/ihp-sg13g2/lbf_top/base
TOP_MERGE_FILES = 1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc mem.json clock_period.txt 6_final.odb 6_final.def 6_final.v \
  6_final.spef 6_final.sdc
TOP_MERGE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lbf_top/config.mk \
  WORK_HOME=$(TOP_MERGE_WORK) NUM_CORES=$(NUM_CORES) TOP_VIEWS=$(abspath $(TOP_VIEWS)) GROUP_GDS=$(abspath $(GROUP_GDS))

.PHONY: merge-top
merge-top: views-group
	@for file in $(addprefix $(TOP_MERGE_SOURCE)/,$(TOP_MERGE_FILES)) $(GROUP_GDS) $(TOP_MERGE_VIEWS)/lbf_group.lef; do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	@grep -v ANTENNA $(TOP_MERGE_VIEWS)/lbf_group.lef >$(TOP_MERGE_WORK).routed.lef; \
	  grep -v ANTENNA $(TOP_VIEWS)/lbf_group.lef >$(TOP_MERGE_WORK).new.lef; \
	  if ! cmp -s $(TOP_MERGE_WORK).routed.lef $(TOP_MERGE_WORK).new.lef; then \
	    echo "merge-top: the abstract in $(TOP_VIEWS) differs from $(TOP_MERGE_VIEWS) beyond its ANTENNA lines:"; \
	    diff $(TOP_MERGE_WORK).routed.lef $(TOP_MERGE_WORK).new.lef | head -10; exit 1; \
	  fi; rm -f $(TOP_MERGE_WORK).routed.lef $(TOP_MERGE_WORK).new.lef
	mkdir -p $(TOP_MERGE_RESULTS) $(TOP_MERGE_WORK)/logs/ihp-sg13g2/lbf_top/base
	rm -f $(TOP_MERGE_RESULTS)/6_final.gds $(TOP_MERGE_RESULTS)/6_1_merged.gds
	cp $(addprefix $(TOP_MERGE_SOURCE)/,$(TOP_MERGE_FILES)) $(TOP_MERGE_RESULTS)/
	$(TOP_MERGE_FLOW) do-gds
	test -f $(TOP_MERGE_RESULTS)/6_final.gds

# PLACED TOP
# Functional timing at the slow corner, densities and outline of the placed top, and its picture.
# Both read the database that place-top left and do not rebuild it.
report-top:
	@test -f $(TOP_PLACED) || { echo "$(TOP_PLACED) is missing: run make place-top first"; exit 1; }
	@for odb in $(TOP_GP) $(TOP_PLACED); do \
	  TOP_ODB=$$odb TOP_TIMING=$$([ $$odb = $(TOP_PLACED) ] && echo 1 || echo 0) TOP_SDC=constraints/lbf_top_func.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  TOP_LIBS="$(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_VIEWS)/lbf_group_slow.lib \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/lbf_top/report.tcl || exit 1; \
	done | tee $(TOP_WORK)/report_place.log

# TIMING AND CLOCKS OF A LATER STAGE
# Setup and hold at each corner, one session a corner, and the clock arrivals at the slow corner,
# of TOP_STAGE (default the routed database).
TOP_STAGE ?= 6_final
TOP_STAGE_ODB = $(TOP_RESULTS)/$(TOP_STAGE).odb
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
TIMING_CORNERS = slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C

timing-top:
	@test -f $(TOP_STAGE_ODB) || { echo "$(TOP_STAGE_ODB) is missing"; exit 1; }
	@for view in $(TIMING_CORNERS); do \
	  corner=$${view%%:*}; cells=$${view#*:}; cells=$${cells%%:*}; sram=$${view##*:}; \
	  TIMING_ODB=$(TOP_STAGE_ODB) TIMING_CORNER=$$corner TIMING_SDC=constraints/lbf_top_func.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  TIMING_LIBS="$(PLATFORM_LIB)/sg13g2_stdcell_$$cells.lib $(TOP_VIEWS)/lbf_group_$$corner.lib $(SRAM_LIB)_$$sram.lib" \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/lbf_top/timing.tcl || exit 1; \
	done 2>&1 | tee $(TOP_WORK)/timing_$(TOP_STAGE).log
	@CLOCK_ODB=$(TOP_STAGE_ODB) CLOCK_SDC=constraints/lbf_top_func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  CLOCK_GROUP_LIB=$(TOP_VIEWS)/lbf_group_slow.lib \
	  CLOCK_LIBS="$(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_VIEWS)/lbf_group_slow.lib $(SRAM_LIB)_slow_1p08V_125C.lib" \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/lbf_top/clock.tcl 2>&1 | tee $(TOP_WORK)/clock_$(TOP_STAGE).log

image-top:
	@test -f $(TOP_PLACED) || { echo "$(TOP_PLACED) is missing: run make place-top first"; exit 1; }
	IMAGE_ODB=$(TOP_PLACED) IMAGE_BOXES=$(TOP_WORK)/floorplan_boxes.txt \
	  openroad -no_splash -threads $(NUM_CORES) -exit flow/lbf_top/image.tcl >$(TOP_WORK)/image.log
	klayout -zz -r flow/common/image.py -rd boxes=$(TOP_WORK)/floorplan_boxes.txt \
	  -rd png=$(TOP_WORK)/lbf_top_placed.png

# Routed picture: the flow's final report draws the routing of a finished run; it is reduced for
# the repository (make image-top-routed TOP_IMAGE_WORK=build/lbf_top_t8eco).
TOP_IMAGE_WORK ?= $(TOP_WORK)
image-top-routed:
	@test -f $(TOP_IMAGE_WORK)/reports/ihp-sg13g2/lbf_top/base/final_routing.webp.png || \
	  { echo "no final routing picture in $(TOP_IMAGE_WORK)"; exit 1; }
	convert $(TOP_IMAGE_WORK)/reports/ihp-sg13g2/lbf_top/base/final_routing.webp.png -resize 800x -colors 64 \
	  runs/lbf_top_routed.png

# SCAN CHAINS
# The checker walks every chain of the placed top, or of SCAN_ODB, and passes only on its own
# closing line. Each kept bad case must fail it.
SCAN_ODB ?= $(TOP_PLACED)
SCAN_CASES = $(wildcard flow/lbf_top/cases/scan_*.tcl)

check-scan-top:
	@test -f $(SCAN_ODB) || { echo "$(SCAN_ODB) is missing"; exit 1; }
	@SCAN_ODB=$(SCAN_ODB) openroad -no_splash -threads $(NUM_CORES) -exit flow/lbf_top/check_scan.tcl \
	  >$(TOP_WORK)/check_scan.log 2>&1; grep -v "^\[INFO" $(TOP_WORK)/check_scan.log
	@grep -q "^SCAN CHECK PASSED" $(TOP_WORK)/check_scan.log

check-scan-top-cases:
	@test -f $(SCAN_ODB) || { echo "$(SCAN_ODB) is missing"; exit 1; }
	@for case in $(SCAN_CASES); do \
	  log=$(TOP_WORK)/check_$$(basename $$case .tcl).log; \
	  if SCAN_ODB=$(SCAN_ODB) SCAN_EDIT=$$case openroad -no_splash -threads $(NUM_CORES) -exit \
	     flow/lbf_top/check_scan.tcl >$$log 2>&1; then \
	    echo "check_scan passed the bad case $$case"; exit 1; \
	  elif grep -q "^SCAN CHECK FAILED" $$log; then \
	    echo "check_scan rejects $$case:"; grep "^FAIL" $$log | sed 's/^/  /'; \
	  else echo "check_scan did not run on $$case"; tail -5 $$log; exit 1; fi; \
	done

# CI does not place the top, so its constraints are judged on the synthesized netlist.
early-top: synth-top
	signoff run signoff/lbf_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D group_views=$(TOP_VIEWS)

clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports
