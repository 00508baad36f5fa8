# INPUTS
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The antenna repair names its diodes ANTENNA_<n> from a count of its own, and stops on a name that
# is taken (signal 11 in setDiodeLoc, run f5eco, once edits had removed diodes). The diodes in the
# database are renamed out of its way once, ahead of the session's first routing, because the
# detailed router looks its cells up by name again when it writes back (DRT-0297 after a rename
# between two runs). The rename waits until then because every parasitics file that the edits and
# repairs read still names the diodes as extracted (1,643 pins and nets not found otherwise).
proc lbf_rename_diodes {} {
  if { [info exists ::lbf_diodes_renamed] } { return }
  set ::lbf_diodes_renamed 0
  set session [clock seconds]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^ANTENNA_\d+$} [$inst getName]] } {
      $inst rename [$inst getName]_$session
      incr ::lbf_diodes_renamed
    }
  }
  puts "Diodes renamed: $::lbf_diodes_renamed"
}

set ::lbf_spef_names [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set ::lbf_work $::env(RESULTS_DIR)/eco_rounds
file mkdir $::lbf_work

# MACRO VIEWS
# ECO_MACRO_LEFS replaces macros' abstracts by views with the same outline, pins and obstructions
# and more detail (the partition's pins with their antenna areas, at the top), so that the layout
# is made with the view that sign-off compares it with. read_lef names its library after the file,
# and the database has one of that name already, so each view is read from a copy.
if { [info exists ::env(ECO_MACRO_LEFS)] } {
  foreach lef $::env(ECO_MACRO_LEFS) {
    set copy $::lbf_work/[file rootname [file tail $lef]]_view.lef
    file copy -force $lef $copy
    read_lef -library $copy
    set library [[ord::get_db] findLib [file rootname [file tail $copy]]]
    foreach master [$library getMasters] {
      set swapped 0
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] ne [$master getName] || [$inst getMaster] eq $master } { continue }
        if { ![$inst swapMaster $master] } { utl::error FLW 962 "[$inst getName] does not take the view $lef" }
        incr swapped
      }
      puts "Macro view [$master getName] from $lef: $swapped instances"
    }
  }
}

# Extracted nets are read reduced. The resizer estimates a net again wherever it finds no reduced
# model, and would replace the extraction of a net that it did not change.
proc lbf_read_parasitics {folder} {
  foreach corner $::env(CORNERS) {
    read_spef -reduce -corner $corner $folder/[dict get $::lbf_spef_names $corner].spef
  }
}

# The port budgets ask for arrivals, so the parasitics are read before the SDC and again after it.
lbf_read_parasitics $::env(ECO_SPEF_DIR)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
lbf_read_parasitics $::env(ECO_SPEF_DIR)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] repair_cells.tcl]
source [file join [file dirname [info script]] antenna_ratios.tcl]
source [file join [file dirname [info script]] port_wires.tcl]

# Estimates take the layer and wire values of the platform, scaled at each corner as sign-off scales
# its extracted capacitance (stage_setup.tcl, through repair_cells.tcl above).

# ROUTING SETTINGS
remove_fillers
source [file join [file dirname [info script]] route_pre.tcl]
# A level's own settings ahead of routing (the top lifts the rule on its clock port nets).
if { [info exists ::env(ECO_PRE_ROUTE_TCL)] && $::env(ECO_PRE_ROUTE_TCL) ne "" } {
  source $::env(ECO_PRE_ROUTE_TCL)
}
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# REPORTS
proc lbf_clock_slew {} {
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } { set worst $slew }
  }
  return $worst
}

proc lbf_fanout_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } { continue }
    set loads 0
    foreach bterm [$net getBTerms] { incr loads [expr { [$bterm getIoType] eq "OUTPUT" }] }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } { incr loads }
    }
    incr count [expr { $loads > 8 }]
  }
  return $count
}

proc lbf_report {stage} {
  set line "ECO $stage:"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.3f hold %.3f," $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  append line " slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
  append line " fanout [lbf_fanout_nets] clock-pin slew [format %.3f [lbf_clock_slew]]"
  puts $line
  report_tns -digits 3
  return $line
}

# SNAPSHOT
proc lbf_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc lbf_snapshot {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } { dict set nets [$net getName] [lbf_net_pins $net] }
  }
  return [list $insts $nets]
}

# Nets whose pins changed, appeared or moved since the snapshot.
proc lbf_touched {snapshot} {
  lassign $snapshot insts nets
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $insts $name] && [dict get $insts $name] eq $now } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } { dict set touched [$net getName] 1 }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } { continue }
    set name [$net getName]
    if { ![dict exists $nets $name] || [dict get $nets $name] ne [lbf_net_pins $net] } { dict set touched $name 1 }
  }
  return [dict keys $touched]
}

proc lbf_clear_routes {names} {
  set cleared 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if { $net eq "NULL" || [$net isSpecial] } { continue }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  }
  return $cleared
}

# LEGALIZATION
# Cells that kept their master and place are locked, so only new and resized cells move. The
# padding of the routing settings serves legalization only, because the placement check reads it
# too and would flag cells that earlier repairs placed without it.
proc lbf_legalize {snapshot} {
  set insts [lindex $snapshot 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts $name] } { continue }
    if { [dict get $insts $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  source [file join $::env(ECO_SCRIPTS) padding.tcl]
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  lbf_unpad
  check_placement -verbose
}

proc lbf_unpad {} {
  set_placement_padding -global -left 0 -right 0
  foreach master $::lbf_padded_masters {
    if { [[ord::get_db] findMaster $master] ne "NULL" } {
      set_placement_padding -masters $master -left 0 -right 0
    }
  }
}

# Every net without a wire must have guides for the detailed router.
proc lbf_check_guides {} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { ![llength [$net getGuides]] } { lappend missing [$net getName] }
  }
  return $missing
}

proc lbf_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# CLOCK SINKS ON TRUNK NETS
# A register that the tree builder left on a net above the leaves sees the trunk's wire at its
# clock pin (520 ps at typical in run f5, a trunk that runs around an SRAM). It moves to the
# nearest leaf net below that trunk that has room, so its latency becomes that of a leaf register.
proc lbf_move_trunk_sinks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew < $::env(ECO_CLOCK_PIN_SLEW) } { continue }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [string match *lgcp* [$master getName]] } { continue }
    set trunk [$iterm getNet]
    if { [string match *leaf* [$trunk getName]] } {
      dict set ::lbf_slow_leaves [$trunk getName] 1
      continue
    }
    set leaves {}
    foreach load [$trunk getITerms] {
      if { [$load isOutputSignal] || ![string match clkbuf_leaf_* [[$load getInst] getName]] } { continue }
      set leaf [[[$load getInst] findITerm X] getNet]
      if { [llength [$leaf getITerms]] <= 8 } { lappend leaves $leaf }
    }
    if { ![llength $leaves] } {
      puts "Clock sink [[$iterm getInst] getName] on [$trunk getName] has no leaf net with room"
      dict set ::lbf_slow_leaves [$trunk getName] 1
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
    incr moved
  }
  puts "Clock sinks moved off trunk nets: $moved"
}

# CLOCK FANOUT
# A clock buffer that drives more than 8 loads breaks the kit's fanout limit, which holds on
# clocks too, and a leaf net whose sinks see too much slew has too much wire for one buffer. The
# buffer is cloned beside itself on the same input and the loads are split by position, so both
# halves keep the branch's depth.
set ::lbf_slow_leaves [dict create]
proc lbf_split_clock_nets {} {
  set block [ord::get_db_block]
  set split 0
  foreach root [$block getInsts] {
    if { ![string match clkbuf_* [$root getName]] } { continue }
    set net [[$root findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } { lappend loads $iterm }
    }
    if { [llength $loads] <= 8 && !([dict exists $::lbf_slow_leaves [$net getName]] && [llength $loads] > 1) } {
      continue
    }
    if { [$block findInst [$root getName]_split] ne "NULL" } { continue }
    set clone [odb::dbInst_create $block [$root getMaster] [$root getName]_split]
    set clone_net [odb::dbNet_create $block [$net getName]_split]
    $clone_net setSigType [$net getSigType]
    if { [$net getNonDefaultRule] ne "NULL" } { $clone_net setNonDefaultRule [$net getNonDefaultRule] }
    [$clone findITerm A] connect [[$root findITerm A] getNet]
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
    incr split
  }
  puts "Clock nets split for fanout: $split"
}

# PORT BUFFERS
# A port that meets logic directly gets its own buffer beside the pin, clock ports aside, since
# they keep their trees. An output's buffer drives the port alone, since a buffer on the whole
# net would put every internal load behind it too (scan_out[7] in run f4eco). The output buffer
# is joined to the flat nets alone, so a level whose netlist keeps its hierarchy leaves this out
# (ECO_BUFFER_PORTS=0): on the top (run t11eco) the ports' module nets still named the old
# drivers, and 103 outputs had two drivers and a loop through their buffers at sign-off.
proc lbf_meets_logic {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master getType] eq "CORE_ANTENNACELL" } { continue }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if { $cell eq "" || ![$cell is_buffer] } { return 1 }
  }
  return 0
}

proc lbf_buffer_ports {} {
  if { [info exists ::env(ECO_BUFFER_PORTS)] && !$::env(ECO_BUFFER_PORTS) } { return }
  set block [ord::get_db_block]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$bterm getName] in {clk reg_clk}
         || ![lbf_meets_logic $net] } {
      continue
    }
    set box [$bterm getBBox]
    set name port_buffer_[regsub -all {\W} [$bterm getName] _]
    if { [$bterm getIoType] eq "OUTPUT" } {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
      set port_net [odb::dbNet_create $block ${name}_net]
      $bterm connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $port_net
      $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
      $buffer setPlacementStatus PLACED
      incr buffered
      continue
    }
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
      -location [list $x $y] -buffer_name $name
    incr buffered
  }
  puts "Ports buffered: $buffered"
}

