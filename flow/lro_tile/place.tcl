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

# Every output that logic drives gets a buffer at the port, as each input
# does later, so that the outside load is one known driver's. Registers,
# buffers and the slices' own pins serve as they stand; the outputs that
# the reset pin gates leave AND gates, which sign-off does not take as a
# port driver.
set output_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} continue
  if {[regexp {^(BUF|INV|DFF|SDF|TIE)} [[$driver getMaster] getName]]} continue
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer_$name -net_name port_net_$name
  set_dont_touch [get_cells port_buffer_$name*]
  incr output_buffers
}
puts "output port buffers: $output_buffers"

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
