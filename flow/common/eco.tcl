# INPUTS
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# ECO_RESUME=1 takes ECO_ODB as the routed database that an earlier ECO session wrote
# (6_0_eco_routed.odb) and goes on from its antenna rounds, so a stop after routing costs no new
# repair and routing.
set ::lbf_eco_resume [expr { [info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) }]

# The open clock net and the antenna net of the source run are routed afresh as well.
set reroute_nets {}
foreach name $::env(ECO_REROUTE_NETS) {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if { $net eq "NULL" } { utl::error FLW 941 "net $name to reroute is not in the design" }
  lappend reroute_nets [$net getName]
}

# Timing is read as sign-off reads it: the functional mode's SDC after the tree, and the
# parasitics that sign-off extracted from the source run, at its own corner scaling. The
# parasitics are read again after the SDC because its port budgets ask for arrivals first.
# Every corner that the session loads (CORNERS) is read, typical too, so that the hold repair sees
# the SRAM inputs' hold times at all three.
if { !$::lbf_eco_resume } {
  set spef_files [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef typ typ_1p20V_25C.spef]
  set corner_spefs [dict create]
  foreach corner $::env(CORNERS) { dict set corner_spefs $corner [dict get $spef_files $corner] }
  dict for {corner file} $corner_spefs {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$file
  }
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  dict for {corner file} $corner_spefs {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$file
  }
} else {
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING SETTINGS
# The global route of the ECO sees only the nets that lost their wires, among the routed ones.
# With the flow's adjustments it overflowed by 642 gcell edges around the macros, and by 20 with
# 0.3 on Metal2 and none above, which is left to the detailed router.
remove_fillers
source [file join [file dirname [info script]] route_pre.tcl]
# A level's own settings ahead of routing (the top lifts the rule on its clock port nets).
if { [info exists ::env(ECO_PRE_ROUTE_TCL)] && $::env(ECO_PRE_ROUTE_TCL) ne "" } {
  source $::env(ECO_PRE_ROUTE_TCL)
}
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc lbf_eco_report {stage} {
  puts "ECO $stage"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "  %s: setup %.3f ns, hold %.3f ns" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_tns -digits 2
  # The timer's own fanout count crashed here, so fanout is counted on the nets, diodes aside.
  set fanout 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } { continue }
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } { incr loads }
    }
    incr fanout [expr { $loads + [llength [$net getBTerms]] > 8 }]
  }
  puts "  max slew [sta::max_slew_violation_count], max capacitance [sta::max_capacitance_violation_count],\
    nets over fanout 8: $fanout"
}
if { !$::lbf_eco_resume } {
  lbf_eco_report "source run"

  # SNAPSHOT
  set before_insts [dict create]
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  proc lbf_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
  }
  set before_nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    dict set before_nets [$net getName] [lbf_net_pins $net]
  }

  # CLOCK SINKS ON TRUNK NETS
  # The tree builder left a few registers on nets above the leaves, where their clock pins see a
  # long trunk wire (427 ps at typical in run f4). Each is moved to the nearest leaf net below
  # that trunk that has room, so its latency becomes that of a leaf register.
  proc lbf_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set moved_sinks 0
  foreach pin [sta::all_registers -clock_pins] {
    if { [get_property $pin slew_max] < $::env(ECO_CLOCK_PIN_SLEW) } { continue }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [string match *lgcp* [$master getName]] } { continue }
    set trunk [$iterm getNet]
    set leaves {}
    foreach load [$trunk getITerms] {
      if { [$load isOutputSignal] || ![string match clkbuf_leaf_* [[$load getInst] getName]] } { continue }
      set leaf [[[$load getInst] findITerm X] getNet]
      if { [llength [$leaf getITerms]] <= 8 } { lappend leaves $leaf }
    }
    if { ![llength $leaves] } {
      puts "Clock sink [[$iterm getInst] getName] on [$trunk getName] has no leaf net with room"
      continue
    }
    lassign [lbf_centre $iterm] x y
    set nearest ""
    foreach leaf $leaves {
      foreach load [$leaf getITerms] {
        if { [$load isOutputSignal] } {
          lassign [lbf_centre $load] leaf_x leaf_y
          set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
        }
      }
      if { $nearest eq "" || $distance < $best } {
        set nearest $leaf
        set best $distance
      }
    }
    puts "Clock sink [[$iterm getInst] getName] moves from [$trunk getName] to [$nearest getName]"
    $iterm disconnect
    $iterm connect $nearest
    incr moved_sinks
  }
  puts "Clock sinks moved off trunk nets: $moved_sinks"

  # CLOCK FANOUT
  # A gated branch whose root buffer drives more than 8 buffers breaks the kit's fanout limit,
  # which holds on clocks too. The root is cloned beside itself on the same input, and the
  # loads are split by position, so both halves keep the branch's depth.
  set split_nets 0
  foreach root [$block getInsts] {
    if { ![string match clkbuf_* [$root getName]] } { continue }
    set net [[$root findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } { lappend loads $iterm }
    }
    if { [llength $loads] <= 8 } { continue }
    set input [[$root findITerm A] getNet]
    set clone [odb::dbInst_create $block [$root getMaster] [$root getName]_split]
    set clone_net [odb::dbNet_create $block [$net getName]_split]
    $clone_net setSigType [$net getSigType]
    if { [$net getNonDefaultRule] ne "NULL" } { $clone_net setNonDefaultRule [$net getNonDefaultRule] }
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $clone_net
    lassign [$root getLocation] root_x root_y
    $clone setOrient [$root getOrient]
    $clone setLocation $root_x $root_y
    $clone setPlacementStatus PLACED

    set xs [lmap load $loads { lindex [lbf_centre $load] 0 }]
    set ys [lmap load $loads { lindex [lbf_centre $load] 1 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
    set ranked [lsort -integer -index 0 [lmap load $loads { list [lindex [lbf_centre $load] $axis] $load }]]
    foreach entry [lrange $ranked [expr { [llength $ranked] / 2 }] end] {
      set load [lindex $entry 1]
      $load disconnect
      $load connect $clone_net
    }
    puts "Clock net [$net getName] split: [llength $loads] loads over [$root getName] and [$clone getName]"
    incr split_nets
  }
  puts "Clock nets split for fanout: $split_nets"

  # PORT BUFFERS
  # A few scan ports meet a flop directly. Each gets its own buffer beside the pin.
  proc lbf_meets_logic {net} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$master getType] eq "CORE_ANTENNACELL" } { continue }
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if { $cell eq "" || ![$cell is_buffer] } { return 1 }
    }
    return 0
  }
  set buffered_ports 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$bterm getName] eq "clk" } { continue }
    if { ![lbf_meets_logic $net] } { continue }
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location [list $x $y] \
      -buffer_name port_buffer_[regsub -all {\W} [$bterm getName] _]
    incr buffered_ports
  }
  puts "Ports buffered: $buffered_ports"

  # MACRO PIN BUFFERS
  # The SRAM pins face 80 um channels, and wires into them can be long and resistive (1.6 kohm to
  # one data input in run f4), which the resizer's own estimate does not see. Every SRAM pin over
  # its slew or capacitance limit at sign-off's parasitics gets a buffer just outside the macro,
  # in front of the pin.
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -max_count 1000000 -digits 4
  set text [sta::redirect_string_end]
  set macro_pins {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
    if { [[[[sta::sta_to_db_pin [get_pins $name]] getInst] getMaster] isBlock] } { lappend macro_pins $name }
  }
  set macro_pins [lsort -unique $macro_pins]
  set dbu [$block getDbUnitsPerMicron]
  set buffered_pins 0
  foreach name $macro_pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set macro_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    if { [$pin_box yMin] - [$macro_box yMin] > $dbu } {
      puts "Macro pin $name is not on the south edge and keeps its wire"
      continue
    }
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
    set y [expr { [$macro_box yMin] / double($dbu) - 3.0 }]
    set net [get_nets -of_objects [get_pins $name]]
    incr buffered_pins
    if { [$iterm isOutputSignal] } {
      insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list $x $y] -buffer_name macro_buffer_$buffered_pins
    } else {
      insert_buffer -net $net -load_pins [get_pins $name] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
        -buffer_name macro_buffer_$buffered_pins
    }
  }
  puts "Macro pins buffered: $buffered_pins of [llength $macro_pins]"
  lbf_eco_report "after clock and port edits"

  # REPAIR
  # Routed wires here carry several times their estimated capacitance (0.53 pF against about
  # 0.14 pF on one net of run f4), so long nets are split before they reach their limits.
  repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
  lbf_eco_report "after repair_design"

  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  lbf_eco_report "after setup repair"

  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  lbf_eco_report "after hold repair"

  # LEGALIZATION
  # Cells that kept their master and place are locked, so only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_insts $name] } { continue }
    if { [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName] } { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # The padding serves legalization only. The placement check reads it too, and would flag the
  # cells that earlier repairs placed without it.
  set_placement_padding -global -left 0 -right 0
  foreach master $::lbf_padded_masters {
    if { [[ord::get_db] findMaster $master] ne "NULL" } {
      set_placement_padding -masters $master -left 0 -right 0
    }
  }
  check_placement -verbose

  # NETS TO ROUTE AGAIN
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $before_insts $name] && [dict get $before_insts $name] eq $now } { continue }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set name [$net getName]
    if { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lbf_net_pins $net] } {
      dict set touched $name 1
    }
  }
  foreach name $reroute_nets { dict set touched $name 1 }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net isSpecial] } { continue }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Nets to route again: [dict size $touched], wires destroyed: $destroyed"
  write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
  # The incremental global router had not finished after 10 minutes on the 3,343 nets of this ECO.
  # A plain global route takes about a minute: it routes only the nets without wires and leaves
  # the others to the detailed router as they are.
  global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
  global_connect
} else {
  # The antenna repair reroutes its diodes with the global router, which needs its own routes.
  global_route -congestion_iterations 30 -allow_congestion
}

