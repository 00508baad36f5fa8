# ANTENNA REPAIR AFTER ROUTING
# The flow's own antenna round stopped in the incremental global routing of its diodes (GRT-0183,
# heap underflow, run f4), as it does on nets under non-default rules. The rules are lifted for
# each incremental global route and given back before the detailed router runs, since the router
# rewrites the clock trunks in these passes and without their rule left every trunk segment of
# run trk's top at the default 0.2 um.
set block [ord::get_db_block]
source [file join [file dirname [info script]] ndr_lift.tcl]
set ruled [lbf_lift_rules]

# The reroute after the diodes stalled at two markers through its last 40 iterations in runs f5
# and f6, a signal wire against a supply connector on Metal2, and took up to two hours. It stops at
# 20 iterations, and the signal nets of any marker left are routed again from their guides.
# The repair keeps the same ratio margin as the one before routing, and runs again while the
# check finds a net: in run f7 one pass left one net at a ratio of 255 against 200, on a wire the
# reroute had lengthened.
set margin [expr { [info exists ::env(LBF_ANTENNA_MARGIN)] ? $::env(LBF_ANTENNA_MARGIN) : 0 }]
set report $::env(REPORTS_DIR)/5_route_drc_antenna.rpt
set passes 0
while { $passes < 3 && [repair_antennas -ratio_margin $margin] } {
  incr passes
  lbf_restore_rules $ruled
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 20
  set marked {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach source [regexp -all -inline {net:[^ ]+} $line] {
      set net [$block findNet [string range $source 4 end]]
      if { $net ne "NULL" && ![$net isSpecial] && [lsearch $marked $net] < 0 } { lappend marked $net }
    }
  }
  close $file
  if { [llength $marked] > 0 } {
    puts "Nets routed again for the markers left: [join [lmap net $marked {$net getName}] { }]"
    set ruled [lbf_lift_rules]
    global_route -start_incremental
    foreach net $marked {
      if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    lbf_restore_rules $ruled
    detailed_route -output_drc $report -verbose 1
  }
  puts "Antenna pass $passes done"
  set ruled [lbf_lift_rules]
}
lbf_restore_rules $ruled
check_antennas
