# UNPROTECTED CUMULATIVE RATIOS
# check_antennas -verbose gives each gate pin's cumulative area ratio per metal layer, with the
# required ratio it is held to: 200 (the technology's bound) while no diffusion has joined the net
# at that layer, and a much larger one after. Returns pin -> the largest ratio while unprotected.
proc lbf_unprotected_ratios {report limit} {
  set ratios [dict create]
  set pin ""
  set ratio ""
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> pin] } {
      set ratio ""
    } elseif { [regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> value] } {
      set ratio $value
    } elseif { $pin ne "" && $ratio ne "" && [regexp {^\s*Required ratio:\s+(\S+) \(Cumulative area\)} $line -> required] } {
      if { $required > 0 && $required <= $limit } {
        if { ![dict exists $ratios $pin] || [dict get $ratios $pin] < $ratio } { dict set ratios $pin $ratio }
      }
      set ratio ""
    }
  }
  close $file
  return $ratios
}
