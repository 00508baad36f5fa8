# The trunk rule taken off one trunk net: a net on a partition clock pin where the level has
# partitions, else the lowest trunk net of the tree's first branch. Its wires keep their width.
source flow/common/clock_trunk.tcl
set trunk [lbf_trunk_nets $::env(RULES_CLOCK_PORT) $::env(RULES_PARTITIONS)]
set stripped [lindex $trunk 0]
foreach net $trunk {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] in $::env(RULES_PARTITIONS) } { set stripped $net }
  }
}
$stripped setNonDefaultRule NULL
puts "lbf_trunk taken off [$stripped getName]"
