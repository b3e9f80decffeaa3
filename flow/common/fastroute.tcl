# Placement routing layers

# Keep a flat adjustment here, since the placer reads it and inflates cells
# with larger values. Global routing sets its own per layer.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
