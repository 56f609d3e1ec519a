# Tile routing settings

# M2 and M3, which hold the cells' pins, keep 15% of their tracks and M5
# and M7 a tenth. The horizontal M4 and M6 keep only a twentieth, because
# along the bottom slices' pin edges, where the broadcast bus and the egress
# chain pass the slices' pins, the spine ran short of horizontal tracks.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.1

# The slew repair on global routes buffers each net that runs into or over
# a slice as if its neighbours could couple into it, which no limit asks
# for. In run T28 it added 35,198 buffers, took setup from -128.7 to
# -1,028 ps and overflowed the routes, so only the timing repair runs here.
set groute_repair_design 0

# Along the bottom slices' pin edges a few routing cells, where the egress
# and buffer request pins meet the spine, come out one horizontal track
# over after the repair. The detailed router clears them, so up to 40 such
# edges go on to detailed routing, and any edge two tracks over stops it.
set groute_overflow_allowed 40
