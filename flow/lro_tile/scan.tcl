# Tile scan chains: three core chains and one fabric chain

set core_flops {}
set fabric_flops {}
foreach inst [scan_flops] {
  switch [clock_source $inst] {
    core_clk { lappend core_flops $inst }
    fabric_clk { lappend fabric_flops $inst }
    default { error "scan flip-flop [$inst getName] has no clock from a port" }
  }
}

# A synchronizer's first stage never ends a chain, where it would drive
# the scan output beside its second stage. The database keeps the
# brackets of instance names escaped with a backslash, and the pattern
# matches them so: backslash, bracket, 0, backslash, bracket.
set first_stages [list {*sync.stage\\\[0\\\]*}]
set core_lengths [stitch_chains $core_flops {scan_in[16] scan_in[17] scan_in[18]} {scan_out[16] scan_out[17] scan_out[18]} 5.0 $first_stages]
set fabric_lengths [stitch_chains $fabric_flops {scan_in[19]} {scan_out[19]} 5.0 $first_stages]
puts "scan chain lengths: core $core_lengths, fabric $fabric_lengths"
