source [file dirname [info script]]/clock_ports.tcl

# CLOCK PORT NETS ROUTED UNDER THE ROOT RULE
# A database routed before the rule was lifted ahead of detailed routing gets the nets routed again.
# The router stops after 20 iterations: in run t8 iterations 10 to 64 of each routing pass left
# the count of markers where it was.
set lifted [lbf_clock_port_nets]
if {[llength $lifted] > 0} {
  source flow/common/route_pre.tcl
  global_route -start_incremental
  foreach net $lifted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_clock_port_drc.rpt -droute_end_iter 20 -verbose 1
}

source flow/common/fill_pre.tcl
