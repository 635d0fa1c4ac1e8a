# Detailed routing keeps to the signal layers, although global routing reached up to TopMetal1 at no capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
