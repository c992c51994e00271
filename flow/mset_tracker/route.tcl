# =============================================================================
# route.tcl : tracker partition global routing capacity
# =============================================================================

# Crowded Metal2 slows detailed routing most, so it keeps the largest
# reserve. These stand here rather than at the floorplan, where the placer
# would read them as congestion.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5
