# BEFORE THE ELECTRICAL REPAIR AT PLACEMENT
source flow/common/repair_cells.tcl

# PARTITION OUTPUT BUFFERS
# A partition's output pin drives the top's wire directly, and its timing view charges the load to
# the partition's own output driver. In the placed t8 the west partitions' fout_data pins drove
# 0.2 pF of wire to the first top buffer: the view gave 4.08 ns from the clock to the pin against
# 3.21 ns unloaded, and the path to the east edge missed by 0.63 ns, the placed top's worst. Each
# partition output whose net reaches beyond the pin's neighbourhood gets a buffer just outside the
# partition's edge in front of the pin, and the repair that follows buffers the wire from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set near [expr { 60 * $dbu }]
set outside [expr { 4 * $dbu }]
set buffered 0
set kept 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "lbf_group" } { continue }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
    set pin [$iterm getBBox]
    set px [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set py [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set far [expr { [llength [$net getBTerms]] > 0 }]
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst } { continue }
      lassign [$other getAvgXY] found ox oy
      if { !$found || abs($ox - $px) + abs($oy - $py) > $near } { set far 1; break }
    }
    if { !$far } { incr kept; continue }
    # The pin lies on one edge of the partition; the buffer stands just beyond that edge.
    set edges [list \
      [list [expr { $py - [$box yMin] }] $px [expr { [$box yMin] - $outside }]] \
      [list [expr { [$box yMax] - $py }] $px [expr { [$box yMax] + $outside }]] \
      [list [expr { $px - [$box xMin] }] [expr { [$box xMin] - $outside }] $py] \
      [list [expr { [$box xMax] - $px }] [expr { [$box xMax] + $outside }] $py]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] gap x y
    if { $gap > $dbu } {
      utl::error FLW 940 "partition pin [$inst getName]/[[$iterm getMTerm] getName] is not on an edge"
    }
    incr buffered
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name partition_out_$buffered
  }
}
puts "placement: $buffered partition output pins buffered at the pin, $kept with their loads beside the pin"
if { $buffered == 0 } { utl::error FLW 941 "no partition output pin was buffered" }
