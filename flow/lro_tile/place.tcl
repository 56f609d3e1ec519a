# Tile global placement, with scan stitched by location and the long top wires repaired

set block_name lro_tile
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/scan.tcl
source flow/common/pdn.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/save.tcl
source flow/lro_tile/setup.tcl

read_kit_libs SS $uses_memories
foreach lib $block_libs {
  read_liberty $lib
}
read_db build/$block_name/floorplan/$block_name.odb
read_block_constraints $block_name $sdc_mode
set_kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
check_memory_placement $macro_halo
check_supply_pins

# first placement, then the chains by location
global_placement -timing_driven -routability_driven -density $place_density
source flow/lro_tile/scan.tcl

# Slew and load first, then setup. The broadcast and the buffer responses
# cross most of the die in one cycle, so their repeaters are chosen for
# delay here rather than left as the slew repair builds them.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
connect_supplies
check_supply_pins

estimate_parasitics -placement
report_stage $block_name place
save_stage $block_name place

# Saved first so that a failing check leaves the layout to look at
check_constraints_complete
