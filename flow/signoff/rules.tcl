set odb $::env(RULES_ODB)
if { ![file readable $odb] } {
  puts "FAIL $odb is missing"
  puts "CHECK FAILED"
  exit 1
}
read_db $odb
source flow/common/grid.tcl

set faults 0
proc fault { message } {
  puts "FAIL $message"
  incr ::faults
}

# Bad cases edit the database in this session only.
if { [info exists ::env(RULES_EDIT)] && $::env(RULES_EDIT) ne "" } {
  puts "editing the database with $::env(RULES_EDIT)"
  source $::env(RULES_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y0 [$die yMin]
set trunk_width [lbf_dbu $::env(RULES_TRUNK_WIDTH)]
set trunk_spacing [lbf_dbu $::env(RULES_TRUNK_SPACING)]
set trunk_layers $::env(RULES_TRUNK_LAYERS)
set pin_reach [lbf_dbu $::env(RULES_PIN_REACH)]
set tile [lbf_dbu 10.0]

proc um { value } { return [format %.3f [expr { double($value) / $::dbu }]] }
proc show { list } {
  foreach item [lrange $list 0 9] { puts "  $item" }
  if { [llength $list] > 10 } { puts "  ... [expr { [llength $list] - 10 }] more" }
}

# Boxes of one routed net: {layer xlo ylo xhi yhi segment}, via pads included.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc net_shapes { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } { return {} }
  set shapes {}
  $::path_iterator begin $wire
  while { [$::path_iterator getNextPath $::wire_path] } {
    while { [$::path_iterator getNextShape $::path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if { [$layer getType] ne "ROUTING" } { continue }
          lappend shapes [list [$layer getName] [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
            [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }] 0]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 1]
      }
    }
  }
  return $shapes
}

proc gap { a b } {
  lassign $a - ax0 ay0 ax1 ay1
  lassign $b - bx0 by0 bx1 by1
  set dx [expr { max(0, $bx0 - $ax1, $ax0 - $bx1) }]
  set dy [expr { max(0, $by0 - $ay1, $ay0 - $by1) }]
  return [expr { sqrt(double($dx) * $dx + double($dy) * $dy) }]
}

proc tiles { box grow } {
  lassign $box - x0 y0 x1 y1
  set keys {}
  for { set i [expr { ($x0 - $grow) / $::tile }] } { $i <= ($x1 + $grow) / $::tile } { incr i } {
    for { set j [expr { ($y0 - $grow) / $::tile }] } { $j <= ($y1 + $grow) / $::tile } { incr j } {
      lappend keys $i,$j
    }
  }
  return $keys
}

# CLOCK TRUNK
# The trunk is found from the clock tree as the flow's clock_trunk.tcl finds it, and each of its
# nets must carry the trunk rule. Nets that carry the rule elsewhere are held to its layers,
# width and spacing too. Segments off Metal4 and Metal5 are allowed only as the short access to a
# pin of the net: the piece must lie within RULES_PIN_REACH of that pin.
source flow/common/clock_trunk.tcl
set rule_name $::env(RULES_TRUNK_RULE)
set tree_trunk [lbf_trunk_nets $::env(RULES_CLOCK_PORT) $::env(RULES_PARTITIONS)]
if { [llength $tree_trunk] == 0 } { fault "no clock trunk found from port $::env(RULES_CLOCK_PORT)" }

set unruled {}
set trunk_nets {}
foreach net $tree_trunk {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" || [$rule getName] ne $rule_name } { lappend unruled [$net getName] }
  lappend trunk_nets $net
}
set ruled_elsewhere 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" || [$rule getName] ne $rule_name || $net in $tree_trunk } { continue }
  lappend trunk_nets $net
  incr ruled_elsewhere
}
puts "[llength $tree_trunk] trunk nets on the clock tree, [llength $unruled] without $rule_name;\
 $ruled_elsewhere more nets carry $rule_name"

set off_layer {}
set narrow {}
set trunk_boxes [dict create]
set trunk_segments 0
foreach net $trunk_nets {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
  foreach shape [net_shapes $net] {
    lassign $shape layer x0 y0 x1 y1 segment
    if { !$segment } { continue }
    set access 0
    foreach pin $pins {
      if { $x0 >= [$pin xMin] - $pin_reach && $x1 <= [$pin xMax] + $pin_reach &&
           $y0 >= [$pin yMin] - $pin_reach && $y1 <= [$pin yMax] + $pin_reach } {
        set access 1
        break
      }
    }
    if { $access } { continue }
    incr trunk_segments
    set where "[$net getName] $layer ([um $x0] [um $y0]) ([um $x1] [um $y1])"
    if { $layer ni $trunk_layers } {
      lappend off_layer $where
      continue
    }
    if { min($x1 - $x0, $y1 - $y0) < $trunk_width } { lappend narrow $where }
    foreach key [tiles $shape $trunk_spacing] {
      dict lappend trunk_boxes $layer,$key [list $net $shape]
    }
  }
}
puts "$trunk_segments trunk segments away from pins"

