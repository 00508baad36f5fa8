source [file dirname [info script]]/geometry.tcl

# PARTITIONS
# Mirrored copies face the spine with the same edge, and their memory pins meet at the spine centre.
set corners [list \
  u_group0 $::west_x $::north_y R0 \
  u_group1 $::east_x $::north_y MY \
  u_group2 $::west_x $::south_y MX \
  u_group3 $::east_x $::south_y R180]
foreach {name x y orient} $corners {
  set inst [$::top_block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "lbf_group"} {
    utl::error FLW 904 "partition $name not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# PENDING-BURST TABLE
# Both macros sit at the east end of the spine, stacked with their pin edges facing each other across a
# 60 um channel that opens westward onto the spine, 60 um short of the core's east edge. Beside the centre
# (run t6) they halved the spine's height where the west partitions' memory buses pass and global routing
# overflowed there. Origins on 1.68 um keep the macro grid's Metal5 straps off the reserved lines.
set pending {}
foreach inst [$::top_block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} { lappend pending [$inst getName] }
}
set pending [lsort $pending]
if {[llength $pending] != 2} { utl::error FLW 905 "expected two pending-table macros, found [llength $pending]" }
set master [[$::top_block findInst [lindex $pending 0]] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set x [expr {floor(($::core_x1 - 60.0 - $width) / 0.48) * 0.48}]
set upper_y [expr {ceil(($::centre_y + 30.0) / 1.68) * 1.68}]
set lower_y [expr {floor(($::centre_y - 30.0 - $height) / 1.68) * 1.68}]
place_macro -macro_name [lindex $pending 0] -location [list $x $upper_y] -orientation R0
place_macro -macro_name [lindex $pending 1] -location [list $x $lower_y] -orientation MX
