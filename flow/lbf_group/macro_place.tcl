# MACRO STACK
# The three SRAMs stand at the north edge of the core, flush with its east end, pins facing south
# to the logic. The two fetched-burst macros belong to one unit and the staging macro to another,
# which the first level of their instance paths tells apart. Each pin edge faces a channel of
# 80 um: with 44 um, global routing overflowed at the channels' mouths (run f1).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set channel 80.0
set strap_pitch 1.68
set site_width 0.48

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $sram_master } { lappend srams $inst }
}
if { [llength $srams] != 3 } {
  utl::error FLW 901 "Expected three $sram_master instances, found [llength $srams]"
}

set units {}
foreach inst $srams {
  dict lappend units [lindex [split [$inst getName] "./"] 0] $inst
}
set staging {}
set fetch {}
dict for {unit members} $units {
  if { [llength $members] == 1 } { lappend staging {*}$members } else { lappend fetch {*}$members }
}
if { [llength $staging] != 1 || [llength $fetch] != 2 } {
  utl::error FLW 902 "Cannot tell the staging macro from the fetched-burst macros by their units"
}
set fetch [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $fetch]

set master [[lindex $srams 0] getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

# Macro corners sit on the site grid in x and on the reserved-track pitch in y, so the macro
# straps fall between the reserved tracks.
set ::lbf_macro_grid [list $core_lx $site_width $strap_pitch]
proc lbf_site_x { x } {
  lassign $::lbf_macro_grid core_lx site_width
  return [expr { $core_lx + floor(($x - $core_lx) / $site_width) * $site_width }]
}
proc lbf_strap_y { y } {
  lassign $::lbf_macro_grid core_lx site_width strap_pitch
  return [expr { floor($y / $strap_pitch) * $strap_pitch }]
}
proc lbf_place_macro { inst x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient R0
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at (%.2f, %.2f) R0" [$inst getName] $x $y]
}

set plan $::env(LBF_MACRO_PLAN)
set channel_macros {}
if { $plan eq "stack" } {
  # One column at the middle of the north edge, so each channel opens at both ends.
  set x [lbf_site_x [expr { $core_lx + ($core_ux - $core_lx - $width) / 2.0 }]]
  set top $core_uy
  foreach inst [concat $staging $fetch] {
    set y [lbf_strap_y [expr { $top - $height }]]
    lbf_place_macro $inst $x $y
    set top [expr { $y - $channel }]
  }
  set channel_macros [lrange [concat $staging $fetch] 0 end-1]
} elseif { $plan eq "row" } {
  # The fetched-burst macros side by side along the north edge, their pins facing the windows, and
  # the staging macro low in the middle, facing the partition pins across a wide channel.
  set y [lbf_strap_y [expr { $core_uy - $height }]]
  lbf_place_macro [lindex $fetch 0] [lbf_site_x $core_lx] $y
  lbf_place_macro [lindex $fetch 1] [lbf_site_x [expr { $core_ux - $width }]] $y
  set x [expr { [info exists ::env(LBF_STAGING_X)] ? $::env(LBF_STAGING_X) : $core_lx + ($core_ux - $core_lx - $width) / 2.0 }]
  lbf_place_macro $staging [lbf_site_x $x] [lbf_strap_y $::env(LBF_STAGING_Y)]
} else {
  utl::error FLW 903 "LBF_MACRO_PLAN is $plan, stack or row expected"
}

# CHANNEL BLOCKAGES
# The placer filled the channels between stacked macros with window flops, whose nets then left
# through the channel's mouth and came back (run f5: a 242 um net routed over 2.2 mm). The
# channels are kept for routing. The strip under each macro's pins is blocked as well while the
# placer runs, and takes the macro's port flops after it (place_post.tcl).
set halo [expr { round(4.0 * $dbu) }]
set strip [expr { round(20.0 * $dbu) }]
foreach inst $srams {
  lassign [$inst getLocation] x_macro y_macro
  set x_lo [expr { $x_macro - $halo }]
  set x_hi [expr { $x_macro + [$master getWidth] + $halo }]
  odb::dbBlockage_create $block $x_lo [expr { $y_macro - $halo - $strip }] $x_hi [expr { $y_macro - $halo }]
  if { [lsearch $channel_macros $inst] >= 0 } {
    odb::dbBlockage_create $block $x_lo [expr { $y_macro - round($channel * $dbu) + $halo }] \
      $x_hi [expr { $y_macro - $halo - $strip }]
  }
}
