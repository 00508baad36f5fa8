# MACRO CLOCK TAPS
# The tree builder balanced the SRAM clock pins against the flops with delay chains, and after
# routing they arrived 1.1 ns after the flops (run f5). The SRAM's hold time on its inputs is
# 0.98 ns at the slow corner and its clock-to-output 5.15 ns, so both its input hold and its read
# path gain from an early clock. Each macro clock pin is moved to a buffer of its own, fed from the
# nearest register-tree buffer whose output the clock reaches about LBF_MACRO_CLOCK_EARLY ahead of
# the flops' mean, and the delay chains that are left without loads are removed. The arrivals are
# the placement estimate's.
proc lbf_tree_depths { net depth depths_name } {
  upvar $depths_name depths
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![string match sg13g2_buf* [[$inst getMaster] getName]] } { continue }
    dict set depths [$inst getName] $depth
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
        lbf_tree_depths [$out getNet] [expr { $depth + 1 }] depths
      }
    }
  }
}

proc lbf_feeds_macro { inst } {
  foreach out [$inst getITerms] {
    if { ![$out isOutputSignal] || [$out getNet] eq "NULL" } { continue }
    foreach load [[$out getNet] getITerms] {
      if { [$load isOutputSignal] } { continue }
      set master [[$load getInst] getMaster]
      if { [$master isBlock] } { return 1 }
      if { [string match sg13g2_buf* [$master getName]] && [lbf_feeds_macro [$load getInst]] } { return 1 }
    }
  }
  return 0
}

proc lbf_driven_net { inst } {
  foreach out [$inst getITerms] {
    if { [$out isOutputSignal] } { return [$out getNet] }
  }
  return "NULL"
}

proc lbf_macro_clock_taps { port early } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $port] getNet]
  set depths [dict create]
  lbf_tree_depths $root 0 depths

  # Register-tree buffers and their arrivals
  estimate_parasitics -placement
  set register_buffers {}
  dict for {name depth} $depths {
    set inst [$block findInst $name]
    if { [lbf_feeds_macro $inst] || [lbf_driven_net $inst] eq "NULL" } { continue }
    set arrival [get_property [get_pins -of_objects [get_cells $name] -filter "direction == output"] arrival_max_rise]
    lappend register_buffers [list $inst $arrival]
  }
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } { continue }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  set flop_arrival [expr { $sum / $count }]
  set target [expr { $flop_arrival - $early - 0.15 }]
  puts [format "Macro clock taps: flops' mean arrival %.3f ns, tap target %.3f ns" $flop_arrival $target]

  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    set clock_pin [$inst findITerm A_CLK]
    if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } { continue }
    set pin_box [$clock_pin getBBox]
    set pin_x [$pin_box xCenter]
    set pin_y [$pin_box yMin]

    # Nearest register-tree buffer within 0.1 ns of the target
    set best "NULL"
    set best_cost 0
    foreach pair $register_buffers {
      lassign $pair buffer arrival
      lassign [$buffer getLocation] x y
      set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
      set cost [expr { $distance + 10000.0 * max(0.0, abs($arrival - $target) - 0.1) }]
      if { $best eq "NULL" || $cost < $best_cost } {
        set best $buffer
        set best_cost $cost
        set best_distance $distance
        set best_arrival $arrival
      }
    }
    if { $best eq "NULL" } { utl::error FLW 951 "no register-tree buffer for [$inst getName]" }
    set index $moved
    set net [odb::dbNet_create $block lbf_macro_clk_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master lbf_macro_clkbuf_$index]
    $buffer setLocation [expr { $pin_x - round(2.0 * $dbu) }] [expr { $pin_y - round(12.0 * $dbu) }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lbf_driven_net $best]
    [$buffer findITerm X] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    puts [format "Macro clock %s: tap %s at %.3f ns, %.0f um away" [$inst getName] [$best getName] \
      $best_arrival $best_distance]
    incr moved
  }

  # Delay chains without loads
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach inst [$block getInsts] {
      if { ![string match sg13g2_buf* [[$inst getMaster] getName]] } { continue }
      if { ![regexp {^(clkbuf|delaybuf)_} [$inst getName]] } { continue }
      set out [lbf_driven_net $inst]
      if { $out eq "NULL" } { continue }
      set loads [expr { [llength [$out getITerms]] - 1 + [llength [$out getBTerms]] }]
      if { $loads > 0 } { continue }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set found 1
    }
  }
  puts "Macro clock taps: $moved macros moved, $removed buffers without loads removed"
}