# ALL ROUTED SHAPES
# One pass over every net's wiring finds Metal5 shapes on the reserved tracks and other nets'
# shapes near trunk segments. Supply nets count through their special wires.
set reserved {}
set crowding {}
set wired_signals 0
proc check_shape { net shape } {
  lassign $shape layer x0 y0 x1 y1
  if { $layer eq "Metal5" && ![lbf_m5_clear [expr { $y0 - $::die_y0 }] [expr { $y1 - $::die_y0 }]] } {
    lappend ::reserved "[$net getName] ([um $x0] [um $y0]) ([um $x1] [um $y1])"
  }
  if { $layer ni $::trunk_layers } { return }
  foreach key [tiles $shape 0] {
    if { ![dict exists $::trunk_boxes $layer,$key] } { continue }
    foreach entry [dict get $::trunk_boxes $layer,$key] {
      lassign $entry trunk box
      if { $trunk eq $net } { continue }
      set distance [gap $shape $box]
      if { $distance < $::trunk_spacing } {
        dict set ::crowding "[$trunk getName]|[$net getName]|$layer" \
          "[$trunk getName] and [$net getName] on $layer [um $distance] um apart near ([um $x0] [um $y0])"
      }
    }
  }
}

foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          foreach box [lbf_via_m5_boxes $sbox] { check_shape $net [list Metal5 {*}$box] }
        } else {
          check_shape $net [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    continue
  }
  set shapes [net_shapes $net]
  if { [llength $shapes] } { incr wired_signals }
  foreach shape $shapes { check_shape $net $shape }
}
puts "$wired_signals routed signal nets"
if { $wired_signals == 0 } { fault "the database holds no routed signal wiring" }

if { [llength $reserved] } {
  fault "[llength $reserved] Metal5 shapes within $::lbf_reserved_clear um of a reserved track"
  show $reserved
}
if { [llength $unruled] } {
  fault "[llength $unruled] trunk nets without $rule_name"
  show $unruled
}
if { [llength $off_layer] } {
  fault "[llength $off_layer] trunk segments off [join $trunk_layers /]"
  show $off_layer
}
if { [llength $narrow] } {
  fault "[llength $narrow] trunk segments narrower than $::env(RULES_TRUNK_WIDTH) um"
  show $narrow
}
if { [dict size $crowding] } {
  fault "[dict size $crowding] shapes of other nets within $::env(RULES_TRUNK_SPACING) um of a trunk"
  show [dict values $crowding]
}

# CELL PADDING
# A cell with five or more signal pins needs one free site on each side. Fill and decap cells
# (LEF class CORE SPACER) may abut it, any other cell may not.
set ::lbf_padding_only 1
source flow/common/padding.tcl
set wide [dict create]
foreach master $::lbf_padded_masters { dict set wide $master 1 }
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master getType] eq "CORE_SPACER" } { continue }
  if { ![$inst isPlaced] } { continue }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [dict exists $wide [$master getName]]]
}
set crowded {}
set padded 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set previous {}
  foreach cell $cells {
    lassign $cell x0 x1 name is_wide
    if { $is_wide } { incr padded }
    if { [llength $previous] } {
      lassign $previous px0 px1 pname pwide
      if { ($is_wide || $pwide) && $x0 - $px1 < $site_width } {
        lappend crowded "$pname and $name at y [um $y], [um [expr { $x0 - $px1 }]] um apart"
      }
    }
    set previous $cell
  }
}
puts "$padded placed cells with five or more signal pins"
if { $padded == 0 } { fault "no placed cell needs padding" }
if { [llength $crowded] } {
  fault "[llength $crowded] padded cells with a logic cell closer than one site"
  show $crowded
}

puts "RESULT reserved [llength $reserved] trunk_rule [llength $unruled] trunk_layer [llength $off_layer] trunk_width [llength $narrow]\
 trunk_spacing [dict size $crowding] padding [llength $crowded]"
if { $faults } {
  puts "CHECK FAILED: $faults faults"
  exit 1
}
puts "CHECK PASSED"
