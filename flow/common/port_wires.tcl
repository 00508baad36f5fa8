# PORT NETS AROUND AN ECO ROUTE
# The router's ECO passes dropped the pin segment of the clock port net on its trunk rule, which
# left clk open (runs f4eco and f6, in the fill stage's reroute, with the rules lifted or not). The
# wires of the port nets under a rule are kept aside and put back after the ECO route.
proc lbf_save_port_wires { } {
  set block [ord::get_db_block]
  set saved {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" } { continue }
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend saved [list $net $copy]
  }
  puts "Port net wires kept aside: [llength $saved]"
  return $saved
}

proc lbf_same_wire { wire copy } {
  if { [$wire length] != [$copy length] } { return 0 }
  for {set index 0} {$index < [$wire length]} {incr index} {
    if { [$wire getOpcode $index] != [$copy getOpcode $index] || [$wire getData $index] != [$copy getData $index] } {
      return 0
    }
  }
  return 1
}

# A wire is put back only where the router rewrote it, and the nets put back are returned. The
# router's own wire of each is kept aside in turn, for lbf_settle_port_wires.
proc lbf_restore_port_wires { saved } {
  lbf_settle_port_wires {}
  set restored {}
  foreach pair $saved {
    lassign $pair net copy
    set wire [$net getWire]
    if { $wire ne "NULL" && [lbf_same_wire $wire $copy] } {
      odb::dbWire_destroy $copy
      continue
    }
    if { $wire ne "NULL" } {
      set router [odb::dbWire_create [ord::get_db_block]]
      $router append $wire
      lappend ::lbf_router_port_wires [list $net $router]
      odb::dbWire_destroy $wire
    }
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
    lappend restored $net
  }
  if { [llength $restored] } { puts "Port net wires put back: [join [lmap net $restored { $net getName }]]" }
  return $restored
}

# Where a wire put back meets other nets, the router's own wire of the net is used instead. The
# router rewrites the port net again on every pass, so rerouting the nets that it meets moves them
# back onto the same place (clk and g_window[2].u_window.tag[9] in four attempts of run floweco).
# A router's wire that leaves the net open is found by the extraction that follows every route.
proc lbf_settle_port_wires { faults } {
  foreach pair $::lbf_router_port_wires {
    lassign $pair net router
    if { [llength $faults] } {
      odb::dbWire_destroy [$net getWire]
      [odb::dbWire_create $net] append $router
      puts "Router's own wire kept: [$net getName]"
    }
    odb::dbWire_destroy $router
  }
  set ::lbf_router_port_wires {}
}
set ::lbf_router_port_wires {}

# CHECK OF THE WIRES PUT BACK
# A wire put back runs where the router may since have placed other nets, which its own markers
# do not show (a Metal4 short between clk and g_window[2].u_window.tag[9] at sign-off). The
# router's checker reads the box of the wires put back, and the nets that meet them are returned.
# It runs in a session of its own, because in the router's session it reads the router's copy of
# the wires and not the ones put back. A marker between port nets alone stops the stage, since
# rerouting neither would clear it.
proc lbf_port_wire_faults { restored report } {
  file delete $report
  if { ![llength $restored] } { return {} }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  set decoder [odb::new_dbWireDecoder]
  foreach net $restored {
    $decoder begin [$net getWire]
    while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      if { $op == $::odb::dbWireDecoder_POINT } {
        lassign [$decoder getPoint] x y
      } elseif { $op == $::odb::dbWireDecoder_POINT_EXT } {
        lassign [$decoder getPoint_ext] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
  }
  odb::delete_dbWireDecoder $decoder
  # 2 um around the centre lines takes in the widest trunk wire, its vias and their spacing.
  set margin [expr { 2 * $dbu }]
  set box [list [expr { [tcl::mathfunc::min {*}$xs] - $margin }] [expr { [tcl::mathfunc::min {*}$ys] - $margin }] \
                [expr { [tcl::mathfunc::max {*}$xs] + $margin }] [expr { [tcl::mathfunc::max {*}$ys] + $margin }]]
  set odb [file rootname $report]_drc.odb
  set log [file rootname $report]_drc.log
  write_db $odb
  if { [catch { exec env CHECK_ODB=$odb CHECK_BOX=$box CHECK_REPORT=$report \
                  openroad -no_splash -threads $::env(NUM_CORES) -exit $::lbf_port_wire_check >& $log } message] } {
    utl::error FLW 974 "the check of the port wires put back stopped ($message), see $log"
  }
  file delete $odb
  set stream [open $log]
  set finished [regexp -line {^PORT WIRE DRC FINISHED$} [read $stream]]
  close $stream
  if { !$finished || ![file exists $report] } { utl::error FLW 977 "the check of the port wires put back did not finish, see $log" }
  set stream [open $report]
  set text [read $stream]
  close $stream
  # Only markers between a wire put back and another net count. Others in the box, and those of
  # a port wire alone, are left to sign-off's routing check.
  set ports [lmap net $restored { $net getName }]
  set markers 0
  set names {}
  foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set sources [lsort -unique [lmap {line name} [regexp -all -inline {net:(\S+)} $marker] { set name }]]
    set others [lmap name $sources { expr { $name in [list VDD VSS {*}$ports] ? [continue] : $name } }]
    if { [llength $others] == [llength $sources] || [llength $sources] < 2 } { continue }
    incr markers
    if { ![llength $others] } { utl::error FLW 975 "a port wire put back meets a supply or another port wire, see $report" }
    lappend names {*}$others
  }
  set names [lsort -unique $names]
  puts "Port wires put back: $markers markers on them, nets against them: [llength $names]"
  return $names
}

# A detailed route that keeps the port wires, for the flow's reroutes after routing.
proc lbf_route_keeping_port_wires { report args } {
  set saved [lbf_save_port_wires]
  detailed_route -output_drc $report {*}$args
  lbf_settle_port_wires [lbf_port_wire_faults [lbf_restore_port_wires $saved] [file rootname $report]_port_wires.rpt]
}

set ::lbf_port_wire_check [file join [file dirname [file normalize [info script]]] port_wire_check.tcl]
