# The diode under the pin smp_data[5] moved 40 um along its row.
set net [[ord::get_db_block] findBTerm {smp_data[5]}]
foreach iterm [[$net getNet] getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getType] ne "CORE_ANTENNACELL" } { continue }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { $x + 40000 }] $y
}
