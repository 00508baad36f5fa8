source flow/common/padding.tcl

# REGISTERS AT THE FOCAL PINS
# The first register behind each focal-index input and the last register before each focal-point
# output stand at their pins on the spine-facing edge, in a band of rows along it, fixed through
# global placement so that the placer builds the rest around them. In run f7 these registers lay
# 420 um from their pins on average (745 um at most), fidx_delay[107] used 2.2 ns of its budget
# inside the partition, and the top's paths into these pins missed by up to 1.28 ns (run t10),
# since the top's wire from the die's west edge gets what the partition leaves of the period.
# The hit flag's register is left to the placer: its pin is 900 um east of the hit logic, and
# fixed there it missed by 0.29 ns from the index registers on the global route (first try of f8).
# place_post.tcl releases them for legalization.
set block [ord::get_db_block]
set ::lbf_pin_registers {}

source flow/lbf_group/pin_registers.tcl

set ports [lbf_focal_ports $block]
set ports [lsort -command {apply {{a b} {
  expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }}} $ports]

set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set row_orients [dict create]
foreach each [$block getRows] { dict set row_orients [lindex [$each getOrigin] 1] [$each getOrient] }
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
# Each register takes the row where it lands nearest its pin, at or right of the row's last
# register and its padding.
set rows 16
set free [lrepeat $rows [$core xMin]]
set missing {}
foreach bterm $ports {
  set flop [lbf_port_register $bterm]
  if { $flop eq "" } { lappend missing [$bterm getName]; continue }
  if { [lsearch -exact $::lbf_pin_registers $flop] >= 0 } { continue }
  set width [[$flop getMaster] getWidth]
  set pin_x [expr { ([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2 }]
  set want [expr { $pin_x - $width / 2 }]
  set best -1
  for { set r 0 } { $r < $rows } { incr r } {
    set x [expr { max($want, [lindex $free $r]) }]
    set x [expr { [$core xMin] + ($x - [$core xMin] + $site_width - 1) / $site_width * $site_width }]
    if { $best < 0 || abs($x - $want) < abs($best_x - $want) } { set best $r; set best_x $x }
  }
  set y [expr { [$core yMin] + $best * $row_height }]
  if { ![dict exists $row_orients $y] } { utl::error FLW 931 "no row at y [expr { $y / 1000.0 }] um" }
  $flop setOrient [dict get $row_orients $y]
  $flop setLocation $best_x $y
  $flop setPlacementStatus FIRM
  lset free $best [expr { $best_x + $width + 2 * $site_width }]
  lappend ::lbf_pin_registers $flop
}
if { [llength $missing] } {
  utl::error FLW 930 "no register found behind [llength $missing] focal pins: [lrange $missing 0 9]"
}
set worst 0
foreach flop $::lbf_pin_registers { set worst [expr { max($worst, [lindex [$flop getLocation] 1] - [$core yMin]) }] }
puts "Registers fixed at the focal pins: [llength $::lbf_pin_registers], up to [expr { $worst / 1000.0 }] um above the core's edge"
