# CLOCK TRUNK
# The trunk is every clock net that leads to a partition clock pin, and every net that still feeds
# at least an eighth of the level's own clock sinks. A partition pin is no sink of this level,
# since it stands for the partition's whole tree, so the nets above it are trunk whatever they feed
# at the top. Trunk nets get a double-width, double-spacing rule on Metal4 and Metal5, and global
# routing keeps every clock net above the leaves on those layers (set_routing_layers -clock). With
# the rule on all 270 upper nets of the partition, global routing overflowed and dropped it on the
# congested ones (run f1). Building the trunk ahead of the tree and handing the tree builder the
# nets below it left gated branches unbalanced (3.3 ns of skew against 1.5 ns for the stock tree),
# so the stock tree is kept and its upper nets take the rule.
proc lbf_is_tree_buffer { inst } {
  return [string match sg13g2_buf* [[$inst getMaster] getName]]
}

# Sinks below a net through the tree buffers. Each net's count goes into counts and whether it
# leads to a partition clock pin into feeds.
proc lbf_tree_sinks { net partitions counts_name feeds_name } {
  upvar $counts_name counts
  upvar $feeds_name feeds
  set sinks 0
  set to_partition 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] in $partitions } {
      set to_partition 1
      continue
    }
    if { ![lbf_is_tree_buffer $inst] } {
      incr sinks
      continue
    }
    foreach out [$inst getITerms] {
      if { ![$out isOutputSignal] || [$out getNet] eq "NULL" } { continue }
      set below [$out getNet]
      incr sinks [lbf_tree_sinks $below $partitions counts feeds]
      if { [dict get $feeds [$below getName]] } { set to_partition 1 }
    }
  }
  dict set counts [$net getName] $sinks
  dict set feeds [$net getName] $to_partition
  return $sinks
}

# Trunk nets of the clock that enters at port, found from the tree alone.
proc lbf_trunk_nets { port partitions } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } { return {} }
  set counts [dict create]
  set feeds [dict create]
  set total [lbf_tree_sinks [$bterm getNet] $partitions counts feeds]
  set trunk {}
  dict for {name sinks} $counts {
    if { [dict get $feeds $name] || 8 * $sinks >= $total } { lappend trunk [$block findNet $name] }
  }
  puts "Clock trunk $port: [llength $trunk] nets over $total sinks of this level"
  return $trunk
}

proc lbf_clock_trunk { port { partitions {} } } {
  set block [ord::get_db_block]
  if { [$block findNonDefaultRule lbf_trunk] eq "NULL" } {
    create_ndr -name lbf_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
  }
  set rule [$block findNonDefaultRule lbf_trunk]
  set trunk [lbf_trunk_nets $port $partitions]
  if { [llength $trunk] == 0 } { utl::error FLW 963 "no clock trunk found from port $port" }
  foreach net $trunk {
    $net setNonDefaultRule $rule
  }
  puts "Clock trunk $port: [llength $trunk] nets take lbf_trunk"
}