# DIODES ON LONG NETS
# A long net gets repeaters, not diodes. Diodes of nets that span more than the wire length bound
# are removed here, so that repair_design splits those nets and the antenna rounds see the pieces.
proc lbf_drop_long_diodes {} {
  # A round that does not run repair_design can keep them (ECO_DROP_LONG_DIODES=0): on run t11eco5
  # this took 76 diodes off 4 nets that no repair then split, and the antenna passes mended them
  # again.
  if { [info exists ::env(ECO_DROP_LONG_DIODES)] && !$::env(ECO_DROP_LONG_DIODES) } { return }
  set block [ord::get_db_block]
  set limit [expr { $::env(ECO_MAX_WIRE_LENGTH) * [$block getDbUnitsPerMicron] }]
  set removed 0
  set nets 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] eq "CLOCK" } { continue }
    set diodes {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
        lappend diodes $inst
        continue
      }
      lassign [lbf_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    if { ![llength $diodes] || [llength $xs] < 2 } { continue }
    set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $span <= $limit } { continue }
    foreach diode $diodes { odb::dbInst_destroy $diode }
    incr removed [llength $diodes]
    incr nets
  }
  puts "Diodes removed from long nets: $removed on $nets nets"
}

# DIODES BESIDE SUPPLY CONNECTORS
# In run f7 the router left 4 Metal2 spacing markers between g_window[0].u_window.s2_first[9] and
# the grid connector at x = 740.80 um, whose column the net's diode ANTENNA_203 adjoined, and the
# same net routed again from its guides kept them. A diode of a net that is routed again here and
# lies within 2 um of a Metal2 connector, or a row above or below it, is moved out of that column.
# The column is blocked while only those diodes are legalized, so they cannot settle back into it.
# Legalizes the cells that are keys of the dict moved, with every other placed cell held.
proc lbf_legalize_moved { moved } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved $inst] } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  source [file join $::env(ECO_SCRIPTS) padding.tcl]
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  lbf_unpad
}

proc lbf_diodes_off_columns {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr { 2 * $dbu }]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set columns {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal2" } { continue }
        lappend columns [list [expr { [$sbox xMin] - $clearance }] [expr { [$sbox yMin] - $row_height }] \
          [expr { [$sbox xMax] + $clearance }] [expr { [$sbox yMax] + $row_height }]]
      }
    }
  }
  set moved [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } { continue }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getType] ne "CORE_ANTENNACELL" } { continue }
      set box [$inst getBBox]
      foreach column $columns {
        lassign $column x0 y0 x1 y1
        if { $x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax] } {
          dict set moved $inst $column
          break
        }
      }
    }
  }
  puts "Diodes beside supply connectors on nets routed again: [dict size $moved]"
  if { ![dict size $moved] } { return }

  set blockages [lmap column [dict values $moved] { odb::dbBlockage_create $block {*}$column }]
  lbf_legalize_moved $moved
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

  dict for {inst column} $moved {
    lassign $column x0 y0 x1 y1
    set box [$inst getBBox]
    if { $x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax] } {
      utl::error FLW 956 "diode [$inst getName] is still beside a supply connector"
    }
    puts [format "Diode %s moved to %.2f %.2f um" [$inst getName] \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
  }
}

# ANTENNA NETS LEFT
# A net that still breaks the antenna rule when a round starts runs too far on one layer into the
# gate. In run f7eco the diode round left g_window[0].u_window.refill_data[68], whose 240 um of
# Metal2 joined fanout17782/A ahead of any higher layer, after three passes: each pass added a
# diode, which the router joined on Metal4 only (ratio 255, then 236, against 200). The pin gets a
# buffer of its own halfway from the driver, which halves the run on each side.
proc lbf_split_antenna_nets {} {
  set block [ord::get_db_block]
  set report $::lbf_work/antennas_start.log
  check_antennas -report_file $report
  set stream [open $report]
  set net ""
  set pin ""
  set pairs [dict create]
  foreach line [split [read $stream] \n] {
    if { [regexp {^Net: (\S+)} $line -> net] } { continue }
    if { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } { continue }
    if { [string match *(VIOLATED)* $line] } { dict set pairs [list $net $pin] 1 }
  }
  close $stream
  set split 0
  foreach pair [dict keys $pairs] {
    lassign $pair net_name pin_name
    set net [$block findNet $net_name]
    set load [$block findITerm [string map {\\ {}} $pin_name]]
    if { $net eq "NULL" || $load eq "NULL" } {
      utl::error FLW 959 "antenna pin $pin_name on $net_name is not in the design"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } { continue }
    lassign [lbf_centre $driver] driver_x driver_y
    lassign [lbf_centre $load] load_x load_y
    set dbu [$block getDbUnitsPerMicron]
    incr split
    insert_buffer -net [get_nets [string map {\\ {}} $net_name]] -load_pins [get_pins [string map {\\ {}} $pin_name]] \
      -buffer_cell sg13g2_buf_2 -buffer_name antenna_split_$split \
      -location [list [expr { ($driver_x + $load_x) / 2.0 / $dbu }] [expr { ($driver_y + $load_y) / 2.0 / $dbu }]]
    puts "Antenna pin $pin_name on $net_name: buffer antenna_split_$split halfway from its driver"
  }
  puts "Antenna pins given a buffer: $split"
}

# OUTPUT PORT REGISTERS
# A register that launches a failing output port moves its clock pin from its leaf net to the net
# that feeds the leaf buffer, so it launches one buffer earlier. In run f7eco the register behind
# fidx_hit sat 1,000 um from its pin on leaf 84, and three sg13g2_buf_16 repeaters still left the
# port 0.02 ns short. Hold from and setup into that register lose the same time, and the repairs
# that follow see it.
proc lbf_early_port_registers {} {
  set moved 0
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set path_end [lindex [find_timing_paths -to $port -path_delay max] 0]
    if { $path_end eq "" || [$path_end slack] >= 0 } { continue }
    # The path lists its pins from the port back to the clock source, so the first register met
    # is the launching one.
    set register ""
    foreach pin [[$path_end path] pins] {
      set pin_iterm [sta::sta_to_db_pin $pin]
      if { $pin_iterm ne "NULL" && [[[$pin_iterm getInst] getMaster] isSequential] } {
        set register [$pin_iterm getInst]
        break
      }
    }
    if { $register eq "" } { continue }
    set iterm ""
    foreach register_iterm [$register getITerms] {
      if { [[$register_iterm getMTerm] getSigType] eq "CLOCK" } { set iterm $register_iterm }
    }
    if { $iterm eq "" } { continue }
    set leaf [$iterm getNet]
    set leaf_buffer ""
    foreach load [$leaf getITerms] {
      if { [$load isOutputSignal] } { set leaf_buffer [$load getInst] }
    }
    if { $leaf_buffer eq "" || ![string match clkbuf_leaf_* [$leaf_buffer getName]] } { continue }
    set trunk [[$leaf_buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $trunk
    incr moved
    puts "Register [[$iterm getInst] getName] behind port [get_full_name $port] moves from [$leaf getName] to [$trunk getName]"
  }
  puts "Port registers moved up the clock tree: $moved"
}

# The pins over their slew or capacitance limit, by name.
proc lbf_electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -max_count 1000000 -digits 4
  set text [sta::redirect_string_end]
  set names {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
    lappend names $name
  }
  return $names
}

# MACRO PIN BUFFERS
# An SRAM output over its capacitance or slew limit gets a strong buffer just below the macro,
# in front of the pin, since the SRAM pins all lie on its south edge.
proc lbf_buffer_macro_outputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  foreach name [lbf_electrical_violators] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if { [[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal] } { lappend names $name }
  }
  set buffered 0
  foreach name [lsort -unique $names] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set macro_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    if { [$pin_box yMin] - [$macro_box yMin] > $dbu } {
      puts "Macro pin $name is not on the south edge and keeps its wire"
      continue
    }
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
    set y [expr { [$macro_box yMin] / double($dbu) - 3.0 }]
    incr buffered
    insert_buffer -net [get_nets -of_objects [get_pins $name]] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name macro_buffer_eco_$buffered
  }
  puts "Macro outputs buffered: $buffered"
}

