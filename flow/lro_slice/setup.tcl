# Slice settings

set block_name lro_slice
set sdc_mode func
set uses_memories 1
set block_lefs {}
set block_libs {}

# outline, frozen at RTL freeze (die 115.074 x 247.860 um, sized then for 54%
# utilization at placement)
set target_utilization 0.54
set frozen_core_height 245.70
set placement_growth 0.04
set die_margin 1.08
set macro_halo 1.5
set payload_channel 20.0
set pin_band 20.0
set least_middle_band 20.0

# power grid
set m5_strap_width 0.216
set m5_strap_pitch 5.4
set m6_strap_width 0.544
set m6_strap_pitch 10.8
set strapped_memories {fakeregfile_64x64}
set memory_m5_pitch 0.72
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layers {M5 M3}
set pin_step 0.096
set pin_keep_out 0.05

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.62
set scan_chains 2

# finishing
# The last hold misses on extracted wires are mended on the routed layout.
set routed_stage eco
