# CELLS AND WIRE VALUES FOR REPAIR
source [file join [file dirname [info script]] stage_setup.tcl]

# REPAIR WIRE LENGTH
# Where LBF_MAX_WIRE_LENGTH is set, the design repair splits longer nets. At the slow corner a
# sg13g2_buf_4 reaches half of the 2.51 ns slew limit on about 1,200 um of average signal wire,
# and 800 um leaves a third of that to the router's detours.
if { [info exists ::env(LBF_MAX_WIRE_LENGTH)] } {
  proc ::repair_design_helper { } {
    set additional_args [list -verbose -max_wire_length $::env(LBF_MAX_WIRE_LENGTH)]
    append_env_var additional_args CAP_MARGIN -cap_margin 1
    append_env_var additional_args SLEW_MARGIN -slew_margin 1
    append_env_var additional_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
    log_cmd repair_design {*}$additional_args
  }
}
