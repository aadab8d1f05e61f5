# ==============================================================================
# global_route_pre.tcl : diodes, parasitics and capacity for global routing
# ==============================================================================

source [file join [file dirname [info script]] route_macro_diodes.tcl]
source [file join [file dirname [info script]] route_rc.tcl]

# With the placement's reserve of 0.65 and 0.5, the reroute after the
# repair overflowed onto the edges of the north bank row (GRT-0116), where
# every net between the centre and the north band runs along the row to a
# channel. Global routing takes a smaller reserve on Metal2 and Metal3.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.40
