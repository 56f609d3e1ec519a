# Slice scan chains: two, split west and east

set lengths [stitch_chains [scan_flops] {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} 5.0 {}]
puts "scan chain lengths: $lengths"
