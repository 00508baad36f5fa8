# SRAM FLIGHT LINES
# Coordinates for flight_lines.py, which draws runs/lbf_group_sram_nets_<run>.png from them
# (make image-flight-lines). Lines start at an SRAM pin and end at each cell on its net. A port
# flop's other side is followed through buffers to the logic it meets, so that a repair tree shows
# where the data goes rather than its first buffer. Tie cells are left out.
read_db $::env(FLIGHT_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set stream [open $::env(FLIGHT_DUMP) w]

proc um { value } { return [format %.2f [expr { $value / $::dbu }]] }
proc centre { inst } {
  set box [$inst getBBox]
  return [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}
proc is_flop { inst } { return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] }
proc is_tie { inst } { return [string match sg13g2_tie* [[$inst getMaster] getName]] }
proc is_buffer { inst } { return [regexp {^sg13g2_(buf|dlygate|clkbuf)} [[$inst getMaster] getName]] }
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getNet] }
  }
  return "NULL"
}
proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { return [$iterm getNet] }
  }
  return "NULL"
}

# Loads of a net, through buffers
proc loads_of { net } {
  set found {}
  if { $net eq "NULL" } { return $found }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD" } { continue }
    set inst [$iterm getInst]
    if { [is_tie $inst] } { continue }
    if { [is_buffer $inst] } {
      lappend found {*}[loads_of [output_net $inst]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

# Driver of a net, back through buffers
proc driver_of { net } {
  while { $net ne "NULL" } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "NULL" || ![is_buffer $driver] } { return $driver }
    set net [input_net $driver]
  }
  return "NULL"
}

# Port flop behind an SRAM pin, through buffers
proc port_flop { net sram { seen {} } } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst eq $sram || [is_tie $inst] || $inst in $seen } { continue }
    if { [is_flop $inst] && [[$iterm getMTerm] getName] in {D Q} } { return [list $inst [[$iterm getMTerm] getName]] }
    if { [is_buffer $inst] } {
      set next [expr { [$iterm isOutputSignal] ? [input_net $inst] : [output_net $inst] }]
      if { $next eq "NULL" } { continue }
      set found [port_flop $next $sram [concat $seen $inst]]
      if { $found ne "" } { return $found }
    }
  }
  return ""
}

# DIE, MACROS AND PORTS
puts $stream "die [um [[$block getDieArea] xMin]] [um [[$block getDieArea] yMin]] [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]"
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set index 0
foreach sram $srams {
  set box [$sram getBBox]
  puts $stream "macro $index [string map {\\ {}} [$sram getName]] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  incr index
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } { continue }
  set box [$bterm getBBox]
  puts $stream "port [$bterm getName] [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [$box yMin]]"
}

# LINES
set index 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } { continue }
    set pin [string map {\\ {}} [[$iterm getMTerm] getName]]
    set box [$iterm getBBox]
    set pin_xy [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [$box yMin]]]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { $inst eq $sram || [is_tie $inst] } { continue }
      puts $stream [join [list pin $index $pin [string map {\\ {}} [$inst getName]] {*}$pin_xy {*}[centre $inst]]]
    }

    set found [port_flop $net $sram]
    if { $found eq "" } { continue }
    lassign $found flop side
    set flop_name [string map {\\ {}} [$flop getName]]
    if { $side eq "D" } {
      set far [loads_of [output_net $flop]]
    } else {
      set far [driver_of [[$flop findITerm D] getNet]]
      if { $far eq "NULL" } { set far {} }
    }
    foreach inst $far {
      puts $stream [join [list flop $index $pin $flop_name [string map {\\ {}} [$inst getName]] {*}[centre $flop] {*}[centre $inst]]]
    }
  }
  incr index
}
close $stream
