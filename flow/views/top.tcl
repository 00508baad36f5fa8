# TOP TIMING VIEW
# One corner a session, as for the partition: with several corners loaded, write_timing_model gives
# every view the slow corner's clock-to-output. The partitions are timed by their own views.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
read_db $::env(TOP_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The scan ports keep their arcs in the model, so scan_en is left free as in the flow.
set ::env(LBF_SCAN_FREE) 1
set ::clock_tree_built 1
rename set_driving_cell lbf_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TOP_SDC)
rename set_driving_cell {}
rename lbf_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

# CLOCK ARRIVALS
# The model's clock-tree path counts the top's own registers only. The partitions' flops lie a
# partition tree later, which the internal latency of their views adds.
report_clock_latency -clocks [all_clocks]
report_clock_latency -clocks [get_clocks clk] -include_internal_latency
foreach pin [get_pins -quiet u_group*/clk] {
  report_arrival $pin
}

set model $views/lbf_top_$corner.lib
write_timing_model -library_name lbf_top_$corner -cell_name lbf_top $model.new
set stream [open $model.new]
set text [read $stream]
close $stream
set stream [open $model w]
puts $stream "/* [file tail $::env(TOP_ODB)], routed, propagated clock, [file tail $::env(TOP_SPEF)] */"
puts -nonewline $stream $text
close $stream
file delete $model.new

# CLOCK INSERTION
# The model's clock-tree paths end at the sinks of latest and earliest latency, but give the delay
# to the sink's pin without the internal latency of a partition view. At the fast corner the latest
# sink is a partition pin and the model read 0.73 ns against 1.85 ns to the partition's flops. The
# insertion is measured again with that internal latency and without derates, as in the model's
# other values, and the hand-off script writes it into the view.
foreach kind {-early -late} {
  foreach delay {-cell_delay -net_delay} {
    set_timing_derate $kind $delay 1.0
  }
}
set stream [open $views/lbf_top_$corner.insertion w]
foreach clock [all_clocks] {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set rows [regexp -all -inline -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $text]
  if {[llength $rows] != 6} {
    utl::error FLW 931 "no rise and fall latency of [get_name $clock] in:\n$text"
  }
  lassign $rows - min_rise max_rise - min_fall max_fall
  puts $stream "[get_name $clock] min $min_rise $min_fall"
  puts $stream "[get_name $clock] max $max_rise $max_fall"
}
close $stream

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lbf_top.lef
}
