# Floorplan stage

set block_name $::env(BLOCK)
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/pins.tcl
source flow/common/pdn.tcl
source flow/common/scan.tcl
source flow/common/regions.tcl
source flow/common/save.tcl
source flow/$block_name/setup.tcl

read_kit_lefs $uses_memories
foreach lef $block_lefs {
  read_lef $lef
}
read_kit_libs SS $uses_memories
foreach lib $block_libs {
  read_liberty $lib
}
read_verilog build/$block_name/synth/$block_name.v
link_design $block_name
read_block_constraints $block_name $sdc_mode

source flow/$block_name/floorplan.tcl

save_stage $block_name floorplan
