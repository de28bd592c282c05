# ==============================================================================
# cts_route_layers.tcl : clock trunk layers for global routing
# ==============================================================================

# Clock nets that reach no register or partition clock pin are the H-tree
# trunk, the taps' nets to the local roots and the upper levels of the local
# trees. They route on M6 and M7 only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
