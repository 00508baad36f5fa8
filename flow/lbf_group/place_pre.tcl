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
# DIODES AT THE INPUT PINS
# Each signal input but the clock gets a diode on the first LBF_INPUT_DIODE_ROWS rows under its
# pin, held there from global placement on, so that the router joins it on the pin's own wire
# before any gate. Diodes added after routing were legalized 20 um or more from 465 of 552 pins,
# since the edge rows were full of focal registers, and 82 then joined later than the first gate
# (run f8pin), which leaves the gate unguarded once the top's metal reaches the pin. Diodes may
# abut each other and keep 2 um from the grid's Metal2 connectors (f7's spacing markers). Up to
# 22 inputs share 20 um of the edge, on Metal2 and Metal4 pins at the same x.
set diode_rows $::env(LBF_INPUT_DIODE_ROWS)
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { round(6.0 * $dbu) }]
set taken {}
for { set r 0 } { $r < $diode_rows } { incr r } { lappend taken {} }
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal2" } { continue }
      for { set r 0 } { $r < $diode_rows } { incr r } {
        set y [expr { [$core yMin] + $r * $row_height }]
        if { [$sbox yMax] <= $y || [$sbox yMin] >= $y + $row_height } { continue }
        lset taken $r end+1 [list [expr { [$sbox xMin] - 2 * $dbu }] [expr { [$sbox xMax] + 2 * $dbu }]]
      }
    }
  }
}
set inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" } {
    continue
  }
  lappend inputs $bterm
}
set inputs [lsort -command {apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }}} $inputs]
set diodes 0
set unplaced {}
set ::lbf_input_diodes [dict create]
foreach bterm $inputs {
  set box [$bterm getBBox]
  set want [expr { ([$box xMin] + [$box xMax] - $diode_width) / 2 }]
  set want [expr { [$core xMin] + round(double($want - [$core xMin]) / $site_width) * $site_width }]
  set best ""
  for { set r 0 } { $r < $diode_rows } { incr r } {
    for { set shift 0 } { $shift <= $reach } { incr shift $site_width } {
      set clear 0
      foreach x [list [expr { $want - $shift }] [expr { $want + $shift }]] {
        set x0 $x
        set x1 [expr { $x + $diode_width }]
        if { $x0 < [$core xMin] || $x1 > [$core xMax] } { continue }
        set clear 1
        foreach span [lindex $taken $r] {
          if { [lindex $span 0] < $x1 && [lindex $span 1] > $x0 } { set clear 0; break }
        }
        if { $clear } { break }
      }
      if { $clear } {
        set cost [expr { $shift + 2 * $r * $site_width }]
        if { $best eq "" || $cost < [lindex $best 0] } { set best [list $cost $r $x] }
        break
      }
    }
  }
  if { $best eq "" } { lappend unplaced [$bterm getName]; continue }
  lassign $best -> r x
  set y [expr { [$core yMin] + $r * $row_height }]
  lset taken $r end+1 [list $x [expr { $x + $diode_width }]]
  incr diodes
  set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
  $diode setOrient [dict get $row_orients $y]
  $diode setLocation $x $y
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect [$bterm getNet]
  dict set ::lbf_input_diodes $diode $bterm
}
if { [llength $unplaced] } {
  utl::error FLW 934 "no diode site within 6 um of [llength $unplaced] input pins: [lrange $unplaced 0 9]"
}
puts "Input pins given a diode: $diodes on the first $diode_rows rows"

# Each register takes the row where it lands nearest its pin, at or right of the row's last
# register and its padding, above the diode rows.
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
  set y [expr { [$core yMin] + ($best + $diode_rows) * $row_height }]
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
