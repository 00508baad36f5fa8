# CELLS AND WIRE VALUES
# Every hook before a placement, the tree or global routing sources this file, so the stage's
# repairs and estimates are set here too. A check that only wants the padded cells sets
# lbf_padding_only, since it loads no Liberty.
if { ![info exists ::lbf_padding_only] } { source [file join [file dirname [info script]] stage_setup.tcl] }

# CELL PADDING
# One site on each side of every cell with five or more signal pins. The list is read from the
# cell LEF, so it follows the kit, and the padding is set again before each legalization because
# it is not kept in the database.
proc lbf_wide_masters { lef_file min_pins } {
  set masters {}
  set macro ""
  set signal_pins 0
  set pin_use SIGNAL
  set stream [open $lef_file]
  while { [gets $stream line] >= 0 } {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1]; set signal_pins 0 }
      PIN { set pin_use SIGNAL }
      USE { set pin_use [string trimright [lindex $words 1] ";"] }
      END {
        set name [lindex $words 1]
        if { $macro eq "" } { continue }
        if { $name eq $macro } {
          if { $signal_pins >= $min_pins } { lappend masters $macro }
          set macro ""
        } elseif { $name ne "" && $pin_use ni {POWER GROUND} } {
          incr signal_pins
        }
      }
    }
  }
  close $stream
  return $masters
}

set ::lbf_padded_masters [lbf_wide_masters $::env(SC_LEF) 5]
set lbf_present {}
foreach master $::lbf_padded_masters {
  if { [[ord::get_db] findMaster $master] ne "NULL" } { lappend lbf_present $master }
}
set_placement_padding -masters $lbf_present -left 1 -right 1
puts "Padding one site each side of [llength $lbf_present] masters with five or more signal pins"
