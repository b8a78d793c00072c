# Global routing layers

# Keep part of Metal2 free for pin access, which shortens detailed routing. The band's buses
# pass the profile SRAMs on Metal3 and Metal5 alone, so those keep nearly all their tracks.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
