source flow/common/macro_clock.tcl
lbf_macro_clock_taps clk $::env(LBF_MACRO_CLOCK_EARLY)
source flow/common/clock_fanout.tcl
lbf_split_clock_fanout 8
source flow/common/port_buffers.tcl
lbf_buffer_ports clk

source flow/common/clock_trunk.tcl
lbf_clock_trunk clk

# TIMING REPAIR AFTER THE TREE
# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LBF_SDC)
estimate_parasitics -placement
source flow/common/repair_cells.tcl
repair_timing_helper

source flow/common/padding.tcl
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
