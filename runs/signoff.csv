name,figure,value
lro_slice,bench_cycles,16358
lro_slice,bench_line_rate_beats_per_kcycle,1000
lro_slice,bench_min_size_segments_per_kcycle,500
lro_slice,bench_single_slice_segments_per_kcycle,125
lro_slice,cell_area_um2,9330.68
lro_slice,core_area_um2,27743
lro_slice,die_area_um2,28522.2
lro_slice,excepted_endpoints,0
lro_slice,exceptions,2
lro_slice,hold_slack_ns,0.002696
lro_slice,period_ns,1
lro_slice,power_mw,84.9114
lro_slice,setup_slack_ns,0.037485
lro_slice,synth_cells,49048
lro_slice,timed_endpoints,55904
lro_slice,wire_length_um,530742
lro_slice_eco,bench_cycles,16358
lro_slice_eco,bench_line_rate_beats_per_kcycle,1000
lro_slice_eco,bench_min_size_segments_per_kcycle,500
lro_slice_eco,bench_single_slice_segments_per_kcycle,125
lro_slice_eco,cell_area_um2,9331.3
lro_slice_eco,core_area_um2,27743
lro_slice_eco,die_area_um2,28522.2
lro_slice_eco,excepted_endpoints,0
lro_slice_eco,exceptions,2
lro_slice_eco,hold_slack_ns,0.002686
lro_slice_eco,period_ns,1
lro_slice_eco,power_mw,84.9116
lro_slice_eco,setup_slack_ns,0.037482
lro_slice_eco,synth_cells,49531
lro_slice_eco,timed_endpoints,55904
lro_slice_eco,wire_length_um,530820
lro_tile,bench_cycles,16358
lro_tile,bench_line_rate_beats_per_kcycle,1000
lro_tile,bench_min_size_segments_per_kcycle,500
lro_tile,bench_single_slice_segments_per_kcycle,125
lro_tile,cell_area_um2,7614.16
lro_tile,core_area_um2,326597
lro_tile,die_area_um2,329105
lro_tile,excepted_endpoints,1362
lro_tile,exceptions,9
lro_tile,hold_slack_ns,0.004779
lro_tile,max_delays_ns,3.5
lro_tile,period_ns,1
lro_tile,power_mw,524.768
lro_tile,setup_slack_ns,0.067349
lro_tile,synth_cells,31630
lro_tile,timed_endpoints,51944
lro_tile,wire_length_um,1.1312e+06
lro_tile_eco,bench_cycles,16358
lro_tile_eco,bench_line_rate_beats_per_kcycle,1000
lro_tile_eco,bench_min_size_segments_per_kcycle,500
lro_tile_eco,bench_single_slice_segments_per_kcycle,125
lro_tile_eco,cell_area_um2,7614.16
lro_tile_eco,core_area_um2,326597
lro_tile_eco,die_area_um2,329105
lro_tile_eco,excepted_endpoints,1362
lro_tile_eco,exceptions,9
lro_tile_eco,hold_slack_ns,0.004779
lro_tile_eco,max_delays_ns,3.5
lro_tile_eco,period_ns,1
lro_tile_eco,power_mw,524.769
lro_tile_eco,setup_slack_ns,0.067349
lro_tile_eco,synth_cells,31630
lro_tile_eco,timed_endpoints,51944
lro_tile_eco,wire_length_um,1.1312e+06
