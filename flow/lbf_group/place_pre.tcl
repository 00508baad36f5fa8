source flow/common/padding.tcl

# REGISTERS AT THE FOCAL PINS
# The first register behind each focal-index input and the last register before each focal-point
# output and the hit flag stand at their pins on the spine-facing edge, in a band of rows along it,
# fixed through global placement so that the placer builds the rest around them. In run f7 these
# registers lay 420 um from their pins on average (745 um at most): fidx_delay[107] used 2.2 ns of
# its budget inside the partition, fidx_hit missed its output budget by 0.018 ns behind three
# sg13g2_buf_16, and the top's paths into these pins missed by up to 1.28 ns (run t10), since the
# top's wire from the die's west edge gets what the partition leaves of the period.
# place_post.tcl releases them for legalization.
set block [ord::get_db_block]
set ::lbf_pin_registers {}

proc lbf_is_register { inst } {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# The register whose D input the port reaches through at most two gates (an input buffer and the
# load enable), or that drives the port through at most two gates.
proc lbf_port_register { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } { return "" }
  if { [$bterm getIoType] eq "INPUT" } {
    set front [list $net]
    for { set depth 0 } { $depth < 3 } { incr depth } {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } { continue }
          set inst [$iterm getInst]
          if { [lbf_is_register $inst] } {
            if { [[$iterm getMTerm] getName] eq "D" } { return $inst }
            continue
          }
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] ne "NULL" } { lappend next [$out getNet] }
          }
        }
      }
      set front $next
    }
  } else {
    for { set depth 0 } { $depth < 3 } { incr depth } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
      }
      if { $driver eq "" } { return "" }
      if { [lbf_is_register $driver] } { return $driver }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { lappend inputs [$iterm getNet] }
      }
      if { [llength $inputs] != 1 } { return "" }
      set net [lindex $inputs 0]
    }
  }
  return ""
}

set ports {}
foreach bterm [$block getBTerms] {
  if { [regexp {^(fidx_delay\[|fout_data\[|fout_valid$|fidx_hit$)} [$bterm getName]] } {
    lappend ports $bterm
  }
}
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
