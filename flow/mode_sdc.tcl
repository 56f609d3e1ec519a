# Constraints of one mode as the timer reads them on the final layout

set block_name $::env(BLOCK)
set mode $::env(MODE)
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/stage.tcl
source flow/$block_name/setup.tcl

foreach file [kit_liberty_files SS $uses_memories] {
  read_liberty $file
}
foreach lib $block_libs {
  read_liberty $lib
}

read_db build/$block_name/final/$block_name.odb

# The port budgets name the register nearest the mean clock arrival, which
# the constraints pick when they are read, so they are read on the extracted
# wires with the tree built. The file written holds that register as a
# reference pin and needs none of the helper procedures behind it.
set_kit_rc
read_spef build/$block_name/final/$block_name.spef
set ::clock_tree_built 1
read_block_constraints $block_name $mode
set_propagated_clock [all_clocks]

file mkdir build/$block_name/views
write_sdc -digits 4 build/$block_name/views/${block_name}_$mode.sdc
