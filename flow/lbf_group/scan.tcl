# SCAN CHAINS
# Eight chains are stitched by location once the cells are placed: the flops are cut into eight
# vertical strips of equal count, and each chain snakes up the west half of its strip from the
# south edge, where its scan_in and scan_out pins are, and back down the east half. The scan
# ports stand in the RTL with scan_out tied low, so the stitch moves each scan_out from its tie to
# the last flop of its chain.
set block [ord::get_db_block]
set chains 8

proc lbf_iterm { inst name } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] eq $name } { return $iterm }
  }
  return NULL
}

proc lbf_port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc lbf_output_net { block iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Snake through flops in bands one row pitch apart, from the south (upward 1) or the north.
proc lbf_snake { flops upward } {
  set flops [lsort -integer -index 1 {*}[expr { $upward ? {} : {-decreasing} }] $flops]
  set ordered {}
  set band {}
  set band_y ""
  set east 1
  foreach flop $flops {
    set y [lindex $flop 1]
    if { $band_y ne "" && $y != $band_y } {
      lappend ordered {*}[lsort -integer -index 0 {*}[expr { $east ? {} : {-decreasing} }] $band]
      set east [expr { !$east }]
      set band {}
    }
    set band_y $y
    lappend band $flop
  }
  lappend ordered {*}[lsort -integer -index 0 {*}[expr { $east ? {} : {-decreasing} }] $band]
  return $ordered
}

set flops {}
foreach inst [$block getInsts] {
  if { [lbf_iterm $inst SCD] ne "NULL" && [lbf_iterm $inst SCE] ne "NULL" } {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set total [llength $flops]
if { $total < $chains } { utl::error FLW 920 "Only $total scan flops found" }

set scan_enable [lbf_port_net $block scan_en]
set flops [lsort -integer -index 0 $flops]
set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $total / $chains }]
  set last [expr { ($chain + 1) * $total / $chains - 1 }]
  set strip [lrange $flops $first $last]

  # up the strip's west half and down its east half, so that both ends are at the south edge
  set half [expr { [llength $strip] / 2 }]
  set ordered [concat [lbf_snake [lrange $strip 0 [expr { $half - 1 }]] 1] \
    [lbf_snake [lrange $strip $half end] 0]]

  set previous [lbf_port_net $block "scan_in\[$chain\]"]
  set index 0
  foreach flop $ordered {
    set inst [lindex $flop 2]
    [lbf_iterm $inst SCE] connect $scan_enable
    [lbf_iterm $inst SCD] connect $previous
    set previous [lbf_output_net $block [lbf_iterm $inst Q] "scan_chain_${chain}_$index"]
    incr index
  }

  # move scan_out from its tie cell to the chain's end
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if { $old ne "NULL" } {
    $bterm disconnect
    # Synthesis may have merged every constant 0 into the net of the port. That net keeps its
    # other loads, so it is renamed, or the netlist would drive the port from the tie as well.
    if { [$old getName] eq [$bterm getName] } { $old rename "scan_tie_$chain" }
    if { [llength [$old getBTerms]] == 0 } {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if { [[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$old getITerms]] == 1 } {
          odb::dbInst_destroy $driver
        }
      }
      if { [llength [$old getITerms]] == 0 } { odb::dbNet_destroy $old }
    }
  }
  $bterm connect $previous
  lappend lengths $index
}
puts "Scan chains stitched: $chains chains of $lengths flops, $total in all"

# The port buffers of this stage come without supply connections.
global_connect
