# GROUP_RESULTS names the flow's results folder and GROUP_CONFIG the flow settings. CHECK_EDIT
# names an optional script that alters the loaded database first.
set results $::env(GROUP_RESULTS)
set config $::env(GROUP_CONFIG)
set odb [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_3_place_gp.odb" }]
set faults 0
set pitch 1.68
set clear 0.31

proc fault { message } {
  puts "FAIL $message"
  incr ::faults
}

proc near { value step } {
  set ratio [expr { $value / $step }]
  return [expr { abs($ratio - round($ratio)) < 1e-6 }]
}

# SETTINGS
set settings {}
set stream [open $config]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } { dict set settings $name $value }
}
close $stream
proc setting { name } {
  if { ![dict exists $::settings $name] } { fault "setting $name is missing"; return "" }
  return [dict get $::settings $name]
}

lassign [setting DIE_AREA] die_lx die_ly die_ux die_uy
lassign [setting CORE_AREA] core_lx core_ly core_ux core_uy
set die_height [expr { $die_uy - $die_ly }]
if { ![near $die_ly $pitch] || ![near $die_height $pitch] } {
  fault "die origin $die_ly and height $die_height must both be multiples of $pitch um"
}
set aspect [expr { ($core_ux - $core_lx) / ($core_uy - $core_ly) }]
if { abs($aspect - 1.5) > 0.05 } { fault [format "core aspect ratio %.3f, 3:2 wanted" $aspect] }
if { [setting MIN_ROUTING_LAYER] ne "Metal2" || [setting MAX_ROUTING_LAYER] ne "Metal5" } {
  fault "signal routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], Metal2 to Metal5 wanted"
}
if { [setting CTS_CLUSTER_SIZE] eq "" || [setting CTS_CLUSTER_SIZE] > 8 } { fault "CTS_CLUSTER_SIZE above the fanout limit of 8" }
if { [setting CTS_BUF_DISTANCE] eq "" } { fault "CTS_BUF_DISTANCE is not set" }
foreach cell [setting FILL_CELLS] {
  if { [string match *decap* $cell] } { fault "fill cell $cell is a decap" }
}
if { [setting SKIP_CTS_REPAIR_TIMING] ne "1" || [setting POST_CTS_TCL] eq "" } {
  fault "timing repair after the tree must run in POST_CTS_TCL with the constraints read again"
}

# DATABASE
read_db $odb
if { [info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne "" } { source $::env(CHECK_EDIT) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } { return [expr { $value / double($::dbu) }] }

foreach {name box lx ly ux uy} [list die $die $die_lx $die_ly $die_ux $die_uy core $core $core_lx $core_ly $core_ux $core_uy] {
  foreach {got want} [list [um [$box xMin]] $lx [um [$box yMin]] $ly [um [$box xMax]] $ux] {
    if { abs($got - $want) > 0.005 } { fault "$name edge at $got um, settings give $want um" }
  }
  if { abs([um [$box yMax]] - $uy) > 3.78 } { fault "$name top at [um [$box yMax]] um, settings give $uy um" }
}

# UTILIZATION
# Cells without fill, decap and tap, plus macros, over the core. Before the tree and the repairs
# that follow, 40 to 52% leaves room for their growth to the routed target of 52%.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] && ![string match *decap* [$master getName]] && [$master getType] ne "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "Cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area $utilization]
if { $utilization < 40.0 || $utilization > 52.0 } {
  fault [format "utilization %.1f%% outside 40 to 52%% at placement" $utilization]
}

# MACROS AND KEEP-OUTS
# Three macros in R0 with their pins (south edges) facing the logic: the two fetched-burst macros
# side by side on the north edge, the staging macro at least 100 um above the south edge. A
# channel of at least 40 um under each, no row within 4 um of a macro, and each macro's port
# flops in the 24 um under its pins.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
if { [llength $macros] != 3 } { fault "[llength $macros] macros, three expected" }
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getOrient] ne "R0" } { fault "macro [$inst getName] in [$inst getOrient], R0 expected" }
  if { [string match u_store.* [$inst getName]] } {
    if { [um [$core yMax]] - [um [$box yMax]] > 1.68 } { fault "macro [$inst getName] is not on the north edge" }
  } elseif { [um [$box yMin]] - [um [$core yMin]] < 100.0 } {
    fault "macro [$inst getName] is less than 100 um above the south edge"
  }
  foreach other $macros {
    if { $other eq $inst } { continue }
    set obox [$other getBBox]
    set overlap_x [expr { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] }]
    set below [expr { [$box yMin] - [$obox yMax] }]
    if { $overlap_x && $below >= 0 && [um $below] < 40.0 } {
      fault [format "channel of %.2f um under macro %s" [um $below] [$inst getName]]
    }
    if { $overlap_x && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      fault "macros [$inst getName] and [$other getName] overlap"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 3 } { continue }
    foreach port [$net getITerms] {
      set flop [$port getInst]
      if { $flop eq $inst || ![regexp {^sg13g2_s?df} [[$flop getMaster] getName]] } { continue }
      if { [[$port getMTerm] getName] ni {D Q} } { continue }
      set fbox [$flop getBBox]
      if { [$fbox yMax] > [$box yMin] || [um [$box yMin]] - [um [$fbox yMin]] > 24.0 ||
           [$fbox xMax] < [$box xMin] || [$fbox xMin] > [$box xMax] } {
        fault "port flop [$flop getName] of macro [$inst getName] is not under its pins"
      }
    }
  }
  set keepout [expr { round(4.0 * $dbu) - 1 }]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if { [$rbox xMin] < [$box xMax] + $keepout && [$box xMin] - $keepout < [$rbox xMax] &&
         [$rbox yMin] < [$box yMax] + $keepout && [$box yMin] - $keepout < [$rbox yMax] } {
      fault "row [$row getName] within 4 um of macro [$inst getName]"
      break
    }
  }
}

