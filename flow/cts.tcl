# Clock tree stage, with setup and hold repaired on the built tree

set block_name $::env(BLOCK)
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/checks.tcl
source flow/common/pdn.tcl
source flow/common/reports.tcl
source flow/common/save.tcl
source flow/common/stage.tcl
source flow/$block_name/setup.tcl

open_stage $block_name resize 0
estimate_parasitics -placement
source flow/$block_name/clock.tcl

# The port budgets move onto the tree's mean arrival once it is built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints_on_wires $block_name
estimate_parasitics -placement
report_clock_skew -digits 1

# Hold is repaired to 6 ps beyond its limit, because flat timing across
# both levels reads hold inside a block 4 to 6 ps worse than alone.
repair_design_with_scan_enable $sdc_mode
repair_timing -setup
# The kit's delay cells pad hold with fewer cells than buffers do. They
# are barred only by the rule that keeps out the fractional drives.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 6 {*}$hold_repair_options
detailed_placement
check_placement -verbose
connect_supplies
check_supply_pins

estimate_parasitics -placement
read_constraints_on_wires $block_name
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage $block_name cts
report_corners $block_name cts
save_stage $block_name cts
