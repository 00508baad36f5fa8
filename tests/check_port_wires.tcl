source flow/common/port_wires.tcl
read_db $::env(PORT_WIRES_ODB)
set block [ord::get_db_block]

set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } { lappend ports $net }
}
if { ![llength $ports] } {
  puts "PORT WIRE CHECK FAILED: no port net under a rule has a wire"
  exit 1
}

if { [info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne "" } { source $::env(CHECK_EDIT) }

if { [catch { lbf_port_wire_faults $ports $::env(PORT_WIRES_REPORT) } names] } {
  puts "PORT WIRE CHECK FAILED: $names"
  exit 1
}
if { [llength $names] } {
  puts "PORT WIRE CHECK FAILED: [llength $names] nets meet the port wires ([join $names])"
  exit 1
}
puts "PORT WIRE CHECK PASSED: [join [lmap net $ports { $net getName }]]"
