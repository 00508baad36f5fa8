source flow/common/route_pre.tcl

# DIODES BACK ON THE INPUT PINS
# The fanout repair and the port buffers after the clock tree take every load of an input to a
# new net, so an input diode can end up behind a buffer (scan_en in run d1). Each signal input
# without a diode on its own net takes back the input diode under its pin, the one within 6 um
# in x on the diode rows that no pin's net holds.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_nets [dict create]
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" } { continue }
  dict set pin_nets [$net getId] 1
  if { [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" } { continue }
  set guarded 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } { set guarded 1; break }
  }
  if { !$guarded } { lappend bare $bterm }
}
set loose {}
foreach inst [$block getInsts] {
  if { ![string match input_diode_* [$inst getName]] } { continue }
  set net [[$inst findITerm A] getNet]
  if { $net ne "NULL" && [dict exists $pin_nets [$net getId]] } { continue }
  lappend loose $inst
}
set rejoined 0
foreach bterm $bare {
  set box [$bterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set found ""
  foreach inst $loose {
    set ibox [$inst getBBox]
    if { abs(([$ibox xMin] + [$ibox xMax]) / 2 - $pin_x) > 6 * $dbu } { continue }
    if { [$ibox yMin] - [$core yMin] >= $::env(LBF_INPUT_DIODE_ROWS) * $row_height } { continue }
    set found $inst
    break
  }
  if { $found eq "" } { utl::error FLW 935 "input [$bterm getName] has no diode on its net and none loose under its pin" }
  set iterm [$found findITerm A]
  if { [$iterm getNet] ne "NULL" } { $iterm disconnect }
  $iterm connect [$bterm getNet]
  set loose [lsearch -all -inline -not -exact $loose $found]
  incr rejoined
  puts "Input diode [$found getName] joined back to [$bterm getName]"
}
puts "Input diodes joined back to their pins: $rejoined"
