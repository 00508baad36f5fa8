# PORT NET NAMES
# Runs f6 and f7 buffered their output ports with the port's name left on the buffer's input net,
# so the netlist drove each such port twice and looped it into its buffer. The names are swapped
# on the final database; the layout does not change.
read_db $::env(NAMES_ODB)
set block [ord::get_db_block]
set swapped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || ![string match lbf_port_net_* [$net getName]] } { continue }
  set source [$block findNet [$bterm getName]]
  if { $source eq "NULL" || $source eq $net } { continue }
  $source rename lbf_port_source_[string range [$net getName] 13 end]
  $net rename [$bterm getName]
  incr swapped
}
puts "Port net names swapped: $swapped"
write_db $::env(NAMES_ODB)
