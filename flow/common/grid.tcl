# RESERVED METAL5 TRACKS
# Every fourth Metal5 track, at multiples of 1.68 um from the die origin, stays free for chip
# routing. A shape keeps clear when it stays 0.31 um from the track centre.
set ::lbf_reserved_pitch 1.68
set ::lbf_reserved_clear 0.31
set ::lbf_m5_strap 1.0

proc lbf_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Offset of a Metal5 strap so that it stands centred between two reserved tracks. pdngen counts
# offsets to the strap centre from the core edge for the core grid and from the macro edge for a
# macro grid.
proc lbf_m5_offset { grid extra } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if { $grid eq "core" } {
    set origin [expr { [[$block getCoreArea] yMin] / double($dbu) }]
  } else {
    set origin 0.0
  }
  set pitch $::lbf_reserved_pitch
  set centre [expr { $pitch / 2.0 }]
  set offset [expr { fmod($centre - fmod($origin, $pitch) + 2 * $pitch, $pitch) + $extra }]
  return [format %.3f $offset]
}

# 1 when the y extent of a Metal5 shape (dbu) keeps clear of every reserved track
proc lbf_m5_clear { y_lo y_hi } {
  set pitch [lbf_dbu $::lbf_reserved_pitch]
  set clear [lbf_dbu $::lbf_reserved_clear]
  set first [expr { int(floor(double($y_lo - $clear) / $pitch)) }]
  set last [expr { int(ceil(double($y_hi + $clear) / $pitch)) }]
  for { set n $first } { $n <= $last } { incr n } {
    set centre [expr { $n * $pitch }]
    if { $y_lo < $centre + $clear && $y_hi > $centre - $clear } { return 0 }
  }
  return 1
}

# Metal5 boxes of a special via, in absolute dbu
proc lbf_via_m5_boxes { sbox } {
  set boxes {}
  set via [$sbox getBlockVia]
  if { $via eq "NULL" } { set via [$sbox getTechVia] }
  lassign [$sbox getViaXY] vx vy
  foreach box [$via getBoxes] {
    if { [[$box getTechLayer] getName] eq "Metal5" } {
      lappend boxes [list [expr { [$box xMin] + $vx }] [expr { [$box yMin] + $vy }] \
        [expr { [$box xMax] + $vx }] [expr { [$box yMax] + $vy }]]
    }
  }
  return $boxes
}

