name,figure,value
lro_slice,bench_cycles,30765
lro_slice,bench_line_rate_beats_per_kcycle,1000
lro_slice,bench_min_size_segments_per_kcycle,500
lro_slice,bench_single_slice_224_segments_per_kcycle,125
lro_slice,bench_single_slice_240_segments_per_kcycle,125
lro_slice,bench_single_slice_256_segments_per_kcycle,125
lro_slice,bench_single_slice_long_beats_per_kcycle,1000
lro_slice,bench_single_slice_segments_per_kcycle,125
lro_slice,cell_area_um2,9531.44
lro_slice,core_area_um2,27743
lro_slice,die_area_um2,28522.2
lro_slice,excepted_endpoints,0
lro_slice,exceptions,2
lro_slice,hold_slack_ns,0.005052
lro_slice,period_ns,1
lro_slice,power_mw,85.4482
lro_slice,setup_slack_ns,0.102132
lro_slice,synth_cells,50453
lro_slice,timed_endpoints,57374
lro_slice,wire_length_um,536301
lro_slice_eco,bench_cycles,30765
lro_slice_eco,bench_line_rate_beats_per_kcycle,1000
lro_slice_eco,bench_min_size_segments_per_kcycle,500
lro_slice_eco,bench_single_slice_224_segments_per_kcycle,125
lro_slice_eco,bench_single_slice_240_segments_per_kcycle,125
lro_slice_eco,bench_single_slice_256_segments_per_kcycle,125
lro_slice_eco,bench_single_slice_long_beats_per_kcycle,1000
lro_slice_eco,bench_single_slice_segments_per_kcycle,125
lro_slice_eco,cell_area_um2,9592.88
lro_slice_eco,core_area_um2,27743
lro_slice_eco,die_area_um2,28522.2
lro_slice_eco,excepted_endpoints,0
lro_slice_eco,exceptions,2
lro_slice_eco,hold_slack_ns,0.005052
lro_slice_eco,period_ns,1
lro_slice_eco,power_mw,85.6168
lro_slice_eco,setup_slack_ns,0.094699
lro_slice_eco,synth_cells,50946
lro_slice_eco,timed_endpoints,57520
lro_slice_eco,wire_length_um,540084
lro_tile,bench_cycles,30765
lro_tile,bench_line_rate_beats_per_kcycle,1000
lro_tile,bench_min_size_segments_per_kcycle,500
lro_tile,bench_single_slice_224_segments_per_kcycle,125
lro_tile,bench_single_slice_240_segments_per_kcycle,125
lro_tile,bench_single_slice_256_segments_per_kcycle,125
lro_tile,bench_single_slice_long_beats_per_kcycle,1000
lro_tile,bench_single_slice_segments_per_kcycle,125
lro_tile,cell_area_um2,8386.18
lro_tile,core_area_um2,326597
lro_tile,die_area_um2,329105
lro_tile,excepted_endpoints,1362
lro_tile,exceptions,9
lro_tile,hold_slack_ns,0.004062
lro_tile,max_delays_ns,3.5
lro_tile,period_ns,1
lro_tile,power_mw,527.606
lro_tile,setup_slack_ns,0.080169
lro_tile,synth_cells,35833
lro_tile,timed_endpoints,59254
lro_tile,wire_length_um,1.16626e+06
lro_tile_eco,bench_cycles,30765
lro_tile_eco,bench_line_rate_beats_per_kcycle,1000
lro_tile_eco,bench_min_size_segments_per_kcycle,500
lro_tile_eco,bench_single_slice_224_segments_per_kcycle,125
lro_tile_eco,bench_single_slice_240_segments_per_kcycle,125
lro_tile_eco,bench_single_slice_256_segments_per_kcycle,125
lro_tile_eco,bench_single_slice_long_beats_per_kcycle,1000
lro_tile_eco,bench_single_slice_segments_per_kcycle,125
lro_tile_eco,cell_area_um2,8386.18
lro_tile_eco,core_area_um2,326597
lro_tile_eco,die_area_um2,329105
lro_tile_eco,excepted_endpoints,1362
lro_tile_eco,exceptions,9
lro_tile_eco,hold_slack_ns,0.004062
lro_tile_eco,max_delays_ns,3.5
lro_tile_eco,period_ns,1
lro_tile_eco,power_mw,528.618
lro_tile_eco,setup_slack_ns,0.080169
lro_tile_eco,synth_cells,35833
lro_tile_eco,timed_endpoints,59254
lro_tile_eco,wire_length_um,1.16626e+06
