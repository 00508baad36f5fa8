# CLOCK FANOUT
# The tree builder left single buffers that drive 16 flops behind a clock gate (run f5), over the
# Liberty fanout limit of 8. Such a buffer gets a twin on the same input, which takes the sinks on
# the far side of the pair's centre.
proc lbf_split_clock_fanout { limit } {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![regexp {^(clkbuf|clkload)} [$inst getName]] || ![string match sg13g2_buf* [$master getName]] } { continue }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if { $input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL" } { continue }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
      if { ![$iterm isOutputSignal] } { lappend sinks $iterm }
    }
    if { [llength $sinks] <= $limit } { continue }

    set ordered {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend ordered [list $iterm $x $y]
    }
    set span_x [expr { [tcl::mathfunc::max {*}[lmap s $ordered {lindex $s 1}]] - [tcl::mathfunc::min {*}[lmap s $ordered {lindex $s 1}]] }]
    set span_y [expr { [tcl::mathfunc::max {*}[lmap s $ordered {lindex $s 2}]] - [tcl::mathfunc::min {*}[lmap s $ordered {lindex $s 2}]] }]
    set axis [expr { $span_x >= $span_y ? 1 : 2 }]
    set ordered [lsort -integer -index $axis $ordered]
    set moved [lrange $ordered [expr { [llength $ordered] / 2 }] end]

    set net [odb::dbNet_create $block [$inst getName]_split]
    $net setSigType CLOCK
    set twin [odb::dbInst_create $block $master [$inst getName]_twin]
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $twin setLocation [expr { $sum_x / [llength $moved] }] [expr { $sum_y / [llength $moved] }]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [$input getNet]
    [$twin findITerm X] connect $net
    incr split
  }
  puts "Clock buffers split over fanout $limit: $split"
}