# DIODES AT BLOCK INPUTS
# A block's abstract gives the top the gate area of each input but not the block's own wiring to
# those gates, so the top's antenna check passes nets that the kit's deck fails once it reads both
# levels' metal (t11eco8: 55 nets over 1.1 times the bound, every one a partition input feeding a
# hold delay cell). The block's own ratios come from its routed database (ECO_BLOCK_ANTENNA_TABLE,
# for the master ECO_BLOCK_ANTENNA_MASTER, written by flow/views/antenna_table.tcl). Each input
# whose ratio at the top plus the block's passes ECO_BLOCK_ANTENNA_BOUND gets a diode just outside
# the block at its pin, and its net is routed again with the round's other changes. On t11eco9 the
# 345 nets so routed cost 0.18 ns of setup.
proc lbf_block_input_diodes {} {
  if { ![info exists ::env(ECO_BLOCK_ANTENNA_TABLE)] || $::env(ECO_BLOCK_ANTENNA_TABLE) eq "" } { return }
  set block [ord::get_db_block]
  set inner [dict create]
  set stream [open $::env(ECO_BLOCK_ANTENNA_TABLE)]
  while { [gets $stream line] >= 0 } {
    if { [llength $line] == 2 } { dict set inner [lindex $line 0] [lindex $line 1] }
  }
  close $stream
  if { ![dict size $inner] } { utl::error FLW 971 "no pin in $::env(ECO_BLOCK_ANTENNA_TABLE)" }
  set report $::lbf_work/block_antennas.log
  check_antennas -verbose -report_file $report
  set outer [lbf_unprotected_ratios $report 200]

  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set gap [expr { 2 * [$block getDbUnitsPerMicron] }]
  set added 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::env(ECO_BLOCK_ANTENNA_MASTER) } { continue }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] } { continue }
      set pin [[$iterm getMTerm] getName]
      set name [$inst getName]/$pin
      if { ![dict exists $inner $pin] } { utl::error FLW 972 "input $pin is not in the block's antenna table" }
      set top [expr { [dict exists $outer $name] ? [dict get $outer $name] : 0.0 }]
      if { $top + [dict get $inner $pin] <= $::env(ECO_BLOCK_ANTENNA_BOUND) } { continue }

      # Just outside the block edge nearest the pin.
      set pin_box [$iterm getBBox]
      set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
      set edges [list [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - $gap }] $y] \
        [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + $gap }] $y] \
        [list [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - $gap }]] \
        [list [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + $gap }]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
      incr added
      set diode [odb::dbInst_create $block $master block_input_diode_$added]
      $diode setLocation [expr { int($x) }] [expr { int($y) }]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
  puts "Block inputs given a diode: $added"
}

# DIODES AT THE PARTITION'S OWN INPUTS
# The same fault mended inside the block: each signal input but the clocks gets diodes of its own,
# so that they guard the block's gates from the stage at which the level above joins its wiring,
# whatever that wiring's length. The abstract then carries the diodes' area on every input
# (ANTENNADIFFAREA), which the level above's antenna repair reads. Only these nets change, and they
# are routed again with the round's other changes.
# ECO_INPUT_DIODES=gate sets one beside each gate on the input (run f8dio). Most inputs feed one
# hold delay cell 100 to 250 um from the pin, in clusters of such cells, so 326 of 547 diodes were
# legalized 20 um or more from their gate, the router joined them to the net's upper layers, and
# 36 inputs kept a ratio over 100 below the layer at which the diode joins.
# ECO_INPUT_DIODES=pin sets one on the row nearest the pin, where the router joins it on the pin's
# layer or below it, so that it joins no later than the level above's wiring does.
proc lbf_input_pin_diodes {} {
  if { ![info exists ::env(ECO_INPUT_DIODES)] || $::env(ECO_INPUT_DIODES) eq "" } { return }
  set mode $::env(ECO_INPUT_DIODES)
  if { $mode ni {gate pin} } { utl::error FLW 975 "ECO_INPUT_DIODES is $mode, not gate or pin" }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set x_max [expr { [$core xMax] - [$master getWidth] }]
  set y_max [expr { [$core yMax] - [$master getHeight] }]
  set added 0
  set moved [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
         || [$bterm getName] in {clk reg_clk} } {
      continue
    }
    set places {}
    if { $mode eq "pin" } {
      set box [$bterm getBBox]
      lappend places [list $bterm [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), $x_max) }] \
        [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), $y_max) }]]
    } else {
      foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if { ![$iterm isInputSignal] || [[$gate getMaster] getType] eq "CORE_ANTENNACELL" } { continue }
        lappend places [list $gate {*}[$gate getLocation]]
      }
    }
    foreach place $places {
      lassign $place anchor x y
      incr added
      set diode [odb::dbInst_create $block $master input_diode_$added]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      dict set moved $diode [list $x $y]
    }
  }
  puts "Partition inputs given diodes ($mode): $added"
  if { !$added } { utl::error FLW 973 "ECO_INPUT_DIODES is set but no input was given a diode" }
  # Legalized alone with a site free on each side, every other cell held, as lbf_pad_diodes does,
  # so that no new diode abuts a padded cell.
  set_placement_padding -masters [$master getName] -left 1 -right 1
  lbf_legalize_moved $moved
  set_placement_padding -masters [$master getName] -left 0 -right 0
  set dbu [$block getDbUnitsPerMicron]
  set farthest 0
  dict for {diode place} $moved {
    lassign [$diode getLocation] x y
    lassign $place want_x want_y
    set farthest [expr { max($farthest, (abs($x - $want_x) + abs($y - $want_y)) / double($dbu)) }]
  }
  puts [format "Farthest input diode from its place: %.1f um" $farthest]
}

# DIODES MOVED ONTO THEIR PINS
# On f8pin, 465 of the 552 input diodes were legalized 20 um or more from their pins, since the
# rows at the pin edge hold the focal registers and their hold cells, and on 82 inputs the router
# then joined the diode on a higher layer than the first gate (flow/signoff/input_diode_join.py):
# from the stage at which the level above's metal reaches the gate through the pin until the
# diode joins, nothing guards the gate, and the stricter antenna check on t11pin's merged GDS read
# 11 such inputs over 220. Each input listed in ECO_PIN_DIODE_NETS (one net a line, the check's
# list of late joins) has its diode moved under its pin's track: on the pin's row or one of the
# next ECO_PIN_DIODE_ROWS - 1 rows (30: the pin edge's rows up to the first gates, mostly hold
# cells 40 to 130 um in), within ECO_PIN_DIODE_SHIFT sites (3) of the pin's x, where it pushes the
# least cell width, with a penalty of two sites a row. The cells in the way are pushed along their
# row, each to the side that costs least and as far as needed to keep a site beside every padded
# cell, up to the next free space; the grid's Metal2 connectors and held cells stop them. Legalizing
# those cells instead (a first try) sent 33 focal registers and clock buffers 20 to 250 um away, and
# with 4 to 8 rows 17 to 28 of the 82 diodes found no place (the edge rows are 92 to 95% full of
# padded focal registers, with a connector every 38 um). The diodes are then held (FIRM); their
# nets and the pushed cells' nets are routed again with the round's changes. Two such rounds took
# the late inputs from 82 to 18 to 5 (f8join, f8join2), but the routes they change cost the top's
# budget at the partition inputs (f8join's views ask for setup at fidx_delay[106] 0.154 ns later),
# so make signoff does not run them (make eco-join-group does).
proc lbf_row_push_side { cells bound site padded_diode direction } {
  # Pushes cells (nearest first) away from bound; returns {cost moves} or "".
  set cost 0
  set moves {}
  set prev_padded $padded_diode
  foreach cell $cells {
    lassign $cell x0 x1 inst padded fixed row_lo row_hi
    set need [expr { ($padded || $prev_padded) ? $site : 0 }]
    if { $direction < 0 } {
      if { $x1 + $need <= $bound } { break }
      set new_x0 [expr { $bound - $need - ($x1 - $x0) }]
      if { $fixed || $new_x0 < $row_lo } { return "" }
      set bound $new_x0
    } else {
      if { $x0 - $need >= $bound } { break }
      set new_x0 [expr { $bound + $need }]
      if { $fixed || $new_x0 + $x1 - $x0 > $row_hi } { return "" }
      set bound [expr { $new_x0 + $x1 - $x0 }]
    }
    set cost [expr { $cost + abs($x0 - $new_x0) }]
    lappend moves [list $inst $new_x0]
    set prev_padded $padded
  }
  return [list $cost $moves]
}

proc lbf_row_push { cells lo hi site padded_diode } {
  # cells: {x0 x1 inst padded fixed row_lo row_hi} sorted by x0, one row. For a diode on
  # [lo, hi), each cell in its way goes to the side that costs least: every split of the row
  # between cells near the diode is tried. Returns {cost moves}, or "" where fixed cells or the
  # row's ends leave no way.
  set count [llength $cells]
  set first $count
  set last -1
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1
    if { $x1 > $lo - 2 * $site && $x0 < $hi + 2 * $site } {
      set first [expr { min($first, $i) }]
      set last $i
    }
  }
  if { $last < 0 } { return [list 0 {}] }
  set best ""
  for {set k $first} {$k <= $last + 1} {incr k} {
    set left [lbf_row_push_side [lreverse [lrange $cells 0 [expr { $k - 1 }]]] $lo $site $padded_diode -1]
    if { $left eq "" } { continue }
    set right [lbf_row_push_side [lrange $cells $k end] $hi $site $padded_diode 1]
    if { $right eq "" } { continue }
    set cost [expr { [lindex $left 0] + [lindex $right 0] }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost [concat [lindex $left 1] [lindex $right 1]]]
    }
  }
  return $best
}