# DETAILED ROUTING
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched.
# That net's wire is destroyed and the router run again, once per such stop.
proc lbf_detailed_route {report {iterations {}}} {
  set limit [expr { $iterations eq "" ? {} : [list -droute_end_iter $iterations] }]
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if { ![catch { detailed_route -output_drc $report -verbose 1 {*}$limit } message] } {
      return
    }
    if { $attempt > 3 || ![string match *DRT-1231* $message] } { error $message }
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    set cleared 0
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL" } { continue }
      puts "DRT-1231 on $pin: wire of [[$iterm getNet] getName] destroyed"
      odb::dbWire_destroy [[$iterm getNet] getWire]
      incr cleared
    }
    if { !$cleared } { error $message }
  }
}

# Antenna repair stopped in its incremental global routing on nets under non-default rules
# (GRT-0183, run f4), so the rules are lifted for each round of diodes and given back before
# the router runs. The wires of nets that gained a diode, and of routed neighbours that the
# diodes' legalization shifted, are destroyed so that those nets are routed again and not left
# open. The incremental route of the diodes marks guides in the congested gcells, and the router
# then refuses every guide (DRT-0352). Those guides are made again unmarked, as the global route
# of the ECO left them.
# Antenna repair can drop a diode under a Metal2 rail connector, where the detailed placer keeps
# no cell, and the placement check after fill then stops the run (DPL-0010 and DPL-0033, run
# t8eco). Such diodes are legalized again at once, with every other cell held, so their nets are
# routed with the rest of the round.
proc lbf_diodes_off_connectors {} {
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
  set moved [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_ANTENNACELL" } { continue }
    set box [$inst getBBox]
    foreach connector $connectors {
      lassign $connector x0 y0 x1 y1
      if { $x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax] } {
        dict set moved $inst 1
        break
      }
    }
  }
  puts "Diodes under supply connectors: [dict size $moved]"
  if { [dict size $moved] == 0 } { return }
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved $inst] } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

