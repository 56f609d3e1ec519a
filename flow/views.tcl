# Abstract views of a routed block: LEF, and Liberty of one corner per session

set block_name $::env(BLOCK)
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/stage.tcl
source flow/$block_name/setup.tcl

foreach file [kit_liberty_files $corner $uses_memories] {
  read_liberty $file
}
read_db build/$block_name/final/$block_name.odb

# The views' constraints leave out the pin drivers, because a driver of the
# slow library would count into every arc of the fast view. They are read
# on the extracted wires, so that the port budgets refer to the register
# nearest the mean arrival on those wires, and the wires are read again
# behind the loads that the constraints set.
set_kit_rc
read_spef build/$block_name/final/$block_name.spef
set ::clock_tree_built 1
read_block_constraints $block_name $sdc_mode build/$block_name/views/$block_name.sdc
set_propagated_clock [all_clocks]
read_spef build/$block_name/final/$block_name.spef

write_timing_model -library_name ${block_name}_$role build/$block_name/views/${block_name}_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/$block_name/views/$block_name.lef
}
