# Hold ECO on the routed block, timed on extracted wires

set block_name $::env(BLOCK)
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/checks.tcl
source flow/common/pdn.tcl
source flow/common/reports.tcl
source flow/common/save.tcl
source flow/common/stage.tcl
source flow/$block_name/setup.tcl

open_stage $block_name route 1
source flow/$block_name/route.tcl

# Timing on the routed wires, extracted in a session of their own because
# extraction drops the router's patches from the database.
read_spef build/$block_name/eco/route.spef
read_constraints_on_wires $block_name
read_spef build/$block_name/eco/route.spef
report_corners $block_name eco

# Cells that stand before the repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 6 {*}$hold_repair_options

# Only new and resized cells move, and only their nets are routed again,
# so the rest of the routing stays as it is.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
}
puts "eco: [llength $changed] new or resized cells, [llength [lsort -unique $rerouted]] nets routed again"
global_route -end_incremental -verbose
connect_supplies
check_supply_pins

detailed_route -output_drc build/$block_name/eco/drc.rpt -verbose 1
save_stage $block_name eco
