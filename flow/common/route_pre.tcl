# GLOBAL ROUTING CAPACITY
# Metal2 carries most pin access, so it keeps the most room. These replace the flat 0.3 of the
# floorplan only for routing: the placer read the flat value. With 0.65 and 0.5 on Metal2 and
# Metal3, run f1 overflowed around the macros. Run f4 still overflowed at the west mouth of a
# macro channel, by 65 with 0.55 and 0.4 and by 5 with 0.5 and 0.3, where the clock nets above
# the leaves leave horizontally on Metal5 alone. The incremental routing of the later repairs
# fails on any overflow, so the horizontal layers keep more of their tracks. Run f5 overflowed
# there again, on Metal3 (19) and Metal5 (28), the two horizontal layers, so they keep more still.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

# CLOCK LAYERS
# Clock nets above the leaves stay on Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

source [file join [file dirname [info script]] padding.tcl]

# The repair after global routing starts from the same cells as the earlier repairs.
source flow/common/repair_cells.tcl

# ANTENNA REPAIR
# Diodes placed on the global route's estimate left 150 violations to the round after detailed
# routing (run f5), whose reroute then took over two hours. Where LBF_ANTENNA_MARGIN is set, the
# repairs at this stage keep that margin on the ratio, so the detailed route's longer wires stay
# within it. At the top, diodes of the stock repair broke the padding and blocked-layer checks of
# the placement (DPL-0010 and DPL-0011, run t10), so every repair is followed by a legalization
# with the moved diodes' nets routed again.
if { [info commands ::lbf_repair_antennas_stock] eq "" } {
  rename ::repair_antennas ::lbf_repair_antennas_stock
  proc ::repair_antennas { args } {
    if { [info exists ::env(LBF_ANTENNA_MARGIN)] && [lsearch -exact $args -ratio_margin] < 0 } {
      lappend args -ratio_margin $::env(LBF_ANTENNA_MARGIN)
    }
    set result [::lbf_repair_antennas_stock {*}$args]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    return $result
  }
}
