source [file dirname [info script]]/geometry.tcl

proc ports {patterns} {
  set names {}
  foreach bterm [$::top_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  if {![llength $names]} { utl::error FLW 906 "no port matches $patterns" }
  return $names
}

# MEMORY PORT
# The AXI pins are spread evenly over the north arm's edge, channel by channel from west to east,
# on Metal2 and Metal4 in turn. Placed by the pin placer, the 706 pins packed into 110 um at the
# arm's middle and left all of run t7's global-routing overflow there.
proc bit_order {names} {
  return [lsort -command {apply {{a b} {
    regexp {^(.*?)(\[([0-9]+)\])?$} $a -> base_a - bit_a
    regexp {^(.*?)(\[([0-9]+)\])?$} $b -> base_b - bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    if {$bit_a eq ""} { set bit_a -1 }
    if {$bit_b eq ""} { set bit_b -1 }
    return [expr {$bit_a - $bit_b}]
  }}} $names]
}
set axi_pins {}
foreach channel {w aw b ar r} {
  set axi_pins [concat $axi_pins [bit_order [ports [list m_axi_${channel}*]]]]
}
if {[llength $axi_pins] != [llength [ports {m_axi_*}]]} {
  utl::error FLW 910 "AXI pins by channel: [llength $axi_pins] of [llength [ports {m_axi_*}]]"
}
set axi_x0 [expr {$::arm_x0 + 15.0}]
set axi_step [expr {($::arm_x1 - 15.0 - $axi_x0) / ([llength $axi_pins] - 1)}]
set die_top [um [[$::top_block getDieArea] yMax]]
set index 0
foreach name $axi_pins {
  set x [expr {round(($axi_x0 + $index * $axi_step) / 0.48) * 0.48}]
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_top] -pin_size {0.2 0.8} -force_to_die_boundary
  incr index
}

# SAMPLES AND FOCAL INDICES
set_io_pin_constraint -pin_names [ports {smp* fidx*}] -region [format "left:%.2f-%.2f" $::spine_y0 $::spine_y1]

# FOCAL SAMPLES
# The pending-table macros stand at the east end of the spine, from 30 um above and below the
# centre line outward by one macro height each. The pins keep 20 um clear of that band, the valid
# and the upper half of the data above it, the lower half below.
set pending_h [um [[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getHeight]]
set band_y0 [expr {$::centre_y - 30.0 - $pending_h - 20.0}]
set band_y1 [expr {$::centre_y + 30.0 + $pending_h + 20.0}]
set fout_upper {}
set fout_lower {}
foreach name [ports {fout_*}] {
  if {[regexp {^fout_data\[([0-9]+)\]$} $name -> bit] && $bit < 224} {
    lappend fout_lower $name
  } else {
    lappend fout_upper $name
  }
}
set_io_pin_constraint -pin_names $fout_upper -region [format "right:%.2f-%.2f" $band_y1 $::spine_y1]
set_io_pin_constraint -pin_names $fout_lower -region [format "right:%.2f-%.2f" $::spine_y0 $band_y0]

# REGISTER PORT, CLOCKS, RESETS AND SCAN
set south [ports {clk rst_n reg_* scan_* test_mode}]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $::arm_x0 $::arm_x1]

# The placer needs fixed pins to start from, so the pins are placed here and again after the
# first global placement.
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks
