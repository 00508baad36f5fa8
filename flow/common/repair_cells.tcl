# CELLS FOR REPAIR
# The resizer built fanout trees and repeater chains from sg13g2_buf_1, at 0.3 to 0.66 ns a stage,
# and the setup repair left them there. In the partition's sign-off of run f4, a buf_1 drove
# 517 fF of the reset net at 3.26 ns of slew and another 291 fF into 18 loads on the worst path
# (-1.83 ns); on the placed top t8, five in a row on the write data into u_pipe_w (-0.39 ns) and
# two on the reset to u_group1 (-0.51 ns). Every repair starts from sg13g2_buf_2. Synthesis is not
# affected.
set_dont_use [get_lib_cells sg13g2_buf_1]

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