# DIODES AT THE INPUT PINS
# Every signal input but the clock has a diode on its net in the first LBF_INPUT_DIODE_ROWS rows,
# within 6 um of its pin in x.
set diode_rows [setting LBF_INPUT_DIODE_ROWS]
if { $diode_rows eq "" || $diode_rows < 1 } { fault "LBF_INPUT_DIODE_ROWS is '$diode_rows', not a row count"; set diode_rows 0 }
set without {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" } {
    continue
  }
  set pbox [$bterm getBBox]
  set found 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] ne "CORE_ANTENNACELL" } { continue }
    set ibox [$inst getBBox]
    set dx [um [expr { abs(([$ibox xMin] + [$ibox xMax]) / 2 - ([$pbox xMin] + [$pbox xMax]) / 2) }]]
    set dy [um [expr { [$ibox yMin] - [$core yMin] }]]
    if { $dx <= 6.0 && $dy < $diode_rows * 3.78 - 0.01 } { set found 1; break }
  }
  if { !$found } { lappend without [$bterm getName] }
}
if { [llength $without] } {
  fault "[llength $without] input pins without a diode under them: [lrange $without 0 9]"
}

# FOCAL REGISTERS
# The first register behind each focal-index pin and the last before each focal-point pin stand
# in the band of 16 rows above the diode rows, within 60 um of the pin in x. After the placer's
# repairs up to four gates may stand between pin and register.
source flow/lbf_group/pin_registers.tcl
set focal_ports [lbf_focal_ports $block]
if { [llength $focal_ports] != 249 } { fault "[llength $focal_ports] focal pins, 249 expected" }
foreach bterm $focal_ports {
  set flop [lbf_port_register $bterm 4]
  if { $flop eq "" } { fault "no register behind focal pin [$bterm getName]"; continue }
  set fbox [$flop getBBox]
  set pbox [$bterm getBBox]
  set dx [um [expr { abs(([$fbox xMin] + [$fbox xMax]) / 2 - ([$pbox xMin] + [$pbox xMax]) / 2) }]]
  set dy [um [expr { [$fbox yMin] - [$core yMin] }]]
  if { $dx > 60.0 || $dy > ($diode_rows + 15) * 3.78 + 0.01 } {
    fault [format "register %s of focal pin %s is %.1f um off in x and %.1f um above the edge" \
      [$flop getName] [$bterm getName] $dx $dy]
  }
}

# PINS
# All on the south edge, on Metal2 or Metal4. From the east: join, memory, then sample and
# focal, then the rest; the clock at the middle.
set groups {join {fidx_hit fidx_adv fidx_take} memory {freq_* rret_* wbst_* wdone_*}
  focal {smp_* fidx_delay* fout_*}}
set span {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } { fault "pin $name is not placed"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if { [$box yMin] != [$die yMin] } { fault "pin $name is not on the south edge"; continue }
  if { $layer ni {Metal2 Metal4} } { fault "pin $name on $layer" }
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  if { $name eq "clk" } {
    if { abs($x - [um [$die xMax]] / 2.0) > 5.0 } { fault "clk at x $x um, not at the middle of the edge" }
    continue
  }
  set group rest
  foreach {label patterns} $groups {
    foreach pattern $patterns { if { [string match $pattern $name] } { set group $label } }
  }
  if { ![dict exists $span $group] } { dict set span $group [list $x $x] }
  lassign [dict get $span $group] low high
  dict set span $group [list [expr { min($low, $x) }] [expr { max($high, $x) }]]
}
foreach {east west} {join memory memory focal focal rest} {
  if { [dict exists $span $east] && [dict exists $span $west] &&
       [lindex [dict get $span $east] 0] <= [lindex [dict get $span $west] 1] } {
    fault "$east pins do not all lie east of the $west pins"
  }
}