proc lbf_diodes_onto_pins {} {
  if { ![info exists ::env(ECO_PIN_DIODE_NETS)] || $::env(ECO_PIN_DIODE_NETS) eq "" } { return }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set names {}
  if { ![file exists $::env(ECO_PIN_DIODE_NETS)] } { utl::error FLW 976 "$::env(ECO_PIN_DIODE_NETS) is missing" }
  set stream [open $::env(ECO_PIN_DIODE_NETS)]
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { $line ne "" && ![string match #* $line] } { lappend names $line }
  }
  close $stream
  if { ![llength $names] } { puts "Input diodes moved onto their pins: 0 (no input in the list)"; return }
  set shift [expr { [info exists ::env(ECO_PIN_DIODE_SHIFT)] ? $::env(ECO_PIN_DIODE_SHIFT) : 3 }]
  set row_count [expr { [info exists ::env(ECO_PIN_DIODE_ROWS)] ? $::env(ECO_PIN_DIODE_ROWS) : 30 }]
  # ECO_PIN_DIODE_STUB=1: a second diode for each listed input, on free sites only (on the pin's
  # first four rows, twice as far aside, or at a gate), so that no cell moves, and the input's own
  # wire is not destroyed. The router still routes such a net again: on f8stub it kept 1 to 12 of
  # each net's 10 to 36 segments (21 inputs; 20 of them then joined their diode in time, none
  # other turned late).
  set stub [expr { [info exists ::env(ECO_PIN_DIODE_STUB)] && $::env(ECO_PIN_DIODE_STUB) eq "1" }]
  set padded [dict create]
  foreach name $::lbf_padded_masters { dict set padded $name 1 }

  # Rows by their lower edge; the site is the rows' own.
  set rows [dict create]
  foreach row [$block getRows] { dict set rows [[$row getBBox] yMin] $row }
  set row_ys [lsort -integer [dict keys $rows]]
  set site [[[dict get $rows [lindex $row_ys 0]] getSite] getWidth]
  set height [$master getHeight]
  set width [$master getWidth]

  # The grid's Metal2 connectors, which no cell may overlap (DPL-0010 on the first try).
  set connectors {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } { continue }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal2" } { continue }
        lappend connectors [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  # The rows that the search may use, as sorted cell lists; fillers are out of the database by now.
  set wanted [dict create]
  set pins [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } { utl::error FLW 977 "net $name of ECO_PIN_DIODE_NETS is not in the design" }
    set bterms [$net getBTerms]
    if { [llength $bterms] != 1 } { utl::error FLW 978 "net $name has [llength $bterms] pins, not one" }
    set box [[lindex $bterms 0] getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set nearest 0
    for {set i 1} {$i < [llength $row_ys]} {incr i} {
      if { abs([lindex $row_ys $i] - $pin_y) < abs([lindex $row_ys $nearest] - $pin_y) } { set nearest $i }
    }
    set step [expr { $nearest == [llength $row_ys] - 1 ? -1 : 1 }]
    # Places to try: {row, x to centre the diode on, sites either side, penalty}. The pin's first
    # four rows under its track; the row of each gate on the input, at the gate's pin, where the
    # router joins the diode at the gate's own stage; then the pin's further rows, 20 um dearer.
    set places {}
    for {set r 0} {$r < $row_count} {incr r} {
      set y [lindex $row_ys [expr { $nearest + $step * $r }]]
      lappend places [list $y $pin_x [expr { $stub ? 2 * $shift : $shift }] [expr { $r * 2 * $site + ($r >= 4 ? 20 * $dbu : 0) }]]
      dict set wanted $y 1
    }
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if { [[$gate getMaster] getType] eq "CORE_ANTENNACELL" || ![$iterm isInputSignal] } { continue }
      set y [[$gate getBBox] yMin]
      if { ![dict exists $rows $y] } { continue }
      set gate_box [$iterm getBBox]
      lappend places [list $y [expr { ([$gate_box xMin] + [$gate_box xMax]) / 2 }] [expr { 2 * $shift }] [expr { 2 * $site }]]
      dict set wanted $y 1
    }
    dict set pins $name [list $net $pin_x $pin_y $places]
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } { continue }
    set box [$inst getBBox]
    foreach y [dict keys $wanted] {
      if { $y >= [$box yMax] || $y + $height <= [$box yMin] } { continue }
      set row_box [[dict get $rows $y] getBBox]
      set fixed [expr { [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]
                        || [$box yMin] != $y || [$box yMax] != $y + $height }]
      dict lappend cells $y [list [$box xMin] [$box xMax] $inst [dict exists $padded [[$inst getMaster] getName]] \
        $fixed [$row_box xMin] [$row_box xMax]]
    }
  }
  foreach y [dict keys $wanted] {
    set row_box [[dict get $rows $y] getBBox]
    foreach c $connectors {
      if { $y < [lindex $c 3] && [lindex $c 1] < $y + $height } {
        dict lappend cells $y [list [lindex $c 0] [lindex $c 2] connector 0 1 [$row_box xMin] [$row_box xMax]]
      }
    }
    dict set cells $y [lsort -integer -index 0 [expr { [dict exists $cells $y] ? [dict get $cells $y] : {} }]]
  }

  set ::lbf_keep_wire_nets {}
  set placed 0
  set ::lbf_diodes_left {}
  set pushed [dict create]
  set farthest 0
  set total 0
  foreach name $names {
    lassign [dict get $pins $name] net pin_x pin_y places
    set diode ""
    foreach iterm [$net getITerms] {
      if { [string match input_diode_* [[$iterm getInst] getName]] } { set diode [$iterm getInst]; break }
    }
    if { $diode eq "" } { utl::error FLW 979 "input $name has no input diode to move" }
    # The diode that moves leaves the rows it stands on; with ECO_PIN_DIODE_STUB it stays.
    set skip [expr { $stub ? "none" : $diode }]
    set best ""
    foreach place $places {
      lassign $place y centre sites penalty
      set row [dict get $rows $y]
      set origin [[$row getBBox] xMin]
      # The track at the centre crosses the middle of the diode's pin A.
      set x0 [expr { $origin + round(($centre - $width / 2.0 - $origin) / double($site)) * $site }]
      set row_cells [lsearch -all -inline -not -index 2 [dict get $cells $y] $skip]
      for {set k 0} {$k <= 2 * $sites} {incr k} {
        set x [expr { $x0 + (($k + 1) / 2) * ($k % 2 ? 1 : -1) * $site }]
        set result [lbf_row_push $row_cells $x [expr { $x + $width }] $site 0]
        if { $result eq "" } { continue }
        lassign $result cost moves
        if { $stub && ($cost > 0 || $penalty >= 20 * $dbu) } { continue }
        set score [expr { $cost + abs($x - $x0) + $penalty }]
        if { $best eq "" || $score < [lindex $best 0] } { set best [list $score $x $y [$row getOrient] $cost $moves] }
      }
    }
    if { $best eq "" } {
      # Left where it is, and counted: the join check after the round reads it again.
      puts "Input $name: no place for its diode near the pin, left at [$diode getLocation]"
      lappend ::lbf_diodes_left $name
      continue
    }
    lassign $best -> x y orient cost moves
    # Apply: pushed cells take their new x, the diode joins the row as a held cell.
    set row_cells [lsearch -all -inline -not -index 2 [dict get $cells $y] $skip]
    foreach move $moves {
      lassign $move inst new_x0
      lassign [$inst getLocation] old_x old_y
      $inst setLocation $new_x0 $old_y
      dict set pushed $inst 1
      set i [lsearch -index 2 $row_cells $inst]
      set entry [lindex $row_cells $i]
      set row_cells [lreplace $row_cells $i $i [lreplace $entry 0 1 $new_x0 [expr { $new_x0 + [lindex $entry 1] - [lindex $entry 0] }]]]
    }
    if { $stub } {
      set diode [odb::dbInst_create $block $master input_stub_diode_[expr { $placed + 1 }]]
      [$diode findITerm A] connect $net
      lappend ::lbf_keep_wire_nets [$net getName]
    }
    lappend row_cells [list $x [expr { $x + $width }] $diode 0 1 [lindex [lindex $row_cells 0] 5] [lindex [lindex $row_cells 0] 6]]
    dict set cells $y [lsort -integer -index 0 $row_cells]
    # The diode leaves the lists of the rows it stood on.
    foreach other [dict keys $cells] {
      if { $other != $y } { dict set cells $other [lsearch -all -inline -not -index 2 [dict get $cells $other] $diode] }
    }
    # A diode that an earlier round held is let go to move.
    $diode setPlacementStatus PLACED
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    incr placed
    set total [expr { $total + $cost }]
    set farthest [expr { max($farthest, (abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)) / double($dbu)) }]
  }
  puts "Input diodes moved onto their pins: $placed, left where they were: [llength $::lbf_diodes_left],\
    cells pushed along their rows: [dict size $pushed]"
  puts [format "Farthest moved diode from its pin: %.1f um; pushed cell width in all: %.1f um" $farthest \
    [expr { $total / double($dbu) }]]
}

# DIODES BESIDE PADDED CELLS
# Diodes that an antenna repair placed abut cells that need one free site on each side (42 on
# t11eco by the rule report, all from the flow's antenna repair before the round). Each such diode
# is legalized again with the padding in force, every other cell held, and its net is routed
# again with the round's other changes.
proc lbf_pad_diodes {} {
  set block [ord::get_db_block]
  source [file join $::env(ECO_SCRIPTS) padding.tcl]
  lbf_unpad
  set wide [dict create]
  foreach master $::lbf_padded_masters { dict set wide $master 1 }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced] } { continue }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [dict exists $wide [$master getName]] \
      [expr { [$master getType] eq "CORE_ANTENNACELL" }]]
  }
  set moved [dict create]
  dict for {y cells} $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
      if { [llength $previous] } {
        lassign $previous px0 px1 pinst pwide pdiode
        lassign $cell x0 x1 inst is_wide is_diode
        if { $x0 - $px1 < $site_width && $pwide && $is_diode } {
          dict set moved $inst 1
        } elseif { $x0 - $px1 < $site_width && $is_wide && $pdiode } {
          dict set moved $pinst 1
        }
      }
      set previous $cell
    }
  }
  puts "Diodes beside padded cells: [dict size $moved]"
  if { ![dict size $moved] } { return }
  # The placer keeps a held cell's padding only for that cell's own moves, so a diode between two
  # padded cells settled against one of them (t11eco5's ANTENNA_345): the diodes carry a site on
  # each side while they alone are legalized.
  set diode_masters [lsort -unique [lmap inst [dict keys $moved] { [$inst getMaster] getName }]]
  set_placement_padding -masters $diode_masters -left 1 -right 1
  lbf_legalize_moved $moved
  set_placement_padding -masters $diode_masters -left 0 -right 0
}

