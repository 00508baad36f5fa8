# REGISTERS AT THE FOCAL PINS
# place_pre.tcl fixed them through global placement; the legalizer may move them again.
if { [info exists ::lbf_pin_registers] } {
  foreach flop $::lbf_pin_registers { $flop setPlacementStatus PLACED }
  puts "Registers at the focal pins released: [llength $::lbf_pin_registers]"
}

# DIODES AT THE INPUT PINS
# The flow's port buffering moves every load of an input to its buffer's output, the diode too,
# so each diode that place_pre.tcl set under a pin goes back onto the pin's own net.
if { [info exists ::lbf_input_diodes] } {
  dict for {diode bterm} $::lbf_input_diodes {
    set iterm [$diode findITerm A]
    $iterm disconnect
    $iterm connect [$bterm getNet]
  }
  puts "Input diodes joined to their pins' nets: [dict size $::lbf_input_diodes]"
}

# MACRO PORT FLOPS
# Each flop that drives a macro input or takes a macro output is moved under its pin, into the
# strip that macro_place.tcl kept free of other cells. The strip's blockage is lifted so that the
# legalizer can take them there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round(4.0 * $dbu) }]
set strip [expr { round(20.0 * $dbu) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set strips {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  lappend strips [list $inst [expr { [lindex [$inst getLocation] 1] - $halo }]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach entry $strips {
    lassign $entry inst top
    if { [$box yMax] == $top && [$box getDY] == $strip } {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}

set moved 0
foreach entry $strips {
  lassign $entry inst top
  set rows [expr { int(($strip - $halo) / $row_height) }]
  set slot 0
  foreach iterm [lsort -command {apply {{a b} {
      expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }}} [$inst getITerms]] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 3 } { continue }
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if { $flop eq $inst || ![regexp {^sg13g2_s?df} [[$flop getMaster] getName]] } { continue }
      if { [[$other getMTerm] getName] ni {D Q} } { continue }
      set x [expr { [[$iterm getBBox] xMin] - [[$flop getMaster] getWidth] / 2 }]
      set y [expr { $top - $halo - (1 + $slot % $rows) * $row_height }]
      $flop setLocation $x $y
      incr slot
      incr moved
    }
  }
}
puts "Macro port flops moved under their pins: $moved"

if { ![info exists ::lbf_port_flops_only] } { source flow/lbf_group/scan.tcl }
