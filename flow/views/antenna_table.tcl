# Each input pin of a routed block, with the largest cumulative antenna ratio that its own wiring
# gives a gate before any diffusion joins, for the level above to add its own wiring to.
source [file join [file dirname [info script]] .. common antenna_ratios.tcl]
read_db $::env(TABLE_ODB)
set block [ord::get_db_block]
check_antennas -verbose -report_file $::env(TABLE_REPORT)
set ratios [lbf_unprotected_ratios $::env(TABLE_REPORT) 200]

set out [open $::env(TABLE_OUT) w]
set pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" } { continue }
  set net [$bterm getNet]
  if { $net eq "NULL" } { continue }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if { [dict exists $ratios $name] } { set worst [expr { max($worst, [dict get $ratios $name]) }] }
  }
  puts $out "[$bterm getName] $worst"
  incr pins
}
close $out
puts "ANTENNA TABLE WRITTEN: $pins input pins"