# EDIT MARGIN
# The edits below act on paths with less slack than ECO_EDIT_MARGIN ns (0 unless set): on run
# t11eco5 the routed round read 0.10 ns worse than its global route (-0.216 against -0.113 ns).
proc lbf_edit_margin {} {
  if { [info exists ::env(ECO_EDIT_MARGIN)] && $::env(ECO_EDIT_MARGIN) ne "" } { return $::env(ECO_EDIT_MARGIN) }
  return 0
}

# GATES FAR FROM THEIR LOAD
# On the top's AXI slices (run t11) the placer left each data bit's enable gate by the ready
# fanout tree and 370 um from the one register that it feeds, so a sg13g2_nand3_1 drove the wire
# at 1.2 ns of slew (1.0 ns of the path from m_axi_awready). A gate on a failing path whose only
# load, through any buffers, lies more than ECO_PULL_DISTANCE away is moved to that load with its
# buffers. Its inputs then carry the wire, from drivers that are built for it.
proc lbf_single_load {iterm} {
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if { [$load isOutputSignal] || [[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL" } { continue }
    lappend loads $load
  }
  if { [llength $loads] != 1 || [llength [[$iterm getNet] getBTerms]] } { return "" }
  return [lindex $loads 0]
}

proc lbf_pull_gates {} {
  if { ![info exists ::env(ECO_PULL_DISTANCE)] || $::env(ECO_PULL_DISTANCE) eq "" } { return }
  set block [ord::get_db_block]
  set limit [expr { $::env(ECO_PULL_DISTANCE) * [$block getDbUnitsPerMicron] }]
  set moved [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max [lbf_edit_margin]] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
      set gate [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$gate getMaster] getName]] 0]
      if { [dict exists $moved $gate] || $cell eq "" || [$cell is_buffer] || [$cell is_inverter]
           || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock] } {
        continue
      }
      set chain [list $gate]
      set load [lbf_single_load $iterm]
      while { $load ne "" } {
        set load_cell [lindex [get_lib_cells -quiet */[[[$load getInst] getMaster] getName]] 0]
        if { $load_cell eq "" || ![$load_cell is_buffer] } { break }
        lappend chain [$load getInst]
        set load [lbf_single_load [[$load getInst] findITerm X]]
      }
      if { $load eq "" } { continue }
      lassign [lbf_centre $iterm] x y
      lassign [lbf_centre $load] load_x load_y
      if { abs($load_x - $x) + abs($load_y - $y) <= $limit } { continue }
      foreach inst $chain {
        $inst setLocation $load_x $load_y
        dict set moved $inst 1
      }
      puts [format "Gate %s moves %.0f um to its load %s, with %d buffers" [$gate getName] \
        [expr { (abs($load_x - $x) + abs($load_y - $y)) / double([$block getDbUnitsPerMicron]) }] \
        [[$load getInst] getName] [expr { [llength $chain] - 1 }]]
    }
  }
  puts "Cells moved to their loads: [dict size $moved]"
}

# USEFUL SKEW AT INPUT PORTS
# The budget of each AXI ready input leaves about 2 ns to its slice's registers, whose clock
# arrives up to 0.18 ns ahead of the mean that the budget is measured from (run t11: u_axi_w's
# m_data[206] at 3.197 ns, mean 3.374 ns), while the same registers launch to their output ports
# with 1.27 ns to spare. A register that captures a failing path from an input port, and launches
# with more than ECO_SKEW_LAUNCH_SLACK ns of slack, takes its clock behind ECO_SKEW_BUFFERS buffers
# on its own leaf net. The hold repair that follows covers the paths into it.
proc lbf_skew_port_captures {} {
  if { ![info exists ::env(ECO_SKEW_BUFFERS)] || $::env(ECO_SKEW_BUFFERS) eq "" } { return }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [dict create]
  set registers [dict create]
  # The endpoints are taken first, because a slack query drops the path ends that the search
  # returned (an assertion in the timing graph otherwise).
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max [lbf_edit_margin]] {
    set pins [[$path_end path] pins]
    if { [sta::sta_to_db_pin [lindex $pins end]] ne "NULL" } { continue }
    set end [sta::sta_to_db_pin [lindex $pins 0]]
    if { $end ne "NULL" } { lappend ends $end }
  }
  foreach end $ends {
    set inst [$end getInst]
    if { ![[$inst getMaster] isSequential] || [dict exists $registers $inst] } { continue }
    dict set registers $inst 1
    set launch ""
    set clock ""
    foreach iterm [$inst getITerms] {
      set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" } { set clock $iterm }
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set slack [get_property [get_pins $name] slack_max]
        if { $slack ne "" && ($launch eq "" || $slack < $launch) } { set launch $slack }
      }
    }
    if { $clock eq "" || ($launch ne "" && $launch < $::env(ECO_SKEW_LAUNCH_SLACK)) } { continue }
    dict lappend leaves [[$clock getNet] getName] $clock
  }
  set delayed 0
  dict for {leaf iterms} $leaves {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [lbf_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr { $sum_x / [llength $iterms] / double($dbu) }] [expr { $sum_y / [llength $iterms] / double($dbu) }]]
    set pins [get_pins [lmap iterm $iterms { string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
    set net [string map {\\ {}} $leaf]
    for {set stage 1} {$stage <= $::env(ECO_SKEW_BUFFERS)} {incr stage} {
      set buffer [insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell sg13g2_buf_8 -location $location \
        -buffer_name skew_buffer]
      set db_net [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
      $db_net setSigType CLOCK
      set net [string map {\\ {}} [$db_net getName]]
    }
    incr delayed [llength $iterms]
    puts "Clock leaf $leaf: [llength $iterms] registers behind $::env(ECO_SKEW_BUFFERS) buffers"
  }
  puts "Registers at input ports given a later clock: $delayed"
}

# DRIVERS ON FAILING PATHS
# On run t11eco5's extraction the worst paths at slow each carried one driver far over its load:
# u_write_arb/fanout6200 (sg13g2_buf_2) drove 243 fF at 0.77 ns of slew, 0.64 ns of its stage and
# 0.49 ns of the next, on 66 of the 77 failing endpoints, and u_axi_aw/_363_ (sg13g2_nand3_1) drove
# 76 fF at 1.05 ns behind m_axi_awready. A driver on a failing path whose output slew exceeds
# ECO_UPSIZE_SLEW ns takes the strongest size of its own function up to drive 8 (the next size for
# a gate), or where its function has no larger size, an sg13g2_buf_4 beside it that drives its
# net. The slews are read on the round's extracted parasitics. A driver of a port's net is only
# sized, never given a buffer, since a buffer there would join the port to the flat net alone (the
# port buffers of t11eco): on t12eco1 to t12eco4 output2220 (sg13g2_buf_2) drove fout_data[307] at
# 603 fF against its 600 fF limit and 1.9 ns of slew on the worst path to an output.
proc lbf_drive_sizes {master} {
  if { ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size] } { return {} }
  set sizes {}
  set barred [expr { [info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {} }]
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if { ![regexp "^${family}_(\\d+)\$" $name -> other] || $other <= $size } { continue }
    set barred_name 0
    foreach pattern $barred {
      if { [string match $pattern $name] } { set barred_name 1 }
    }
    if { !$barred_name } { lappend sizes $other }
  }
  return [list $family $size [lsort -integer -unique $sizes]]
}

proc lbf_upsize_drivers {} {
  if { ![info exists ::env(ECO_UPSIZE_SLEW)] || $::env(ECO_UPSIZE_SLEW) eq "" } { return }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { $::env(ECO_UPSIZE_SLEW) * 1e-9 }]
  set drivers [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max [lbf_edit_margin]]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
      set inst [$iterm getInst]
      if { [dict exists $drivers [$inst getName]] || [[$inst getMaster] isBlock]
           || [[$iterm getNet] getSigType] eq "CLOCK" } {
        continue
      }
      set port_net [expr { [llength [[$iterm getNet] getBTerms]] > 0 }]
      dict set drivers [$inst getName] [list $iterm [get_full_name $pin] $port_net]
    }
  }
  set sized 0
  set buffered 0
  dict for {name entry} $drivers {
    lassign $entry iterm pin_name port_net
    set slew [get_property [get_pins $pin_name] slew_max]
    if { $slew eq "" } { utl::error FLW 961 "no slew at $pin_name" }
    if { [sta::time_ui_sta $slew] <= $limit } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [lbf_drive_sizes $master] family size sizes
    if { $port_net && ![llength $sizes] } {
      puts [format "Driver %s of a port net (%s, slew %.3f ns): no larger size, left" $name $master $slew]
      continue
    }
    if { [llength $sizes] } {
      set target [lindex $sizes 0]
      if { $family in {sg13g2_buf sg13g2_inv} } {
        foreach other $sizes { if { $other <= 8 } { set target $other } }
      }
      replace_cell [get_cells [string map {\\ {}} $name]] [lindex [get_lib_cells */${family}_$target] 0]
      incr sized
      puts [format "Driver %s: %s to %s_%d (slew %.3f ns)" $name $master $family $target $slew]
    } else {
      lassign [lbf_centre $iterm] x y
      incr buffered
      insert_buffer -net [get_nets -of_objects [get_pins $pin_name]] -buffer_cell sg13g2_buf_4 \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] -buffer_name slow_driver_$buffered
      puts [format "Driver %s (%s, slew %.3f ns): buffer slow_driver_%d beside it" $name $master $slew $buffered]
    }
  }
  puts "Drivers on failing paths sized up: $sized, given a buffer: $buffered"
}

