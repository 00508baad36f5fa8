export DESIGN_NAME     = lbf_group
export DESIGN_NICKNAME = lbf_group
export PLATFORM        = ihp-sg13g2

FLOW_DIR  = flow/lbf_group
SHARE_DIR = flow/common
SRAM      = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2

# SOURCES
# The file list lives in the design description, so synthesis and sign-off read the same RTL.
LBF_DESIGN ?= designs/lbf_group.json
export VERILOG_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LBF_DESIGN))
export SDC_FILE     = constraints/lbf_group.sdc
export LBF_SDC      = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# MACROS AND CORNERS
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
# The kit's SRAM Liberty gives max_capacitance in farads under a pF unit, which stops the
# resizer (RSZ-0169). The flow reads copies with 0.064 pF, made by the top Makefile.
VIEWS_DIR = build/lbf_group/views
export ADDITIONAL_LIBS      = $(VIEWS_DIR)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(VIEWS_DIR)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(VIEWS_DIR)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(VIEWS_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# SYNTHESIS
# The area script maps for delay on this kit. ABC's buffers are dropped and rebuilt by repair.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7520

# FLOORPLAN
# A 3:2 core sized from the measured cell area for 51% at placement (RTL 04c3b2e). Die origin and
# height lie on the 1.68 um reserved-track pitch. The core starts 0.63 um above a reserved track,
# so rails 0 and 1 of every four rows can take via stacks clear of the tracks.
export DIE_AREA  = 0 0 1831.20 1224.72
export CORE_AREA = 5.76 5.67 1825.44 1218.63
# Flops without a reset take their RESET_B from a tie cell. A single tie net of 4,502 pins spanned
# the core in run f1, so every load now gets its own tie.
export SKIP_REPAIR_TIE_FANOUT = 0
export MAKE_TRACKS   = $(SHARE_DIR)/tracks.tcl
export FASTROUTE_TCL = $(SHARE_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 4 4
export LBF_MACRO_PLAN     ?= row
export LBF_STAGING_Y      ?= 300
# LBF_STAGING_X moves the staging macro's west edge off the centre. East of the focal pins, at
# 880 um (run f9), it cleared the hit check but cost the sample drain a hold buffer on wbst_ready,
# and global routing read -0.28 ns with -1.08 ns in all, against f8's -0.27 and -0.28.
export TAPCELL_TCL    = $(FLOW_DIR)/rows.tcl
export PDN_TCL        = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL   = $(FLOW_DIR)/pdn_post.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H    = Metal3
export IO_PLACER_V    = Metal2 Metal4
export PLACE_PINS_ARGS = -exclude top:* -exclude left:* -exclude right:*

# PLACEMENT
# Density follows the measured cell area: its lower bound plus a fifth of the free space.
export PLACE_DENSITY_LB_ADDON = 0.2
# Timing-driven placement keeps the refill arbitration's far ends together (review M2).
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The first register behind each focal-index pin and the last before each focal-point pin stand
# at their pins through global placement, above the rows that hold a diode under each signal
# input pin (place_pre.tcl).
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_pre.tcl
export LBF_INPUT_DIODE_ROWS = 3
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export PRE_RESIZE_TCL        = $(SHARE_DIR)/repair_cells.tcl
# The repairs leave a fifth of the capacitance limit to the routed wire, which grew past the global
# route's estimate on the refill nets (run f5), and split nets at 800 um. Two of the worst sign-off
# paths of run f7 ran through drivers at 1.48 and 1.98 ns of slew, inside a fifth of the 2.51 ns
# limit (an sg13g2_nor2_1 took 1.63 ns into 156 fF), so the slew repair keeps two fifths.
export CAP_MARGIN  = 20
export SLEW_MARGIN = 40
export LBF_MAX_WIRE_LENGTH = 800
export POST_RESIZE_TCL       = $(SHARE_DIR)/place_repair.tcl
export PLACE_REPAIR_TNS     ?= 100
export PRE_DETAIL_PLACE_TCL  = $(SHARE_DIR)/padding.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
export CTS_CLUSTER_SIZE  = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE  = 120
export PRE_CTS_TCL  = $(SHARE_DIR)/padding.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The SRAM clock pins are fed 0.9 ns ahead of the flops, against the SRAM's 0.98 ns input hold
# time at slow. Its inputs had 5.6 ns of setup slack with 0.5 ns (run f6).
export LBF_MACRO_CLOCK_EARLY = 0.9
export HOLD_SLACK_MARGIN = 0.05
# The repair on the global route met setup in run f7 (+0.021 ns), and sign-off read -0.520 ns on
# the routed wires; it now aims 0.15 ns above the limit.
export SETUP_SLACK_MARGIN = 0.15

# ROUTING AND FILL
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
# With the layer adjustments of route_pre.tcl run f5 routed without overflow. A residual overflow
# is left to detailed routing rather than stopping the run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion
# Setup and hold are repaired again on the global route's parasitics, which see the detours around
# the SRAMs and through the crowded channels. Run f4 left this repair out, after its incremental
# routing had run for over 15 minutes on a residual overflow; its sign-off read -1.83 ns where the
# placement estimate read -0.19 ns, and a two-pin net of 160 um spread, estimated at 31 fF, was
# extracted at 142 fF. Run f5 read -1.37 ns of setup and -1.20 ns of hold on the global route
# before this repair.
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Ratio margin of the antenna repairs before and after detailed routing: with 20%, run f7's round
# after routing still found 39 nets.
export LBF_ANTENNA_MARGIN = 30
export POST_DETAIL_ROUTE_TCL = $(SHARE_DIR)/route_post.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FILLCELL_TCL = $(SHARE_DIR)/fill_pre.tcl

export SKIP_REPORT_METRICS ?= 0
