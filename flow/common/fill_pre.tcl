# DIODES UNDER SUPPLY CONNECTORS
# Antenna repair can drop a diode under a Metal2 rail connector, where the detailed placer keeps
# no cell (DPL-0010, run f3), and the check after fill then stops the flow. Such a diode is
# legalized again and its net routed afresh.
set block [ord::get_db_block]
set connectors {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal2" } { continue }
      lappend connectors [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

set moved {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_ANTENNACELL" } { continue }
  set box [$inst getBBox]
  foreach connector $connectors {
    lassign $connector x0 y0 x1 y1
    if { $x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax] } {
      lappend moved $inst
      break
    }
  }
}
puts "Diodes under supply connectors: [llength $moved]"

# The global routing settings serve the reroutes of this stage: the diodes' nets and any net that
# the routing left open.
source [file join [file dirname [info script]] route_pre.tcl]
source [file join [file dirname [info script]] open_nets.tcl]

# The padding from the routing hook is for legalization only: the check after fill reads it too,
# and would hold the cells that repair placed without it.
proc lbf_fill_unpad { } {
  set_placement_padding -global -left 0 -right 0
  foreach master $::lbf_padded_masters {
    if { [[ord::get_db] findMaster $master] ne "NULL" } {
      set_placement_padding -masters $master -left 0 -right 0
    }
  }
}

if { [llength $moved] > 0 } {
  set ruled [lbf_lift_rules]
  global_route -start_incremental

  # Only the diodes move: every other cell is held FIRM while they are legalized.
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0 } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  lbf_fill_unpad

  foreach inst $moved {
    puts "  [$inst getName] now at [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } { continue }
      if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental
  lbf_restore_rules $ruled

  # The router stops after 8 iterations. On the top, markers that it cannot clear kept it going
  # for all 64, at up to 15 minutes each (run t8), while the new diodes' nets were clean by the
  # third.
  lbf_route_keeping_port_wires $::env(REPORTS_DIR)/5_3_fill_eco_drc.rpt -droute_end_iter 8 -verbose 1
} else {
  lbf_fill_unpad
}

# Every net of the routed database must be joined before fill, whichever route left it open.
lbf_route_open_nets $::env(RESULTS_DIR)/open_check $::env(REPORTS_DIR)/5_3_fill_open_drc.rpt
check_antennas
check_placement