# NETS OVER THE SLEW LIMIT
# On t11eco5 sign-off's electrical check failed on 91 pins, every one on test_mode: the port drives
# 4 partitions, 8 reset cells and 141 diodes that the antenna passes had hung on its routed wire,
# at 4.3 ns of slew against 2.5 ns. repair_design on the whole top buffered the reset fan-out and
# cost setup (t11eco4), so with ECO_REPAIR_SLEW_NETS=1 it repairs only the nets that have a pin
# over its slew or capacitance limit on the round's extraction, every other net held by
# dont_touch. Their diodes go first, since the buffered pieces are checked for antennas anew.
set ::lbf_slew_nets {}
proc lbf_find_slew_nets {} {
  if { ![info exists ::env(ECO_REPAIR_SLEW_NETS)] || !$::env(ECO_REPAIR_SLEW_NETS) } { return }
  set nets [dict create]
  foreach name [lbf_electrical_violators] {
    set pin [lindex [get_pins -quiet $name] 0]
    if { $pin eq "" } { set pin [lindex [get_ports -quiet $name] 0] }
    if { $pin eq "" } { continue }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } { continue }
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net isSpecial] || [$db_net getSigType] eq "CLOCK" } { continue }
    dict set nets [$db_net getName] $db_net
  }
  set removed 0
  dict for {name db_net} $nets {
    foreach iterm [$db_net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  set ::lbf_slew_nets [dict keys $nets]
  puts "Nets over the slew or capacitance limit: [llength $::lbf_slew_nets] ($::lbf_slew_nets), $removed diodes removed"
}

# A buffer tree over the loads of net_name, split at the median of the longer side until a group
# spans at most ECO_TREE_SPAN um, each group's buffer at its centre. Returns the subtree's inputs
# as {pin x y}, for the level above.
proc lbf_tree {net_name loads} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $loads] > 1 && max($width, $height) > $::env(ECO_TREE_SPAN) } {
    set axis [expr { $width >= $height ? 1 : 2 }]
    set sorted [lsort -real -index $axis $loads]
    set half [expr { [llength $sorted] / 2 }]
    set loads [concat [lbf_tree $net_name [lrange $sorted 0 [expr { $half - 1 }]]] \
                      [lbf_tree $net_name [lrange $sorted $half end]]]
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
  }
  set x [expr { [tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0 }]
  set y [expr { [tcl::mathfunc::max {*}$ys] / 2.0 + [tcl::mathfunc::min {*}$ys] / 2.0 }]
  incr ::lbf_tree_buffers
  set pins [get_pins [lmap load $loads { lindex $load 0 }]]
  set buffer [insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -buffer_cell sg13g2_buf_8 -location [list $x $y] -buffer_name slew_tree_$::lbf_tree_buffers]
  return [list [list [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]] $x $y]]
}

# repair_design leaves a net whose driver is constant under case analysis (test_mode, which the
# flow's buffer_ports left as well), so such a net gets an sg13g2_buf_16 at its driver and a
# buffer tree of its own (lbf_tree); the other nets are repaired by repair_design.
proc lbf_repair_slew_nets {} {
  if { ![llength $::lbf_slew_nets] } { return }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  set ::lbf_tree_buffers 0
  foreach name $::lbf_slew_nets {
    set net [get_nets [string map {\\ {}} $name]]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if { $driver eq "" } {
      set port [lindex [get_ports -quiet -of_objects $net -filter "direction == input"] 0]
      if { $port ne "" } { set driver [sta::get_port_pin $port] }
    }
    if { $driver eq "" || [sta::pin_sim_logic_value $driver] ni {0 1} } {
      lappend names $name
      continue
    }
    set db_net [$block findNet $name]
    set loads {}
    set driver_x ""
    foreach bterm [$db_net getBTerms] {
      set box [$bterm getBBox]
      set driver_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      set driver_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    }
    foreach iterm [$db_net getITerms] {
      lassign [lbf_centre $iterm] x y
      if { [$iterm isOutputSignal] } {
        set driver_x [expr { $x / double($dbu) }]
        set driver_y [expr { $y / double($dbu) }]
        continue
      }
      lappend loads [list [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] \
        [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    }
    set root [lbf_tree $name $loads]
    insert_buffer -net $net -load_pins [get_pins [lindex $root 0 0]] -buffer_cell sg13g2_buf_16 \
      -location [list $driver_x $driver_y] -buffer_name slew_root_$name
    puts "Constant net $name: [llength $loads] loads behind [expr { $::lbf_tree_buffers + 1 }] buffers"
  }
  if { ![llength $names] } { return }
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets [lmap name $names { string map {\\ {}} $name }]]
  repair_design -max_wire_length $::lbf_repair_wire_length -slew_margin $::env(ECO_SLEW_MARGIN) \
    -cap_margin $::env(ECO_CAP_MARGIN)
  unset_dont_touch [get_nets *]
}

# DEPTH OF THE USEFUL SKEW
# Each round's useful skew stacks on the last: on t11eco7, 13 registers sat behind six skew buffers
# (two rounds of three), and sign-off's port skew at slow read u_axi_w/m_data[214] 0.567 ns after
# the mean of the 603 port registers, against 0.5 ns. A register behind more than
# ECO_SKEW_MAX_DEPTH skew buffers moves its clock pin up the chain to that depth; a skew buffer
# left without loads goes. On t11eco7's extraction those registers kept 0.336 ns of setup slack
# or more at six buffers.
proc lbf_limit_skew_depth {} {
  if { ![info exists ::env(ECO_SKEW_MAX_DEPTH)] || $::env(ECO_SKEW_MAX_DEPTH) eq "" } { return }
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match *skew_buffer* [$inst getName]] } { continue }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { ![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential] } { continue }
      set chain {}
      set net [$iterm getNet]
      while { 1 } {
        set driver ""
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } { set driver [$other getInst] }
        }
        if { $driver eq "" || ![string match *skew_buffer* [$driver getName]] } { break }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
      }
      set extra [expr { [llength $chain] - $::env(ECO_SKEW_MAX_DEPTH) }]
      if { $extra <= 0 } { continue }
      set target [[[lindex $chain [expr { $extra - 1 }]] findITerm A] getNet]
      $iterm disconnect
      $iterm connect $target
      incr moved
      puts "Register [[$iterm getInst] getName]: clock behind [llength $chain] skew buffers, moved to [$target getName]"
    }
  }
  set removed 0
  for {set changed 1} {$changed} {} {
    set changed 0
    foreach inst [$block getInsts] {
      if { ![string match *skew_buffer* [$inst getName]] } { continue }
      set net [[$inst findITerm X] getNet]
      if { $net ne "NULL" && [llength [$net getITerms]] > 1 } { continue }
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } { odb::dbNet_destroy $net }
      incr removed
      set changed 1
    }
  }
  puts "Registers moved up their skew chains: $moved; skew buffers removed: $removed"
}

# STRONG DRIVERS
# Where repair_design leaves a pin over its slew or capacitance limit, the routed wire is much
# longer than its pins' spread (a two-pin net behind an sg13g2_a22oi_1 carried 317 fF in run
# f5eco), and the resizer's own buffering, which plans by that spread, did not split it. Such a
# net gets an sg13g2_buf_8 beside its driver, which then drives only that buffer.
proc lbf_strong_drivers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach name [lbf_electrical_violators] {
    set pin [lindex [get_pins -quiet $name] 0]
    if { $pin eq "" } { continue }
    set net [$pin net]
    if { $net eq "NULL" } { continue }
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net isSpecial] || [$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]] } { continue }
    dict set nets [$db_net getName] $db_net
  }
  set buffered 0
  dict for {name db_net} $nets {
    set driver ""
    foreach iterm [$db_net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" || [[[$driver getInst] getMaster] isBlock] } { continue }
    lassign [lbf_centre $driver] x y
    incr buffered
    insert_buffer -net [get_nets [string map {\\ {}} $name]] -buffer_cell sg13g2_buf_8 \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] -buffer_name strong_driver_$buffered
  }
  puts "Nets given a strong driver: $buffered"
}

# DETAILED ROUTING
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched;
# that net's wire is destroyed and the router runs again. Markers that the router leaves are not
# accepted: the nets in them lose their wires and are routed afresh, up to three times. The
# router can sit on a few markers for dozens of iterations (2 markers from the 8th to the 64th in
# run f5's antenna round), so ECO_ROUTE_ITERATIONS may end each attempt early and hand its
# markers to the next.
proc lbf_marker_nets {report} {
  if { ![file exists $report] } { return {} }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set names {}
  foreach {line name} [regexp -all -inline {net:(\S+)} $text] {
    if { $name ni {VDD VSS} } { lappend names $name }
  }
  return [lsort -unique $names]
}

