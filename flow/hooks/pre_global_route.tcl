# ==============================================================================
# pre_global_route.tcl
# Per-layer capacity margins for global routing
# ==============================================================================

# Set here rather than in FASTROUTE_TCL, since the placer reads the floorplan's
# margins and would inflate cells by them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
