# NETLIST, PIN LOADS AND SUPPLY STRAPS
# The supply netlist keeps every cell, since the antenna diodes, decaps and taps have devices that
# LVS sees. The pin file lists, for each signal pin, the instance pins on its net inside, and the
# supply file every supply wire on the supply pin layer.
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
write_verilog -include_pwr_gnd $::env(VIEWS_PG_VERILOG)

set stream [open $::env(VIEWS_PINS) w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      lappend loads "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]/[$iterm getIoType]"
    }
  }
  puts $stream "[$bterm getName] [$bterm getIoType] $loads"
}
close $stream

set microns [$block getDbUnitsPerMicron]
set stream [open $::env(VIEWS_SUPPLIES) w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(VIEWS_SUPPLY_LAYER)} continue
      puts $stream [format "%s %s %s %.3f %.3f %.3f %.3f" [$net getName] [$net getSigType] \
        $::env(VIEWS_SUPPLY_LAYER) {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {$value / double($microns)}}]]
    }
  }
}
close $stream
puts "pins written: [llength [$block getBTerms]] terminals"