proc lbf_marker_count {report} {
  if { ![file exists $report] } { return 0 }
  set stream [open $report]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

proc lbf_detailed_route {report} {
  set block [ord::get_db_block]
  set limit {}
  if { [info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne "" } {
    set limit [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
  }
  for {set attempt 1} {1} {incr attempt} {
    set saved [lbf_save_port_wires]
    set failed [catch { detailed_route -output_drc $report -verbose 1 {*}$limit } message]
    set restored [lbf_restore_port_wires $saved]
    if { $failed } {
      if { $attempt > 4 || ![string match *DRT-1231* $message] } { error $message }
      set stream [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
      set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
      close $stream
      set names {}
      foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } { lappend names [[$iterm getNet] getName] }
      }
      if { ![lbf_clear_routes $names] } { error $message }
      puts "DRT-1231: wires of [llength $names] nets destroyed"
      global_route -allow_congestion -congestion_iterations 30
      continue
    }
    set markers [lbf_marker_count $report]
    puts "Detailed routing attempt $attempt: $markers markers"
    if { $markers == 0 } {
      lbf_settle_port_wires [lbf_port_wire_faults $restored [file rootname $report]_port_wires.rpt]
      return
    }
    set names [lbf_marker_nets $report]
    if { $attempt > 3 } { utl::error FLW 951 "detailed routing left $markers markers after $attempt attempts" }
    puts "Nets in markers, routed afresh: $names"
    lbf_clear_routes $names
    global_route -allow_congestion -congestion_iterations 30
  }
}

# ANTENNA ROUNDS
# The antenna repair reroutes its diodes with the global router, which stops on nets under
# non-default rules (GRT-0183, run f4), so the rules are lifted for the repair and given back
# before the router runs. Diodes dropped under a Metal2 rail connector are legalized again with
# every other cell held (DPL-0010 otherwise stops the check after fill). Nets that gained a diode
# or whose cells shifted lose their wires, and congested guides are made again unmarked, or the
# router refuses them (DRT-0352).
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
  lbf_legalize_moved $moved
}

proc lbf_repair_antennas {} {
  set block [ord::get_db_block]
  set before [lbf_snapshot]
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" } {
      lappend ruled [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  # The diodes are legalized with the cells' padding in force, since the rule report on t11eco
  # found 42 diodes beside padded cells, every one from the antenna passes.
  source [file join $::env(ECO_SCRIPTS) padding.tcl]
  repair_antennas
  lbf_unpad
  foreach pair $ruled {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }
  lbf_diodes_off_connectors

  set touched [lbf_touched $before]
  set cleared [lbf_clear_routes $touched]
  puts "Antenna repair: [llength $touched] nets changed, $cleared wires destroyed"
  global_route -allow_congestion -congestion_iterations 30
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
}

# EXTRACTION
# The kit's pattern rules at one nominal corner, as the flow's final report extracts, and a copy
# for each corner with the capacitance unit scaled as sign-off scales it. The round's database is
# extracted in a session of its own, because extract_parasitics reorders every wire of the session
# it runs in: in run f5eco that dropped all 72,756 patches of the detailed router (9,874 minimum-area
# markers at sign-off) and the Metal4 stub of clk at its port (an open net at sign-off).
proc lbf_extract {odb folder} {
  file mkdir $folder
  set log $folder/extract.log
  if { [catch { exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$folder/nominal.spef \
                  openroad -no_splash -threads $::env(NUM_CORES) -exit \
                  [file join $::env(ECO_SCRIPTS) eco_extract.tcl] >& $log } message] } {
    utl::error FLW 957 "extraction of $odb stopped ($message), see $log"
  }
  set stream [open $log]
  set finished [regexp -line {^EXTRACTION FINISHED$} [read $stream]]
  close $stream
  if { !$finished || ![file exists $folder/nominal.spef] } {
    utl::error FLW 958 "extraction of $odb did not finish, see $log"
  }
  foreach corner $::env(CORNERS) {
    set scale [dict get $::lbf_cap_scales $corner]
    set in [open $folder/nominal.spef]
    set out [open $folder/[dict get $::lbf_spef_names $corner].spef w]
    while { [gets $in line] >= 0 } {
      if { [regexp {^\*C_UNIT 1 PF} $line] } { set line "*C_UNIT $scale PF" }
      puts $out $line
    }
    close $in
    close $out
  }
  file delete $folder/nominal.spef
}

# ROUNDS
set round_limit $::env(ECO_ROUNDS)
set spef_dir $::env(ECO_SPEF_DIR)
set previous ""
set records {}
set stamp [clock seconds]
proc lbf_stage {name} {
  set now [clock seconds]
  puts [format "ECO TIME %s: %d min %02d s" $name [expr { ($now - $::stamp) / 60 }] [expr { ($now - $::stamp) % 60 }]]
  set ::stamp $now
}

# NON-DEFAULT RULES LIFTED FOR THE EDITS' ROUTE
# With ECO_ROUTE_LIFT_RULES=1 the global router of the edits runs with no net under a non-default
# rule, as the antenna repair does: on run f8dio, with 547 input nets given diodes, the incremental
# route rerouted clk under its rule for congestion and stopped (GRT-0183, heap underflow in the 3D
# maze). The edits must then change no net under a rule, since those nets keep their routed wires
# and only the router's reservation for them changes; the rules are given back before any
# detailed routing.
proc lbf_lift_rules {} {
  set ::lbf_lifted_rules {}
  if { ![info exists ::env(ECO_ROUTE_LIFT_RULES)] || $::env(ECO_ROUTE_LIFT_RULES) in {"" 0} } { return }
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" } {
      lappend ::lbf_lifted_rules [list $net $rule [$net getName] [lbf_net_pins $net]]
      $net setNonDefaultRule NULL
    }
  }
  puts "Non-default rules lifted for the edits' global route: [llength $::lbf_lifted_rules] nets"
}

proc lbf_restore_rules {} {
  if { ![info exists ::lbf_lifted_rules] } { return }
  foreach entry $::lbf_lifted_rules {
    lassign $entry net rule name pins
    if { [lbf_net_pins $net] ne $pins } { utl::error FLW 974 "net $name under a non-default rule was changed by the edits" }
    $net setNonDefaultRule $rule
  }
  set ::lbf_lifted_rules {}
}

# Changed nets are routed globally in an incremental window, and every net without a wire must
# have guides for the detailed router afterwards.
proc lbf_route_changes {snapshot extra} {
  set touched [lsort -unique [concat [lbf_touched $snapshot] $extra]]
  set kept [expr { [info exists ::lbf_keep_wire_nets] ? $::lbf_keep_wire_nets : {} }]
  set cleared [lbf_clear_routes [lmap name $touched { expr { $name in $kept ? [continue] : $name } }]]
  if { [llength $kept] } { puts "Nets that keep their wires: [llength $kept]" }
  global_route -end_incremental
  puts "Nets changed: [llength $touched], wires destroyed: $cleared"
  set missing [lbf_check_guides]
  if { [llength $missing] } {
    puts "Nets without wire or guide after the incremental route: [llength $missing]; routed globally"
    global_route -allow_congestion -congestion_iterations 30
    set missing [lbf_check_guides]
    if { [llength $missing] } { utl::error FLW 953 "[llength $missing] nets have neither wire nor guide" }
  }
}

# Changed nets are timed on their global route, and every other net on its extraction. The
# estimate leaves a net out where its route misses a pin (EST-0350), which left most changed nets
# bare in run f5eco, so those nets take a placement estimate instead. Nets that kept their wires
# have no global route, so the estimates are read back for the changed nets alone: on f7eco's
# first attempt, every net went without a route and the whole design was timed on placement
# estimates (setup -0.25 ns where the extraction read -0.52 ns).
proc lbf_estimate {snapshot extra spef_dir list} {
  set touched [lsort -unique [lmap name [concat [lbf_touched $snapshot] $extra] { string map {\\ {}} $name }]]
  set stream [open $list w]
  puts $stream [join $touched \n]
  close $stream
  estimate_parasitics -placement -spef_file $::lbf_work/placement.spef
  estimate_parasitics -global_routing -spef_file $::lbf_work/route.spef

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set bare [dict create]
  foreach line [split $text \n] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } { continue }
    set bterm [[ord::get_db_block] findBTerm $name]
    if { $bterm ne "NULL" } {
      if { [$bterm getNet] ne "NULL" } { dict set bare [string map {\\ {}} [[$bterm getNet] getName]] 1 }
      continue
    }
    set pin [lindex [get_pins -quiet $name] 0]
    if { $pin eq "" } {
      puts "Driver $name in the annotation report is not in the design"
      continue
    }
    set net [$pin net]
    if { $net ne "NULL" } { dict set bare [string map {\\ {}} [get_full_name $net]] 1 }
  }
  set placed {}
  set routed {}
  foreach name $touched {
    if { [dict exists $bare $name] } { lappend placed $name } else { lappend routed $name }
  }
  foreach {suffix names} [list placed $placed routed $routed] {
    set stream [open $list.$suffix w]
    puts $stream [join $names \n]
    close $stream
  }

  # A second read_spef at a corner replaces the first one's nets, so the extracted nets and both
  # estimates go into one file.
  foreach corner $::env(CORNERS) {
    set name [dict get $::lbf_spef_names $corner]
    puts [exec python3 $::env(ECO_SCRIPTS)/spef_without.py --spef $::lbf_work/placement_$corner.spef \
      --nets $list.placed --keep --out $::lbf_work/placed_$name.spef]
    puts [exec python3 $::env(ECO_SCRIPTS)/spef_without.py --spef $::lbf_work/route_$corner.spef \
      --nets $list.routed --keep --add $::lbf_work/placed_$name.spef --out $::lbf_work/estimated_$name.spef]
    puts [exec python3 $::env(ECO_SCRIPTS)/spef_without.py --spef $spef_dir/$name.spef --nets $list \
      --add $::lbf_work/estimated_$name.spef --out $::lbf_work/kept_$name.spef]
    read_spef -reduce -corner $corner $::lbf_work/kept_$name.spef
    file delete $::lbf_work/kept_$name.spef $::lbf_work/placed_$name.spef $::lbf_work/estimated_$name.spef \
      $::lbf_work/placement_$corner.spef $::lbf_work/route_$corner.spef
  }
  puts "Changed nets: [llength $touched], on their global route: [llength $routed],\
    on a placement estimate for want of one: [llength $placed]"
}

