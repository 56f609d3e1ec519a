# Parasitics of the routed block, for the hold ECO

set block_name $::env(BLOCK)
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/stage.tcl
source flow/$block_name/setup.tcl

open_stage $block_name route 1
file mkdir build/$block_name/eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$block_name/eco/route.spef
