# ONE CORNER
# Read as sign-off reads a layout: Liberty first, then the database, the parasitics, the SDC with
# the tree built and the parasitics again, because the port budgets ask for arrivals before the
# parasitics are final.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

# ENDPOINTS
set stream [open $::env(TIMING_OUT).new w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $stream [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] \
      [format %.6f [expr { [$end slack] * 1e9 }]] [get_full_name [$end pin]]] \t]
  }
}
puts $stream "end"
close $stream
file rename -force $::env(TIMING_OUT).new $::env(TIMING_OUT)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
