# DESIGN
export DESIGN_NAME = lbf_top
export DESIGN_NICKNAME = lbf_top
export PLATFORM = ihp-sg13g2

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO := $(abspath $(TOP_DIR)/../..)

# Top units only: lbf_group comes in as a hardened macro through its Liberty view.
TOP_UNITS = lbf_top lbf_axi_slice lbf_write_arb lbf_scheduler lbf_pending_table lbf_sram_2p_256x32 \
  lbf_read_steer lbf_focal_join lbf_reg_block lbf_reg_core lbf_rst_sync lbf_sync2
export TOP_RTL ?= $(foreach unit,$(TOP_UNITS),$(REPO)/rtl/$(unit).sv)
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REPO)/constraints/lbf_top_func.sdc
export LBF_SDC = $(SDC_FILE)
export LBF_SCAN_FREE = 1

# MACROS
# The partition comes in through the abstract and timing views written from its database by
# make views-group, or through the folder named by TOP_VIEWS. SIZE in the abstract sets the die.
# Its routed GDS is merged at the last stage.
export TOP_VIEWS ?= $(REPO)/build/lbf_top/views
GROUP_GDS ?= $(REPO)/build/lbf_group/flow/results/ihp-sg13g2/lbf_group/base/6_final.gds
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PENDING = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(TOP_VIEWS)/lbf_group.lef $(SRAM)/lef/$(PENDING).lef
export ADDITIONAL_GDS = $(SRAM)/gds/$(PENDING).gds $(GROUP_GDS)
export ADDITIONAL_SLOW_LIBS = $(TOP_VIEWS)/lbf_group_slow.lib $(SRAM)/lib/$(PENDING)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(TOP_VIEWS)/lbf_group_fast.lib $(SRAM)/lib/$(PENDING)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(TOP_VIEWS)/lbf_group_typ.lib $(SRAM)/lib/$(PENDING)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# SYNTHESIS
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export DONT_USE_CELLS += sg13g2_IOPad*

# FLOORPLAN
# Outline from the partition abstract: two columns a whole number of TopMetal1 strap pairs apart
# with an arm of at least 300 um between them, margins of 28.8 and 28.56 um, and a spine as tall
# as the 1.25 aspect limit needs. The core rows start 0.63 um above a reserved track.
OUTLINE = python3 $(TOP_DIR)/outline.py $(TOP_VIEWS)/lbf_group.lef
export DIE_AREA := $(shell $(OUTLINE) die)
export CORE_AREA := $(shell $(OUTLINE) core)
export MAKE_TRACKS = $(REPO)/flow/common/tracks.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
# The west edge of the spine takes 944 pins on Metal3, so pins may use every track.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export TAPCELL_TCL = $(TOP_DIR)/rows.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/regions.tcl
export MACRO_PLACE_HALO = 20 20
# Every macro is fixed by the hook, so the macro placer only has to accept the floorplan.
export RTLMP_ARGS = -halo_width 20 -halo_height 20 -target_util 0.9
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/pdn_post.tcl
export TNS_END_PERCENT = 100
# Electrical repair aims 20% inside the cells' load limits (in run t6 a buf_2 drove 0.45 pF of the
# reset net at 1.4 ns of slew) and half inside the slew limit, since the antenna diodes on long
# nets left 86 pins over it at sign-off (t8eco, worst 6.31 ns).
export SLEW_MARGIN = 50
export CAP_MARGIN = 20

# PLACEMENT
export PLACE_DENSITY = 0.45
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
# Ports are buffered by the hook, so that the buffers at the arms' edges join the arms' fences.
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/place_pre.tcl
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan.tcl
# Partition output pins get their own buffers ahead of the electrical repair.
export PRE_RESIZE_TCL = $(TOP_DIR)/place_resize_pre.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/place_dp.tcl
export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/common/route_pre.tcl
# Routability-driven placement read the fully blocked partition abstracts as congestion, inflated
# the fenced cells by 138% and diverged (GPL-0305). No fence is over 41% full, so the top is placed
# without it and its routing is judged at global routing.
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement stops in its virtual repair with RSZ-2008 (wire step options empty)
# on a write-arbiter net, so the top is placed for wirelength and buffered afterwards.
export GPL_TIMING_DRIVEN = 0

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 120
export PRE_CTS_TCL = $(TOP_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(REPO)/flow/common/fastroute.tcl
# The first pass on the wide-arm floorplan still overflows at the spine's west half, where the
# write data of the west partitions pass the pending-table macros (3,848 after 10 iterations, run
# t6). It is routed regardless, to see what detailed routing makes of it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose -allow_congestion
# Setup and hold are repaired again on the global route's parasitics, 0.1 ns above the limit. The
# incremental rerouting of that repair stops on any overflow; run t10 routed without overflow, and
# the focal-index paths that missed after the tree had passed on the global route in run t9.
export SKIP_INCREMENTAL_REPAIR = 0
# Ratio margin of the antenna repairs before and after detailed routing: t8eco left 5 antenna nets.
export LBF_ANTENNA_MARGIN = 30
# The antenna round runs in the hook with the trunks' non-default rules lifted (GRT-0183 otherwise),
# and diodes under the Metal2 supply connectors are legalized before fill, as in the partition.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(REPO)/flow/common/route_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/route_detail_pre.tcl
export PRE_FILLCELL_TCL = $(REPO)/flow/common/fill_pre.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# The stage reports spent minutes a stage at the top in the power report's activity propagation,
# so they are left out. Timing is reported by the hooks, make report-top and make timing-top.
export SKIP_REPORT_METRICS = 1
