source flow/common/padding.tcl
source flow/common/repair_cells.tcl

# FENCES AFTER GLOBAL PLACEMENT
# The detailed placer of this build crashes (signal 11 in placeGroups2) on any fenced group,
# with or without cells in it. The fences have placed every unit by then, so the groups and
# regions are removed here and the cells are legalized from where global placement left them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr members
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "placement: fence $name released with $members cells"
}

# LONG WIRES
# The flow's electrical repair left the wires from the west partitions' focal-sample pins to the
# east edge, 3.5 mm each, with one buffer at the west end and 3.5 ns of slew at the pin (run t7).
# Every wire is held to 1,400 um here, just under the length below which the resizer reports that
# buffering adds delay (1,471 um, RSZ-0065).
estimate_parasitics -placement
repair_design -max_wire_length 1400 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# SETUP REPAIR
# Timing is repaired here, ahead of legalization, so that the placed database is the repaired one.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
