# Tile settings

set block_name lro_tile
set sdc_mode func
set uses_memories 0
set block_lefs {build/lro_slice/views/lro_slice.lef}
set block_libs {build/lro_slice/views/lro_slice_slow.lib}

# outline
set edge_margin 5.0
set slice_channel 6.0
set ahb_channel 10.0
# The spine's horizontal tracks carry the ingress's own wiring, which at a
# 120 um spine wanted about 150% of them (runs T23 to T25).
set least_spine 80.0
set slice_grid_x 0.432
set slice_grid_y 0.54

# power grid
set m5_strap_width 0.216
set m5_strap_pitch 5.4
set m6_strap_width 0.544
set m6_strap_pitch 10.8
set m7_strap_width 0.288
set m7_strap_pitch 21.6
set m7_slice_pitch 5.4
set m8_strap_width 1.6
set m8_strap_pitch 10.8
set m9_strap_width 1.6
set m9_strap_pitch 86.4
set m9_bundle_straps 10
set m9_bundle_step 3.8
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0

# pins
set pin_step 0.096
# Supply straps are wide metal, which needs 0.072 um of spacing on M4 to
# M7. At 0.05, eleven pins of the notch's lower edge broke it (run T35).
set pin_keep_out 0.072

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.55
# The global routes lengthen the broadcast into the farthest slice well
# beyond the placement estimate, so setup is repaired with 60 ps in hand.
set setup_margin 60

# finishing
# The last hold misses on extracted wires are mended on the routed layout.
set routed_stage eco

# The global-route stage leaves slew unrepaired (route.tcl), so the ECO
# mends the long nets whose load pins come within 30 ps of their limit.
set eco_slew_margin 30
