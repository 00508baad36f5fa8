source [file dirname [info script]]/geometry.tcl

# REGION FENCES
# Each fence is one rectangle that holds no fixed instance and stops short of the partitions and
# the pending-table macros by their keep-outs. The placer spreads a fence's cells over its
# bounding box, and a fence over a macro or a placement blockage takes that area from its free
# space, which made it diverge.
set arm_x0 [expr {$::arm_x0 + $::group_keepout}]
set arm_x1 [expr {$::arm_x1 - $::group_keepout}]
set spine_y0 [expr {$::spine_y0 + $::group_keepout}]
set spine_y1 [expr {$::spine_y1 - $::group_keepout}]

# The pending-table macros stand one above the other with their pin edges facing across a
# channel. Their output register sits in that channel, which the pending fence covers from the
# macros' west edge to their east edge and a little west of them.
set srams {}
foreach inst [$::top_block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} { lappend srams [$inst getBBox] }
}
if {[llength $srams] != 2} { utl::error FLW 907 "expected two pending-table macros, found [llength $srams]" }
lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $srams] lower upper
set channel_x0 [expr {[um [$lower xMin]] - 100.0}]
set channel_x1 [um [$lower xMax]]
set channel_y0 [expr {[um [$lower yMax]] + 5.0}]
set channel_y1 [expr {[um [$upper yMin]] - 5.0}]

# The spine fence is centred on the die's centre line, 1,512 um wide. The north arm's fence takes
# the arm's northern half.
set spine_half 756.0
set north_y0 [expr {floor(($::core_y1 + $::north_y) / 2.0 / 1.68) * 1.68}]
set boxes [dict create \
  pending [list $channel_x0 $channel_y0 $channel_x1 $channel_y1] \
  north_arm [list $arm_x0 $north_y0 $arm_x1 $::core_y1] \
  south_arm [list $arm_x0 $::core_y0 $arm_x1 $spine_y0] \
  spine [list [expr {$::centre_x - $spine_half}] $spine_y0 [expr {$::centre_x + $spine_half}] $spine_y1]]

foreach {name patterns} $::region_units {
  set region [odb::dbRegion_create $::top_block $name]
  $region setRegionType EXCLUSIVE
  lassign [dict get $boxes $name] x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$::top_block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "floorplan: region %s (%.2f %.2f %.2f %.2f), %d cells" $name $x0 $y0 $x1 $y1 $members]
  if {$members == 0} { utl::error FLW 903 "region $name matches no cell" }
}
