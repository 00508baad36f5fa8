# CELLS AND WIRE VALUES FOR EVERY STAGE THAT PLACES, REPAIRS OR ROUTES
# Sourced by the stage hooks (padding.tcl and repair_cells.tcl), so that every stage from global
# placement on repairs with the same cells and times its estimated wires alike.

# The resizer built fanout trees and repeater chains from sg13g2_buf_1, at 0.3 to 0.66 ns a stage,
# and the setup repair left them there. In the partition's sign-off of run f4, a buf_1 drove
# 517 fF of the reset net at 3.26 ns of slew and another 291 fF into 18 loads on the worst path
# (-1.83 ns); on the placed top t8, five in a row on the write data into u_pipe_w (-0.39 ns) and
# two on the reset to u_group1 (-0.51 ns). The timing-driven global placement repairs as well,
# before the repair stage, and keeps what it inserts: in run f7 it left 3,850 buffers, nearly all
# sg13g2_buf_1, and four of them stood on f7's worst sign-off paths (one took 0.61 ns into 103 fF
# on the refill claim). Every repair starts from sg13g2_buf_2. Synthesis is not affected.
set_dont_use [get_lib_cells sg13g2_buf_1]

# Estimated wires take the platform's layer values (global route) and wire values (placement), with the capacitance scaled at each corner as
# sign-off scales its extraction (1.12 at slow, 0.88 at fast), so that a net estimated in the flow
# and the same net extracted at sign-off are alike. The platform's values are read from its file,
# which the flow has sourced at the start of the stage; the corners are the flow's CORNERS.
set ::lbf_cap_scales [dict create slow 1.12 typ 1.0 fast 0.88]
proc lbf_corner_layer_rc { } {
  if { ![info exists ::env(CORNERS)] } { utl::error FLW 920 "CORNERS is not set" }
  set corners $::env(CORNERS)
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set layers 0
  set wires 0
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads] } {
      set command [list set_layer_rc -layer $layer]
      incr layers
    } elseif { [regexp {^\s*set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads] } {
      set command [list set_wire_rc $kind]
      incr wires
    } else {
      continue
    }
    foreach corner $corners {
      if { ![dict exists $::lbf_cap_scales $corner] } {
        utl::error FLW 921 "no capacitance scale for corner $corner"
      }
      {*}$command -corner $corner -resistance $ohms \
        -capacitance [expr { $farads * [dict get $::lbf_cap_scales $corner] }]
    }
  }
  close $stream
  if { $layers < 4 || $wires != 2 } {
    utl::error FLW 922 "$layers layer and $wires wire values read from the platform's setRC.tcl"
  }
  puts "Layer values scaled for corners [join $corners {, }]"
}
lbf_corner_layer_rc
