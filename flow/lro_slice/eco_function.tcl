# Functional ECO on the signed-off slice: rule 5 also compares the ECN code
# point and PSH with the context's first segment (ECO revision of the
# merging rules). The patched RTL widens one compare register,
# u_update.window_equal, with key_read_data[K_ECN +: 2] == hq_ecn and
# key_read_data[K_PSH] == hq_flags[3]. The key RAM already stores those bits
# from hq_ecn and hq_flags[3] at bits 234 to 236 of its word, so the edit
# reads them back at the RAM's outputs and compares them with the nets that
# drive its inputs. Every other cell keeps its place, and only the nets whose
# pins change are routed again. Run from the ECO's own root, whose build/
# takes the results; FROZEN_ROOT names the project's root.

set block_name lro_slice
set frozen_root $::env(FROZEN_ROOT)
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/checks.tcl
source flow/common/pdn.tcl
source flow/common/reports.tcl
source flow/common/save.tcl
source flow/common/stage.tcl
source flow/$block_name/setup.tcl

# the signed-off database, timed on its own extraction
read_kit_corners $uses_memories
read_db $frozen_root/build/$block_name/final/$block_name.odb
set ::clock_tree_built 1
read_block_constraints $block_name $sdc_mode
set_propagated_clock [all_clocks]
set_kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $frozen_root/build/$block_name/final/$block_name.spef
read_constraints_on_wires $block_name
read_spef $frozen_root/build/$block_name/final/$block_name.spef
file mkdir build/$block_name/final
report_checks -path_delay max -to [get_pins {u_update.window_equal$_DFFE_PP_/D}] -digits 1 \
  > build/$block_name/final/eco_before.rpt
report_corners $block_name final
file rename -force build/$block_name/final/corners.txt build/$block_name/final/corners_before.txt

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc db_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name in the libraries"
  }
  return $master
}

proc pin_net {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  return [list $iterm [$iterm getNet]]
}

# A pin that the frozen logic never read gets a net of its own.
proc read_net {inst_name pin_name net_name} {
  lassign [pin_net $inst_name $pin_name] iterm net
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [db_master $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# window compare into the register's load gate
set register {u_update.window_equal$_DFFE_PP_}
lassign [pin_net $register D] - next_net
set gate ""
foreach iterm [$next_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq "" || ![string match AO32x* [[$gate getMaster] getName]]} {
  error "eco: $register is not loaded by an AO32 gate, so the netlist is not the signed-off one"
}
set gate_input [$gate findITerm A1]
set window_net [$gate_input getNet]

# ECN and PSH of the arriving segment, as written into the key RAM, and of
# the context's first segment, as read from it
set key_ram u_key_ram.u_macro
set compares {}
foreach bit {234 235 236} {
  lassign [pin_net $key_ram "wd_in\[$bit\]"] - written
  if {$written eq "NULL"} {
    error "eco: $key_ram/wd_in\[$bit\] is not driven"
  }
  set read [read_net $key_ram "rd_out\[$bit\]" eco_key_read_$bit]
  lappend compares $bit $written $read
}

# new cells beside the load gate; legalization settles them
lassign [$gate getLocation] gate_x gate_y
set step [ord::microns_to_dbu 0.5]
set equal_net [new_net eco_flags_equal]
set all_equal [new_cell AND4x1_ASAP7_75t_R eco_flags_and $gate_x $gate_y]
[$all_equal findITerm A] connect $window_net
[$all_equal findITerm Y] connect $equal_net
$gate_input disconnect
$gate_input connect $equal_net
set index 0
foreach {bit written read} $compares {
  incr index
  set compare [new_cell XNOR2x1_ASAP7_75t_R eco_flags_xnor_$bit [expr {$gate_x + $index * $step}] $gate_y]
  set compare_net [new_net eco_flags_equal_$bit]
  [$compare findITerm A] connect $written
  [$compare findITerm B] connect $read
  [$compare findITerm Y] connect $compare_net
  [$all_equal findITerm [lindex {B C D} [expr {$index - 1}]]] connect $compare_net
}
connect_supplies

# Only the new cells move; every cell of the signed-off layout is held.
remove_fillers
global_route -start_incremental
set locked {}
set added {}
foreach inst [$block getInsts] {
  if {[info exists placed_before([$inst getName])]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, routed again
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
}
set rerouted [lsort -unique $rerouted]
global_route -end_incremental -verbose
detailed_route -output_drc build/$block_name/final/eco_drc.rpt -verbose 1

# the rest as the signed-off layout was finished
check_antennas -report_file build/$block_name/final/antenna.rpt
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
check_placement -verbose
connect_supplies
check_supply_pins

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed_before($name)] && ![string match FILLER* [[$inst getMaster] getName]]} {
    if {[lindex $placed_before($name) 1] ne [$inst getLocation]} {
      incr moved
    }
  }
}
set summary [open build/$block_name/final/eco_changes.txt w]
puts $summary "cells_added [llength $added] [lsort [lmap inst $added {$inst getName}]]"
puts $summary "start_cells_moved $moved"
puts $summary "nets_rerouted [llength $rerouted] $rerouted"
close $summary
puts [read [set channel [open build/$block_name/final/eco_changes.txt]]][close $channel]
save_stage $block_name final

# timing after, on the ECO layout's own extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$block_name/final/$block_name.spef
read_spef build/$block_name/final/$block_name.spef
read_constraints_on_wires $block_name
read_spef build/$block_name/final/$block_name.spef
report_checks -path_delay max -to [get_pins {u_update.window_equal$_DFFE_PP_/D}] -digits 1 \
  > build/$block_name/final/eco_after.rpt
report_clock_skew -digits 1
report_stage $block_name final
report_corners $block_name final