# SUPPLY LAYERS AND RESERVED TRACKS
# No TopMetal2, supply pins on TopMetal1, Metal5 on a 0.42 um pitch from the die origin, every
# reserved track blocked for the router and clear of supply shapes.
set tech [[ord::get_db] getTech]
set metal5 [$tech findLayer Metal5]
set tracks [$block findTrackGrid $metal5]
if { $tracks eq "NULL" } {
  fault "no Metal5 tracks"
} else {
  lassign [$tracks getGridPatternY 0] origin count step
  if { $step != round(0.42 * $dbu) || ($origin % round(0.42 * $dbu)) != 0 } {
    fault "Metal5 tracks at [um $origin] um every [um $step] um, 0.42 um from the die origin expected"
  }
}
set supply_pin_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set supply_pin_layers [[$box getTechLayer] getName] 1 }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layers {}
      if { [$sbox isVia] } {
        set via [$sbox getBlockVia]
        if { $via eq "NULL" } { set via [$sbox getTechVia] }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          lappend layers [list [[$box getTechLayer] getName] [expr { [$box yMin] + $vy }] [expr { [$box yMax] + $vy }]]
        }
      } else {
        lappend layers [list [[$sbox getTechLayer] getName] [$sbox yMin] [$sbox yMax]]
      }
      foreach item $layers {
        lassign $item layer low high
        if { $layer in {TopMetal2 TopVia2} } { fault "$net_name has a shape on $layer" }
        if { $layer ne "Metal5" } { continue }
        set first [expr { int(floor(([um $low] - $clear) / $pitch)) }]
        set last [expr { int(ceil(([um $high] + $clear) / $pitch)) }]
        for { set n $first } { $n <= $last } { incr n } {
          set centre [expr { $n * $pitch }]
          if { [um $low] < $centre + $clear - 1e-6 && [um $high] > $centre - $clear + 1e-6 } {
            fault [format "%s Metal5 shape at y %.3f to %.3f within %.2f um of the reserved track at %.2f" \
              $net_name [um $low] [um $high] $clear $centre]
            break
          }
        }
      }
    }
  }
}
if { [dict keys $supply_pin_layers] ne "TopMetal1" } { fault "supply pins on [dict keys $supply_pin_layers], TopMetal1 expected" }
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] ne "Metal5" } { continue }
  if { [$box xMin] > [$die xMin] || [$box xMax] < [$die xMax] } { continue }
  dict set blocked [expr { round(([$box yMin] + [$box yMax]) / 2.0 / ($pitch * $dbu)) }] 1
}
set reserved [expr { int(floor([um [$die yMax]] / $pitch)) + 1 }]
if { [dict size $blocked] < $reserved } { fault "[dict size $blocked] of $reserved reserved Metal5 tracks are blocked" }

# SCAN CHAINS
# Eight chains, each from scan_out back through the scan inputs to scan_in, covering every scan
# flop once, with lengths within one of each other.
set scan_flops 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } { incr scan_flops }
}
set seen {}
set lengths {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [expr { $bterm eq "NULL" ? "NULL" : [$bterm getNet] }]
  set length 0
  while { $net ne "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "NULL" } {
      if { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" && [[$block findBTerm "scan_in\[$chain\]"] getNet] eq $net } { break }
      fault "chain $chain ends on net [$net getName] without reaching scan_in\[$chain\]"
      break
    }
    set inst [$driver getInst]
    set scan_input [$inst findITerm SCD]
    if { $scan_input eq "NULL" } { fault "chain $chain passes [$inst getName], which is no scan flop"; break }
    if { [dict exists $seen [$inst getName]] } { fault "flop [$inst getName] is in two chains"; break }
    dict set seen [$inst getName] 1
    incr length
    set net [$scan_input getNet]
  }
  lappend lengths $length
}
puts "Scan chains: $lengths of $scan_flops scan flops"
if { [dict size $seen] != $scan_flops } { fault "[dict size $seen] of $scan_flops scan flops are in a chain" }
if { [llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 } {
  fault "chain lengths $lengths are not balanced"
}

if { $faults } {
  puts "FLOORPLAN CHECK FAILED: $faults faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
