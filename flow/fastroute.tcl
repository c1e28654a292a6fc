# Global routing layers for placement

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve a flat share of every layer
# The placer reads these settings too; the stronger split for the router comes
# before global routing, or the placer inflates cells and packs the rest.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
