# Detailed routing stage

set block_name $::env(BLOCK)
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/reports.tcl
source flow/common/save.tcl
source flow/common/stage.tcl
source flow/$block_name/setup.tcl

open_stage $block_name groute 1
source flow/$block_name/route.tcl

# The database keeps the global routes, which the router follows.
file mkdir build/$block_name/route
detailed_route -output_drc build/$block_name/route/drc.rpt -verbose 1
save_stage $block_name route
