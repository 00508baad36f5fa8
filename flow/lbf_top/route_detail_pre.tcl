# CLOCK PORT NETS
# The tree builder gives the root net of reg_clk its double-spacing rule, which the wire leaving the
# pin cannot keep to the pins one track either side: run t8, routed without this hook, ended
# detailed routing with Metal2 spacing markers there. The port nets of the clocks, except the clk
# trunk with its own rule, run under the default rule.
foreach name {clk reg_clk} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { utl::error FLW 911 "clock port net $name not found" }
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] eq "lbf_trunk"} continue
  puts "clock port net $name: rule [$rule getName] lifted"
  $net setNonDefaultRule NULL
}
