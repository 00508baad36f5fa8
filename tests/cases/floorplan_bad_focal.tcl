# The register behind one focal-index pin moved 300 um into the core.
source flow/lbf_group/pin_registers.tcl
set flop [lbf_port_register [[ord::get_db_block] findBTerm {fidx_delay[7]}] 4]
lassign [$flop getLocation] x y
$flop setLocation $x [expr { $y + 300000 }]
