# Slice routing settings

# M2 to M4 keep the usual quarter of their tracks for the router's pin
# access and vias. M5 and M6 carry no cell pins and keep a tenth, for two
# reasons found where the routes overflowed. Over the payload row, M6 is the
# only horizontal layer on which the bank mux's read data can cross the
# macros. On M5, a supply strap every 2.7 um takes about five of a routing
# cell's twelve tracks, and one stands right beside the key RAM's pin edge
# (x = 37.5 um), where the key RAM's read data turns north to the key
# compare. M3 keeps a fifth, because with a quarter kept back three routing
# cells at that pin edge came out one vertical track over on the RTL at
# freeze.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.1

# With the scan enable's tree repaired on the global routes, one routing
# cell came out one track over. The detailed router clears such single
# tracks, so a few go on to detailed routing, and any edge two tracks over
# stops it.
set groute_overflow_allowed 5
