# Tile routing settings

# Every layer but M2 to M4, which hold the cells' pins, keeps a tenth of
# its tracks.
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M7 0.1

# The slew repair on global routes buffers each net that runs into or over
# a slice as if its neighbours could couple into it, which no limit asks
# for. In run T28 it added 35,198 buffers, took setup from -128.7 to
# -1,028 ps and overflowed the routes, so only the timing repair runs here.
set groute_repair_design 0
