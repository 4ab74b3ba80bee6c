# Layers for routing and the global router's capacity. ROUTE_ADJUSTMENT takes its share off
# every signal layer; ROUTE_LAYER_ADJUSTMENTS (pairs of layer and share, empty for none)
# then sets single layers, so that demand can be moved off the crowded lower layers.
proc route_layers {} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
  foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
}
