# TOP GEOMETRY
# Sizes come from the die, the core and the partition's abstract, so a new partition outline moves everything.
set ::top_block [ord::get_db_block]
set ::top_dbu [$::top_block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::top_dbu}] }
proc dbu {value} { return [expr {round($value * $::top_dbu)}] }

set die [$::top_block getDieArea]
set core [$::top_block getCoreArea]
set ::core_x0 [um [$core xMin]]
set ::core_y0 [um [$core yMin]]
set ::core_x1 [um [$core xMax]]
set ::core_y1 [um [$core yMax]]

set group_master [[ord::get_db] findMaster lbf_group]
set ::group_w [um [$group_master getWidth]]
set ::group_h [um [$group_master getHeight]]

# Partitions keep the core's west margin on the east side too. In y they stand on the first
# reserved-track line above the core's lower edge, with the same margin at the north edge. The
# arms lie between the partition columns and the spine between the rows.
set ::west_x $::core_x0
set ::east_x [expr {[um [$die xMax]] - $::core_x0 - $::group_w}]
set ::south_y [expr {ceil($::core_y0 / 1.68 - 1e-9) * 1.68}]
set ::north_y [expr {[um [$die yMax]] - $::south_y - $::group_h}]
set ::arm_x0 [expr {$::west_x + $::group_w}]
set ::arm_x1 $::east_x
set ::spine_y0 [expr {$::south_y + $::group_h}]
set ::spine_y1 $::north_y
set ::centre_x [expr {($::arm_x0 + $::arm_x1) / 2}]
set ::centre_y [expr {($::spine_y0 + $::spine_y1) / 2}]

# KEEP-OUTS
set ::group_keepout 10.0
set ::sram_keepout 20.0

# Units of each top region, by instance name, in order: an instance joins the first region that
# matches it. The pending-table macros stand at the east end of the spine (run t6 overflowed where
# the west partitions' write data passed them beside the centre), and their output register in the
# read steering sits in the channel between them. The write arbiter, the read steering and the
# spine stage of each AXI channel stand in the spine, where the partitions' burst pins are: in the
# north arm, the four partitions' write data (1,024 nets) crowded into the arm's mouth and global
# routing overflowed there (run t5). The north arm's fence covers its northern half, so that the
# edge slices stay beside their pins. The core reset's synchronizer stands in the spine, nearer the
# 8,000 registers and four partitions that it clears (run t6: -0.63 ns recovery at the top's flops
# and -1.57 ns to a partition's rst_n from the south arm).
set ::region_units {
  pending   {u_pending_table/* u_read_steer/table_q*}
  north_arm {u_axi_*}
  spine     {u_scheduler/* u_focal_join/* u_write_arb/* u_read_steer/* u_pipe_* u_rst_core/*}
  south_arm {u_reg_block/* u_reg_core/* u_rst_*}
}
