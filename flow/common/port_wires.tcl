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
