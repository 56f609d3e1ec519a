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

# hardened blocks inside, at the same corner
foreach lib $block_libs {
  read_liberty [string map [list _slow _$role] $lib]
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

# The tile keeps the host's quadrant free with a hard blockage and an
# obstruction on every layer over it, which only keep its own tools out.
# Its abstract must leave that quadrant open to the chip, so the
# obstructions are dropped in this session and the tile's shapes are grown
# and merged instead of closing whole layers. A block without such ground,
# as the slice, keeps its layers closed.
if {$role eq "slow"} {
  set block [ord::get_db_block]
  set kept_out {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend kept_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set dropped 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $kept_out} {
      odb::dbObstruction_destroy $obstruction
      incr dropped
    }
  }

  if {$dropped} {
    write_abstract_lef -bloat_factor 10 build/$block_name/views/$block_name.lef
  } else {
    write_abstract_lef -bloat_occupied_layers build/$block_name/views/$block_name.lef
  }
}
