# ROUTING LAYERS
# The band carries every bus between the SRAMs, the top's logic and the tiles, and the tiles close M2 to M6
# above them, so the band's tracks are derated by less than the platform's 0.25.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
