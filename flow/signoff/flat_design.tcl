set faults 0
proc fault { message } {
  puts "FAIL $message"
  incr ::faults
}

proc need_file { path } {
  if { ![file readable $path] } {
    puts "FAIL $path is missing"
    puts "CHECK FAILED"
    exit 1
  }
}

set design $::env(FLAT_DESIGN)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set instances $::env(FLAT_INSTANCES)
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_TOP_SPEF)] {
  need_file $path
}
if { [llength $instances] } { need_file $::env(FLAT_GROUP_SPEF) }

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if { [catch { link_design $design } message] } {
  puts "FAIL $design does not link: $message"
  puts "CHECK FAILED"
  exit 1
}

# Each partition copy must be the partition's own netlist. A Liberty cell of the same name would
# time the copy as a black box and hide every path inside it, and so would a cell that the
# linker left as a black box for want of a Liberty cell.
foreach name $instances {
  set cell [get_cells -quiet $name]
  if { [llength $cell] != 1 } {
    fault "instance $name is missing"
  } elseif { ![get_property $cell is_hierarchical] } {
    fault "instance $name is a leaf cell ([get_property $cell ref_name]), not the partition netlist"
  }
}
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } { continue }
  if { [get_property $cell liberty_cell] in {"" NULL} } { lappend black_boxes [get_full_name $cell] }
}
if { [llength $black_boxes] } {
  fault "[llength $black_boxes] cells without a Liberty cell, first: [lrange $black_boxes 0 4]"
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach name $instances {
  read_spef -path $name $::env(FLAT_GROUP_SPEF)
}

# CONSTRAINTS
# The SDC propagates clocks and places port budgets at the built tree's mean arrival only once it
# sees clock_tree_built. A clock-path slew limit is kept aside as it is read, because the timer
# gives it back only as a violation.
set ::clock_tree_built 1
set clock_slew_limits {}
rename set_max_transition lbf_set_max_transition
proc set_max_transition { args } {
  if { "-clock_path" in $args } { lappend ::clock_slew_limits $args }
  lbf_set_max_transition {*}$args
}
read_sdc $::env(FLAT_SDC)
if { [info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne "" } {
  puts "adding constraints from $::env(FLAT_EDIT)"
  source $::env(FLAT_EDIT)
}
rename set_max_transition {}
# The top's functional SDC takes the setup requirement off the partitions' scan inputs, named as
# the leaf pins that sign-off sees (its section Scan ports gives the reason). Here they are
# hierarchical pins, which are no endpoints, so the same exception is given through them.
if { $mode eq "func" && [llength [get_cells -quiet scan_lockup_*]] } {
  foreach name $instances {
    set pins [get_pins -quiet $name/scan_in*]
    if { [llength $pins] } { set_false_path -setup -through $pins }
  }
}
rename lbf_set_max_transition set_max_transition
if { [llength [all_clocks]] } { set_propagated_clock [all_clocks] }

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found \d+ unannotated drivers} $annotation] } {
  fault "no parasitic annotation report"
}

# Unused inputs and dummy clock loads drive nets with no load, which need no parasitics.
set unannotated {}
foreach line [split $annotation "\n"] {
  if { ![regexp {^ (\S+)$} $line -> name] } { continue }
  set driver [get_pins -quiet $name]
  if { [llength $driver] } {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if { [llength $net] == 0 || $net eq "NULL" } { continue }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if { [llength $loads] + [llength $outputs] } { lappend unannotated $name }
}
if { [llength $unannotated] } {
  fault "[llength $unannotated] loaded drivers without parasitics, first: [lrange $unannotated 0 4]"
}
