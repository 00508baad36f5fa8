# NON-DEFAULT RULES AROUND AN ECO ROUTE
# The router's ECO passes on nets under a non-default rule dropped the tapered pin segment of the
# clock port net, which left it open (runs f4eco and f6, in the fill stage's reroute), and the
# incremental global routing of new diodes stopped on such nets (GRT-0183, run f4). The rules are
# lifted for the ECO route and given back afterwards.
proc lbf_lift_rules { } {
  set ruled {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" } {
      lappend ruled [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "Rules lifted for the ECO route: [llength $ruled] nets"
  return $ruled
}

proc lbf_restore_rules { ruled } {
  foreach pair $ruled {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }
}
