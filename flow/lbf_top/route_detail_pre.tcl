source [file dirname [info script]]/clock_ports.tcl
lbf_clock_port_nets
