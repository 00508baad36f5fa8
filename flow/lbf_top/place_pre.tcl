source flow/common/padding.tcl
source [file dirname [info script]]/geometry.tcl

# PORT BUFFERS IN THE FENCES
# The placer keeps cells of no group out of every fence, so the flow's own port buffers on the
# north edge were pushed out of the north arm's fence, one of them 2.5 mm south of its pin (run
# t6, -1.63 ns into the R slice's capture flops). The ports are buffered here instead (the flow's
# DONT_BUFFER_PORTS is set), and each buffer on a north-edge or south-edge port joins the fence of
# that arm.
set_dont_use $::env(DONT_USE_CELLS)
set before [dict create]
foreach inst [$::top_block getInsts] { dict set before [$inst getName] 1 }
buffer_ports

set arm_groups [dict create]
foreach region [$::top_block getRegions] {
  foreach group [$region getGroups] { dict set arm_groups [$region getName] $group }
}
foreach name {north_arm south_arm} {
  if {![dict exists $arm_groups $name]} { utl::error FLW 908 "region $name is missing" }
}
set joined [dict create north_arm 0 south_arm 0]
set added 0
foreach bterm [$::top_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set box [$bterm getBBox]
  set y [um [$box yMin]]
  if {$y >= $::spine_y1} {
    set name north_arm
  } elseif {$y <= $::spine_y0} {
    set name south_arm
  } else {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    [dict get $arm_groups $name] addInst $inst
    dict incr joined $name
  }
}
foreach inst [$::top_block getInsts] {
  if {![dict exists $before [$inst getName]]} { incr added }
}
puts [format "placement: %d port buffers, %d join the north arm and %d the south arm" $added \
  [dict get $joined north_arm] [dict get $joined south_arm]]
if {[dict get $joined north_arm] == 0} { utl::error FLW 909 "no port buffer joined the north arm" }
