# Slice routing settings

# M2 and M4 keep the usual quarter of their tracks for the router's pin
# access and vias. M3 keeps a fifth, because the key RAM's read data runs
# north along its pin edge to the key compare, and that edge came out one
# track short with a quarter kept. M5 and M6 carry no cell pins. M5 takes
# the vertical fan-out of the key and state RAMs' pins and keeps less than a
# fifth. M6 is the top layer, and over the payload row it is the only
# horizontal layer on which the bank mux's read data can cross the macros,
# so it keeps a tenth.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.1
