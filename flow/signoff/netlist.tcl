# TIMING NETLIST
# The routed database's netlist with its antenna diodes, for the flat sessions. The flow's
# 6_final.v leaves every physical-only cell out, diodes too, so each diode pin that the SPEF names
# is unknown to the timer; on run t11eco5 that left 232 loaded drivers without parasitics. Only
# fill and decap cells, which have no signal pins, are left out here.
read_db $::env(NETLIST_ODB)
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER} || [string match *decap* [$master getName]]
         || [string match *fill* [$master getName]] } {
      lappend removed [$master getName]
    }
  }
}
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } { incr diodes }
}
write_verilog -remove_cells $removed $::env(NETLIST_OUT).new
file rename -force $::env(NETLIST_OUT).new $::env(NETLIST_OUT)
puts "NETLIST WRITTEN: $diodes diodes kept, [llength $removed] masters left out"