# GRID REPAIR
# pdngen drops a via stack from every Metal1 rail to each TopMetal1 strap. A stack whose Metal5
# pad comes within 0.31 um of a reserved track is removed with its patches. Where a rail then
# crosses a strap without a stack, a Metal2 connector beside the strap joins it to the nearest
# same-net rail, two or four rows away, that keeps its stack. The connector stands on a Metal2
# track: 0.6 um from the strap's edge it fell between two tracks and left neither usable, and the
# router's reroute after the antenna diodes ended at 4 Metal2 spacing markers against one such
# connector at x = 740.80 um, beside a diode that had no other way out (runs f5 and f7).
proc lbf_repair_stacks { } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set metal2 [$tech findLayer Metal2]
  set tracks [$block findTrackGrid $metal2]
  if { $tracks eq "NULL" } { utl::error FLW 912 "no Metal2 tracks to place the grid's connectors on" }
  lassign [$tracks getGridPatternX 0] track_origin track_count track_step
  set via1 [$tech findVia Via1_XY]
  set reach [lbf_dbu 7.56]
  set gap [lbf_dbu 0.6]
  set half_wire [lbf_dbu 0.1]
  set end [lbf_dbu 0.145]
  set removed 0
  set connectors 0
  set floating 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set bad {}
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } { continue }
        foreach box [lbf_via_m5_boxes $sbox] {
          if { ![lbf_m5_clear [lindex $box 1] [lindex $box 3]] } {
            dict set bad [join [$sbox getViaXY] ,] 1
          }
        }
      }
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set centre [join [$sbox getViaXY] ,]
        } else {
          if { [[$sbox getTechLayer] getName] in {Metal1 TopMetal1} } { continue }
          set centre [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }],[expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
        }
        if { [dict exists $bad $centre] } {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }

      set stacks {}
      set rails {}
      set straps {}
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set via [$sbox getBlockVia]
          if { $via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1" } {
            dict set stacks [join [$sbox getViaXY] ,] 1
          }
          continue
        }
        switch -- [[$sbox getTechLayer] getName] {
          Metal1 { lappend rails [list [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }] [$sbox xMin] [$sbox xMax]] }
          TopMetal1 {
            lappend straps [list [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }] [$sbox yMin] [$sbox yMax] \
              [expr { ([$sbox xMax] - [$sbox xMin]) / 2 }]]
          }
        }
      }
      foreach rail $rails {
        lassign $rail y rail_lx rail_ux
        set joined 0
        foreach strap $straps {
          lassign $strap x strap_ly strap_uy half_strap
          if { $x < $rail_lx || $x > $rail_ux } { continue }
          if { $y < $strap_ly - 2 * $reach || $y > $strap_uy + 2 * $reach } { continue }
          if { [dict exists $stacks $x,$y] } { set joined 1; continue }
          set column [expr { $x + $half_strap + $gap }]
          set column [expr { $track_origin + int(ceil(double($column - $track_origin) / $track_step)) * $track_step }]
          foreach step {1 -1 2 -2} {
            set other [expr { $y + $step * $reach }]
            if { ![dict exists $stacks $x,$other] } { continue }
            odb::dbSBox_create $swire $metal2 [expr { $column - $half_wire }] [expr { min($y, $other) - $end }] \
              [expr { $column + $half_wire }] [expr { max($y, $other) + $end }] STRIPE
            odb::dbSBox_create $swire $via1 $column $y STRIPE
            odb::dbSBox_create $swire $via1 $column $other STRIPE
            incr connectors
            set joined 1
            break
          }
        }
        if { !$joined } {
          puts [format "Rail of %s at y %.3f from x %.3f to %.3f reaches no strap" $net_name \
            [expr { $y / 1000.0 }] [expr { $rail_lx / 1000.0 }] [expr { $rail_ux / 1000.0 }]]
          incr floating
        }
      }
    }
  }
  puts "Grid repair: $removed stack shapes removed, $connectors Metal2 connectors added"
  if { $floating } { utl::error FLW 911 "$floating Metal1 rails reach no TopMetal1 strap" }
}

# ROUTING BLOCKAGES
# A Metal5 obstruction of minimum wire width lies on every reserved track across the die, so the
# router keeps its spacing from the track centre.
proc lbf_block_reserved_tracks { } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer Metal5]
  set die [$block getDieArea]
  set pitch [lbf_dbu $::lbf_reserved_pitch]
  set half [expr { [$layer getWidth] / 2 }]
  set count 0
  for { set y [expr { int(ceil(double([$die yMin]) / $pitch)) * $pitch }] } { $y <= [$die yMax] } { incr y $pitch } {
    odb::dbObstruction_create $block $layer [$die xMin] [expr { max($y - $half, [$die yMin]) }] \
      [$die xMax] [expr { min($y + $half, [$die yMax]) }]
    incr count
  }
  puts "Reserved Metal5 tracks blocked: $count"
}

# GRID CHECKS
# Every Metal5 supply shape keeps clear of the reserved tracks, and each net passes
# check_power_grid, which finds rails that reach no supply pin.
proc lbf_check_grid { {placed 1} } {
  set block [ord::get_db_block]
  set faults 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set boxes [lbf_via_m5_boxes $sbox]
        } elseif { [[$sbox getTechLayer] getName] eq "Metal5" } {
          set boxes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        } else {
          continue
        }
        foreach box $boxes {
          if { ![lbf_m5_clear [lindex $box 1] [lindex $box 3]] } { incr faults }
        }
      }
    }
    if { $placed } { check_power_grid -net $net_name } else { check_power_grid -net $net_name -floorplanning }
  }
  if { $faults } { utl::error FLW 910 "$faults Metal5 supply shapes lie on reserved tracks" }
  puts "Grid check: supply nets connected, reserved tracks clear"
}
