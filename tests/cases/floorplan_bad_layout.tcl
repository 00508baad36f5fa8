# Database edits that break the floorplan targets: a macro mirrored so that its pins face the
# north edge, a sample pin moved to the north edge, one scan flop cut out of its chain, and one
# flop that feeds a macro moved 200 um away from its pins.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { $inst setPlacementStatus PLACED; $inst setOrient MX; break }
}
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm smp_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 100000 [expr { [$die yMax] - 800 }] 100200 [$die yMax]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if { $scan_input ne "NULL" } { $scan_input disconnect; break }
}
foreach inst [$block getInsts] {
  if { ![string match u_store.* [$inst getName]] || ![[$inst getMaster] isBlock] } { continue }
  set iterm [$inst findITerm {A_ADDR[0]}]
  foreach port [[$iterm getNet] getITerms] {
    set flop [$port getInst]
    if { $flop ne $inst } {
      lassign [$flop getLocation] x y
      $flop setLocation $x [expr { $y - 200000 }]
    }
  }
  break
}
