# Timing repair of the placed block, before the clock tree

set block_name $::env(BLOCK)
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/checks.tcl
source flow/common/pdn.tcl
source flow/common/reports.tcl
source flow/common/save.tcl
source flow/common/stage.tcl
source flow/$block_name/setup.tcl

open_stage $block_name place 0
estimate_parasitics -placement

repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
connect_supplies
check_supply_pins

estimate_parasitics -placement
report_stage $block_name resize
report_corners $block_name resize
save_stage $block_name resize