# OPEN NETS
# The detailed router's ECO passes also rewrite nets that the round did not change, and can drop
# a segment of a clock trunk under its non-default rule: in run f7eco the Metal4 run of
# clknet_2_0_0_clk_regs between its two Via4 cuts at x = 384.96 um (y = 430.92 to 525.00 um) was
# lost, which left the net open at sign-off. Each extraction is read for nets whose pins its
# resistors do not join.
proc lbf_open_nets {spef_dir} {
  set list $::lbf_work/open_nets.txt
  set spef $spef_dir/[dict get $::lbf_spef_names [lindex $::env(CORNERS) 0]].spef
  puts [exec python3 $::env(ECO_SCRIPTS)/spef_opens.py --spef $spef --out $list]
  set stream [open $list]
  set names [regexp -all -inline {\S+} [read $stream]]
  close $stream
  return $names
}

set first_round $::env(ECO_FIRST_ROUND)
# Net names keep the backslashes of the database (g_window\[0\].u_window.s2_first\[9\]), so the
# list is split on white space and not read as a Tcl list, which would drop them.
set ::lbf_reroute_names [regexp -all -inline {\S+} $::env(ECO_REROUTE_NETS)]
# ECO_START=route takes ECO_ODB as the database that a round wrote before its routing,
# ECO_START=antenna the one it wrote after, and ECO_START=opens the one it wrote after its antenna
# passes; the first round goes on from there.
set start_stage [expr { [info exists ::env(ECO_START)] ? $::env(ECO_START) : "edits" }]
for {set round $first_round} {$round < $first_round + $round_limit} {incr round} {
  if { $round == $first_round && $start_stage ne "edits" } {
    lbf_stage "round $round reading its database, from $start_stage"
  } else {
    lappend records [lbf_report "round $round, start"]
    lbf_stage "round $round reading"
    set round_start [lbf_snapshot]

    # EDITS ON THE ROUTED DATABASE
    lbf_lift_rules
    global_route -start_incremental
    set reroute {}
    set names [lbf_open_nets $spef_dir]
    if { $round == $first_round } { lappend names {*}$::lbf_reroute_names }
    foreach name $names {
      set net [$block findNet $name]
      if { $net eq "NULL" } { utl::error FLW 952 "net $name to route again is not in the design" }
      lappend reroute $name
    }
    if { [llength $reroute] } { puts "Nets routed again: $reroute" }
    lbf_diodes_off_columns $reroute
    lbf_move_trunk_sinks
    lbf_split_clock_nets
    lbf_early_port_registers
    lbf_split_antenna_nets
    lbf_buffer_ports
    lbf_drop_long_diodes
    lbf_buffer_macro_outputs
    lbf_pull_gates
    lbf_skew_port_captures
    lbf_limit_skew_depth
    lbf_upsize_drivers
    lbf_find_slew_nets
    lbf_block_input_diodes
    lbf_input_pin_diodes
    lbf_diodes_onto_pins
    lbf_pad_diodes
    lbf_legalize $round_start
    lbf_route_changes $round_start $reroute
    lbf_restore_rules
    lbf_estimate $round_start $reroute $spef_dir $::lbf_work/changed_${round}_0.txt
    lappend records [lbf_report "round $round, edits on their global route"]
    lbf_stage "round $round edits"

    # REPAIR
    # The repairs time the nets they change on placement estimates, never as bare pins, and the
    # changes are then routed globally and timed on that route before the next pass. Routed wires
    # here carry more than their global route (458 fF against 283 fF estimated on one refill net of
    # run f5), so the repairs keep margins.
    # The setup repair's rebuffering stopped on a net whose loaded route misses a pin (GRT-0703,
    # run f5eco), so it runs again without buffering if it stops.
    # The top bounds its repair's wires more loosely than its diodes' nets: at 1,400 um on run t11,
    # repair_design split 83 routed nets over the partitions, took setup from -0.33 to -0.66 ns
    # and left a buffer on a partition that legalization could not place (DPL-0036).
    set ::lbf_repair_wire_length $::env(ECO_MAX_WIRE_LENGTH)
    if { [info exists ::env(ECO_REPAIR_WIRE_LENGTH)] && $::env(ECO_REPAIR_WIRE_LENGTH) ne "" } {
      set ::lbf_repair_wire_length $::env(ECO_REPAIR_WIRE_LENGTH)
    }
    for {set pass 1} {$pass <= $::env(ECO_REPAIR_PASSES)} {incr pass} {
      est::set_parasitics_src placement
      set before [lbf_snapshot]
      # On the top, three buffers that repair_design put on the reset fan-out read setup from
      # -0.11 to -0.61 ns (t11eco4), so the top can leave its slew to the strong drivers below
      # (ECO_REPAIR_DESIGN=0).
      if { ![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN) } {
        repair_design -max_wire_length $::lbf_repair_wire_length -slew_margin $::env(ECO_SLEW_MARGIN) \
          -cap_margin $::env(ECO_CAP_MARGIN)
      }
      lbf_repair_slew_nets
      lbf_strong_drivers
      lappend records [lbf_report "round $round pass $pass, repair_design"]
      # On the top the setup repair read worse after each pass (t11eco3: -0.43 to -0.65 ns on its
      # estimates), so the top can leave setup to its edits (ECO_SETUP_REPAIR=0).
      if { ![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR) } {
        if { [catch { repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 } message] } {
          puts "Setup repair stopped ($message); it runs again without buffering"
          repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering
        }
        lappend records [lbf_report "round $round pass $pass, setup repair"]
      }
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
      lappend records [lbf_report "round $round pass $pass, hold repair"]
      lbf_legalize $before
      global_route -start_incremental
      lbf_route_changes $before {}
      lbf_estimate $round_start $reroute $spef_dir $::lbf_work/changed_${round}_$pass.txt
      lappend records [lbf_report "round $round pass $pass, on the global route"]
      lbf_stage "round $round repair pass $pass"
    }
    write_db $::lbf_work/round_${round}_placed.odb
  }

  # ROUTING
  lbf_rename_diodes
  if { $round != $first_round || $start_stage ni {antenna opens} } {
    lbf_detailed_route $::env(REPORTS_DIR)/6_0_eco_drc_$round.rpt
    write_db $::lbf_work/round_${round}_routed.odb
    lbf_stage "round $round detailed route"
  }
  set antenna_passes [expr { $round == $first_round && $start_stage eq "opens" ? 0 : $::env(ECO_ANTENNA_PASSES) }]
  for {set pass 1} {$antenna_passes && [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas_${round}_$pass.log]} {incr pass} {
    if { $pass > $antenna_passes } {
      puts "Antenna violations left after $antenna_passes passes of repair"
      break
    }
    lbf_repair_antennas
    lbf_detailed_route $::env(REPORTS_DIR)/6_0_eco_drc_${round}_antenna_$pass.rpt
    # A pass can sit on one tile of the router for long (t11eco5's third pass, over 25 minutes),
    # so each pass's database is kept for ECO_START=antenna.
    write_db $::lbf_work/round_${round}_routed.odb
    lbf_stage "round $round antenna pass $pass"
  }

  # EXTRACTION
  # A net whose extraction leaves its pins apart is routed again, up to twice, and the round is
  # extracted anew. Fill waits for the last round, because once the detailed router has run,
  # remove_fillers takes each filler out of the router's own index too: on the top (1.49 million
  # fillers, run t11eco) it had not finished after 28 minutes.
  set spef_dir $::lbf_work/round_$round
  for {set attempt 1} {1} {incr attempt} {
    if { ![design_is_routed -verbose] } { utl::error FLW 955 "the design has unrouted nets after round $round" }
    write_db $::lbf_work/round_$round.odb
    lbf_extract $::lbf_work/round_$round.odb $spef_dir
    set opens [lbf_open_nets $spef_dir]
    lbf_stage "round $round extraction"
    if { ![llength $opens] } { break }
    if { $attempt > 2 } { utl::error FLW 960 "[llength $opens] nets are still open after round $round: $opens" }
    puts "Nets open in the extraction, routed again: $opens"
    global_route -start_incremental
    lbf_clear_routes $opens
    global_route -end_incremental
    # The incremental route can leave a net whose wire alone was destroyed without guides (four
    # clock nets of run t11eco), and the detailed router then leaves it unrouted.
    set missing [lbf_check_guides]
    if { [llength $missing] } {
      puts "Nets without guides after the incremental route: $missing; routed globally"
      global_route -allow_congestion -congestion_iterations 30
    }
    lbf_detailed_route $::env(REPORTS_DIR)/6_0_eco_drc_${round}_open_$attempt.rpt
    lbf_stage "round $round open nets, attempt $attempt"
  }

  # EXTRACTED TIMING
  lbf_read_parasitics $spef_dir
  set result [lbf_report "round $round, extracted"]
  lappend records $result
  lbf_stage "round $round extracted timing"

  regexp {slow setup (\S+) hold (\S+),} $result -> setup hold
  set worst_hold 0
  foreach {match value} [regexp -all -inline {hold (\S+),} $result] { set worst_hold [expr { min($worst_hold, $value) }] }
  regexp {slew (\d+) capacitance (\d+) fanout (\d+)} $result -> slews caps fanouts
  set electrical [expr { $slews + $caps + $fanouts }]
  puts "Round $round result: setup $setup ns, worst hold $worst_hold ns, $electrical electrical misses"
  if { $setup >= 0 && $worst_hold >= 0 && $electrical == 0 } { break }
  if { $previous ne "" && $setup <= [lindex $previous 0] && $worst_hold <= [lindex $previous 1] } {
    puts "Round $round did not improve on the round before it: rounds end"
    break
  }
  set previous [list $setup $worst_hold]
}

# FILL
# The padding of the routing settings serves legalization only; the check after fill reads it.
lbf_unpad
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
lbf_stage "fill"

puts "ECO SUMMARY"
foreach line $records { puts "  $line" }
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO ROUNDS FINISHED"
