# Abstract views of a placed block: LEF, and Liberty of one corner per session

set block_name $::env(BLOCK)
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/$block_name/setup.tcl

read_kit_libs $corner
read_db build/$block_name/$::env(STAGE)/$block_name.odb

# The views' constraints leave out the pin drivers, because a driver of the
# slow library would count into every arc of the fast view.
read_block_constraints $block_name $sdc_mode build/$block_name/views/$block_name.sdc
set_kit_rc
estimate_parasitics -placement

write_timing_model -library_name ${block_name}_$role build/$block_name/views/${block_name}_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/$block_name/views/$block_name.lef
}
