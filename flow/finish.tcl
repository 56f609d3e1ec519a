# Finishing stage: antennas, filler and the final layout, then timing on
# extracted parasitics

set block_name $::env(BLOCK)
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/checks.tcl
source flow/common/pdn.tcl
source flow/common/reports.tcl
source flow/common/save.tcl
source flow/common/stage.tcl
source flow/$block_name/setup.tcl

# A block with a hold ECO finishes its ECO's layout.
open_stage $block_name [expr {[info exists routed_stage] ? $routed_stage : "route"}] 1

file mkdir build/$block_name/final
check_antennas -report_file build/$block_name/final/antenna.rpt

# Plain filler only, since decap cells placed after routing can break
# spacing to the wires beside them. Each threshold needs its own filler to
# continue its implant along the row.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
check_placement -verbose
connect_supplies
check_supply_pins
save_stage $block_name final

# Timing after the layout is saved, because extraction drops the router's
# patches from the database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$block_name/final/$block_name.spef
read_spef build/$block_name/final/$block_name.spef
read_constraints_on_wires $block_name
read_spef build/$block_name/final/$block_name.spef
report_clock_skew -digits 1
report_stage $block_name final
report_corners $block_name final
