source [file join [file dirname [info script]] flat_design.tcl]
set paths $::env(TIMING_PATHS)
set report $::env(TIMING_REPORT)

# SLACK
# A check with no path gives an infinite slack, which is a missing figure here, never a pass.
set figures {}
foreach check {setup hold} side {max min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  if { ![string is double -strict $worst] || abs($worst) > 1e6 } {
    fault "$check slack of $mode at $corner cannot be computed ($worst)"
    set worst nan
  } elseif { $worst < 0 } {
    fault [format "%s slack of %s at %s is %.3f ns" $check $mode $corner $worst]
  }
  if { ![string is double -strict $total] || abs($total) > 1e9 } {
    fault "$check total negative slack of $mode at $corner cannot be computed ($total)"
    set total nan
  }
  lappend figures $check $worst $total $failing
}

# WORST PATHS
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
if { ![file size $report] } { fault "no paths written to $report" }

puts "RESULT $mode $corner $figures"
if { $faults } {
  puts "CHECK FAILED: $faults faults"
  exit 1
}
puts "CHECK PASSED"
