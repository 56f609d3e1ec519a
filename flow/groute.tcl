# Global routing stage, with timing repaired on the routes

set block_name $::env(BLOCK)
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/checks.tcl
source flow/common/pdn.tcl
source flow/common/reports.tcl
source flow/common/save.tcl
source flow/common/stage.tcl
source flow/$block_name/setup.tcl

open_stage $block_name cts 1
set groute_repair_design 1
source flow/$block_name/route.tcl

# The first routes only price the wires for repair, so they may still
# crowd. The routes after repair must not.
file mkdir build/$block_name/groute
global_route -verbose -allow_congestion
estimate_parasitics -global_routing
read_constraints_on_wires $block_name
estimate_parasitics -global_routing
report_corners $block_name groute

global_route -start_incremental
if {$groute_repair_design} {
  repair_design_with_scan_enable $sdc_mode
}
repair_timing -setup
# The kit's delay cells pad hold with fewer cells than buffers do. They
# are barred only by the rule that keeps out the fractional drives.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 6 {*}$hold_repair_options
detailed_placement
check_placement -verbose
file delete build/$block_name/groute/congestion.rpt
global_route -end_incremental -verbose -congestion_report_file build/$block_name/groute/congestion.rpt
connect_supplies
check_supply_pins

estimate_parasitics -global_routing
read_constraints_on_wires $block_name
estimate_parasitics -global_routing
report_clock_skew -digits 1
report_stage $block_name groute
report_corners $block_name groute
save_stage $block_name groute

# Saved first so that a crowded layout is left to look at
check_route_congestion build/$block_name/groute/congestion.rpt [expr {[info exists groute_overflow_allowed] ? $groute_overflow_allowed : 0}]
