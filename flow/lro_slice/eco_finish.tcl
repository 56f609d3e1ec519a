# The routed ECO slice finished as the signed-off layout was: fill, supply
# and placement checks, the change list against the signed-off layout
# (eco_start.txt), the final database and its timing on its own extraction.

set block_name lro_slice
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/checks.tcl
source flow/common/pdn.tcl
source flow/common/reports.tcl
source flow/common/save.tcl
source flow/common/stage.tcl
source flow/$block_name/setup.tcl

read_kit_corners $uses_memories
read_kit_lefs $uses_memories
read_def $::env(ECO_IN)
set ::clock_tree_built 1
read_block_constraints $block_name $sdc_mode
set_propagated_clock [all_clocks]
set_kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

check_antennas -report_file build/$block_name/final/antenna.rpt
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
check_placement -verbose
connect_supplies
check_supply_pins

# the change against the signed-off layout
set channel [open build/$block_name/final/eco_start.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name master location
  set placed_before($name) [list $master $location]
}
close $channel
set added {}
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  if {![info exists placed_before($name)]} {
    lappend added $name
    continue
  }
  if {[lindex $placed_before($name) 1] ne [$inst getLocation]} {
    incr moved
  }
  if {[lindex $placed_before($name) 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set rerouted {}
foreach file {eco_nets_routed.def.nets.txt eco_hold_routed.def.nets.txt} {
  set channel [open build/$block_name/final/$file]
  set rerouted [concat $rerouted [split [string trim [read $channel]] \n]]
  close $channel
}
set rerouted [lsort -unique [lsearch -all -inline -not -exact $rerouted {}]]
set channel [open build/$block_name/final/eco_plan.txt]
set plan [read $channel]
close $channel
regexp {clock_nets_changed ([^\n]*)} $plan -> clock_nets_changed
set summary [open build/$block_name/final/eco_changes.txt w]
puts $summary "cells_added [llength $added] [lsort $added]"
puts $summary "start_cells_moved $moved"
puts $summary "start_cells_resized $resized"
puts $summary "nets_rerouted [llength $rerouted] $rerouted"
puts $summary "clock_nets_changed $clock_nets_changed"
close $summary
save_stage $block_name final

# timing after, on the ECO layout's own extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$block_name/final/$block_name.spef
read_spef build/$block_name/final/$block_name.spef
read_constraints_on_wires $block_name
read_spef build/$block_name/final/$block_name.spef
report_checks -path_delay max -to [get_pins {u_update.window_equal$_DFFE_PP_/D}] -digits 1 \
  > build/$block_name/final/eco_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/$block_name/final/eco_drv.rpt
report_clock_skew -digits 1
report_stage $block_name final
report_corners $block_name final
