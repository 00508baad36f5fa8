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

# PORT NETS AROUND AN ECO ROUTE
# The router's ECO passes dropped the pin segment of the clock port net on its trunk rule, which
# left clk open (runs f4eco and f6, in the fill stage's reroute, with the rules lifted or not). The
# wires of the port nets under a rule are kept aside and put back after the ECO route.
proc lbf_save_port_wires { } {
  set block [ord::get_db_block]
  set saved {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" } { continue }
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend saved [list $net $copy]
  }
  puts "Port net wires kept aside: [llength $saved]"
  return $saved
}

proc lbf_restore_port_wires { saved } {
  foreach pair $saved {
    lassign $pair net copy
    if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }
}
