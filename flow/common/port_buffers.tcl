# PORT BUFFERS
# The scan chains are stitched after the flow has buffered the ports, so a chain's first and last
# flops met their scan ports with nothing between (run f5: five scan inputs, two scan outputs).
# Every signal port but the clock gets a buffer of its own next to its pin.
proc lbf_is_port_buffer { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [string match sg13g2_buf* [$master getName]] || [string match sg13g2_dlygate* [$master getName]] }]
}

proc lbf_buffer_ports { clock_port } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getName] eq $clock_port || [$bterm getSigType] ne "SIGNAL" } { continue }
    set net [$bterm getNet]
    if { $net eq "NULL" } { continue }
    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } { continue }
      if { [$iterm isOutputSignal] } { lappend drivers $iterm } else { lappend loads $iterm }
    }
    set input [expr { [$bterm getIoType] eq "INPUT" }]
    if { $input && ([llength $loads] == 0 || ([llength $loads] == 1 && [lbf_is_port_buffer [lindex $loads 0]])) } { continue }
    if { !$input && ([llength $drivers] != 1 || ([lbf_is_port_buffer [lindex $drivers 0]] && [llength $loads] == 0)) } { continue }

    # Buffer just inside the core next to the pin
    set box [$bterm getBBox]
    set x [expr { min(max([$box xCenter], [$core xMin]), [$core xMax] - round(5.0 * $dbu)) }]
    set y [expr { min(max([$box yCenter], [$core yMin]), [$core yMax] - round(5.0 * $dbu)) }]
    set buffer [odb::dbInst_create $block $master lbf_port_buf_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block lbf_port_net_$added]
    if { $input } {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      # The port keeps its net's name, so that the netlist writes no second driver onto the port.
      if { [$net getName] eq [$bterm getName] } {
        $net rename lbf_port_source_$added
        $inner rename [$bterm getName]
      }
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    }
    incr added
  }
  puts "Port buffers added: $added"
}
