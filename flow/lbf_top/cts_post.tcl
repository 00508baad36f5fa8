# PENDING-TABLE CLOCKS
# Each SRAM clock pin joins the register tree at the nearest leaf buffer whose net still has room
# under the fanout limit of 8, and the stubs are then buffered like the rest of the tree.
set block [ord::get_db_block]
foreach entry $::lbf_sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [$block getNets] {
    if {![string match *_clk_regs [$net getName]] || [llength [$net getITerms]] > 8} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] findITerm SCD] ne "NULL"} { set leaf 1; break }
    }
    if {!$leaf} continue
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best eq ""} { utl::error FLW 950 "no net of the $root tree can take [[$iterm getInst] getName]" }
  $iterm connect [lindex $best 1]
  puts [format "Clock pin %s/%s joins %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[lindex $best 1] getName] [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
}
estimate_parasitics -placement
repair_clock_nets

source flow/common/clock_trunk.tcl
lbf_clock_trunk clk lbf_group

# TIMING REPAIR AFTER THE TREE
# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LBF_SDC)
estimate_parasitics -placement
source flow/common/repair_cells.tcl
repair_timing_helper

source flow/common/padding.tcl
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
