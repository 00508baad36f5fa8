# NON-DEFAULT RULES AROUND AN ECO ROUTE
# The incremental global routing of new diodes stopped on nets under a non-default rule
# (GRT-0183, run f4), so the rules are lifted for that global route and given back before the
# detailed router runs.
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

source [file join [file dirname [info script]] port_wires.tcl]
