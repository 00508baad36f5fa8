# FOCAL PIN REGISTERS
proc lbf_is_register { inst } {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# The register whose D input the port reaches through at most the given number of gates (two: an
# input buffer and the load enable), or that drives the port through as many.
proc lbf_port_register { bterm { gates 2 } } {
  set net [$bterm getNet]
  if { $net eq "NULL" } { return "" }
  if { [$bterm getIoType] eq "INPUT" } {
    set front [list $net]
    for { set depth 0 } { $depth <= $gates } { incr depth } {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } { continue }
          set inst [$iterm getInst]
          if { [lbf_is_register $inst] } {
            if { [[$iterm getMTerm] getName] eq "D" } { return $inst }
            continue
          }
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] ne "NULL" } { lappend next [$out getNet] }
          }
        }
      }
      set front $next
    }
  } else {
    for { set depth 0 } { $depth <= $gates } { incr depth } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
      }
      if { $driver eq "" } { return "" }
      if { [lbf_is_register $driver] } { return $driver }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { lappend inputs [$iterm getNet] }
      }
      if { [llength $inputs] != 1 } { return "" }
      set net [lindex $inputs 0]
    }
  }
  return ""
}

proc lbf_focal_ports { block } {
  set ports {}
  foreach bterm [$block getBTerms] {
    if { [regexp {^(fidx_delay\[|fout_data\[|fout_valid$)} [$bterm getName]] } { lappend ports $bterm }
  }
  return $ports
}
