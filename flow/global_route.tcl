# Global routing resources
# Metal2 carries most pin access, so it is reserved most. These adjustments also take the
# detailed router's time down, since it starts from fewer crowded Metal2 tiles.
# They are set here rather than at the floorplan, so that routability-driven placement keeps the
# platform's own figures and does not inflate cells against them.
# Metal4 and Metal5 keep their full capacity: over the upright scheduler state SRAM, Metal2 to
# Metal4 are blocked, so Metal5 alone carries the east-west nets across it, and with 15% held back
# there r11 ended global routing with 52 tiles over capacity, all but five of them over that SRAM.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
