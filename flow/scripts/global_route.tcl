# ROUTING LAYERS
# Signals keep to M2 to M7 and the clock to M4 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