proc lbf_repair_antennas {} {
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] { dict set places $inst [$inst getLocation] }
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" } {
      lappend ruled [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  set inserted [repair_antennas]
  foreach pair $ruled {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }

  lbf_diodes_off_connectors

  set shifted 0
  foreach inst [$block getInsts] {
    if { [dict exists $places $inst] && [$inst getLocation] eq [dict get $places $inst] } { continue }
    incr shifted
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
    }
  }
  puts "Cells added or shifted by antenna repair: $shifted"

  set unmarked 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if { ![$guide isCongested] } { continue }
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr unmarked
    }
  }
  puts "Congested guides made again: $unmarked"
  return $inserted
}

# The global route of the ECO leaves its guides unmarked (-allow_congestion), and the routed
# wires give the antenna check its real lengths, so the first diodes go in after routing.
if { !$::lbf_eco_resume } {
  lbf_detailed_route $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
}
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  lbf_repair_antennas
  # The diodes' nets are clean within a few iterations; markers left elsewhere kept the partition's
  # first routing going for all 64 (run f4eco), so ECO_ANTENNA_ITERATIONS may cap these rounds.
  lbf_detailed_route $::env(REPORTS_DIR)/6_0_eco_drc_antenna_$round.rpt \
    [expr { [info exists ::env(ECO_ANTENNA_ITERATIONS)] ? $::env(ECO_ANTENNA_ITERATIONS) : "" }]
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# FILL AND OUTPUT
# The padding from the routing settings serves legalization only; the placement check after fill
# reads it too.
set_placement_padding -global -left 0 -right 0
foreach master $::lbf_padded_masters {
  if { [[ord::get_db] findMaster $master] ne "NULL" } {
    set_placement_padding -masters $master -left 0 -right 0
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if { ![design_is_routed] } { utl::error FLW 942 "the design has unrouted nets after the ECO" }

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
