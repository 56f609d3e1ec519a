# Functional ECO on the signed-off slice: rule 5 also compares the ECN code
# point, PSH and AE with the context's first segment (ECO revision of the
# merging rules). The registers that the patched RTL adds (AE of each header
# queue entry, the key word's bit 256 of each context and its read register)
# come with their cones from the synthesis of the patched RTL, as
# scripts/eco_cones.py lists them in ECO_CONES. The compares join the window
# compare in front of u_update.window_equal by hand: ECN and PSH are read
# back at the key RAM's outputs and compared with the nets that write them,
# AE with the tapped compare of the cones. Every cell of the signed-off
# layout keeps its place, and only the nets whose pins change are routed
# again. Run from the ECO's own root, whose build/ takes the results;
# FROZEN_ROOT names the project's root.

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
foreach net [$block getNets] {
  set pins_before([$net getName]) [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc moved_cells {step} {
  global placed_before
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists placed_before($name)] && [lindex $placed_before($name) 1] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  puts "eco: after $step, [llength $moved] signed-off cells moved [lrange $moved 0 4]"
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the signed-off database"
  }
  return $inst
}

proc db_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name in the libraries"
  }
  return $master
}

# A pin that the frozen logic never read gets a net of its own.
proc pin_net {inst_name pin_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [db_name "eco_${inst_name}_$pin_name"]]
    $iterm connect $net
  }
  return $net
}

proc new_net {name} {
  global eco_nets
  if {![info exists eco_nets($name)]} {
    set eco_nets($name) [odb::dbNet_create [ord::get_db_block] [db_name eco_net$name]]
  }
  return $eco_nets($name)
}

proc referenced_net {kind args} {
  switch $kind {
    new {return [new_net [lindex $args 0]]}
    pin {return [pin_net {*}$args]}
    port {
      set net [[ord::get_db_block] findNet [db_name [lindex $args 0]]]
      if {$net eq "NULL"} {
        error "eco: no port net [lindex $args 0]"
      }
      return $net
    }
  }
  error "eco: unknown reference $kind"
}

# edits on the layout without its fill
remove_fillers

# cones of the new registers, from the patched synthesis
source $::env(ECO_CONES)
set added {}
set clock_pins {}
foreach cell $eco_cells {
  lassign $cell synthesis_name master connections
  set name [expr {[string match {_*_} $synthesis_name] ? "eco_cell$synthesis_name" : $synthesis_name}]
  set inst [odb::dbInst_create $block [db_master $master] [db_name $name]]
  set cell_inst($synthesis_name) $inst
  lappend added $inst
  foreach connection $connections {
    lassign $connection pin kind
    if {$kind eq "clock"} {
      lappend clock_pins [list $inst [lindex $connection 2]]
      continue
    }
    [$inst findITerm $pin] connect [referenced_net $kind {*}[lrange $connection 2 end]]
  }
}
foreach tap $eco_taps {
  lassign $tap label - net
  set tapped($label) [new_net $net]
}

# window compare into the register's load gate
set register {u_update.window_equal$_DFFE_PP_}
set next_net [[[find_inst $register] findITerm D] getNet]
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
set flags_net [odb::dbNet_create $block eco_flags_equal]
set flags_equal [odb::dbInst_create $block [db_master AND4x1_ASAP7_75t_R] eco_flags_all]
lappend added $flags_equal
[$flags_equal findITerm A] connect $tapped(ae_equal)
[$flags_equal findITerm Y] connect $flags_net
set equal_net [odb::dbNet_create $block eco_window_flags_equal]
set all_equal [odb::dbInst_create $block [db_master AND2x2_ASAP7_75t_SL] eco_flags_and]
lappend added $all_equal
[$all_equal findITerm A] connect $window_net
[$all_equal findITerm B] connect $flags_net
[$all_equal findITerm Y] connect $equal_net
$gate_input disconnect
$gate_input connect $equal_net

# ECN and PSH as written into the key RAM and as read from it
set key_ram u_key_ram.u_macro
foreach bit {234 235 236} input {B C D} {
  set written [[[find_inst $key_ram] findITerm "wd_in\[$bit\]"] getNet]
  if {$written eq "NULL"} {
    error "eco: $key_ram/wd_in\[$bit\] is not driven"
  }
  # a buffer beside the bit's driver, so that the long net to the RAM's pin
  # takes one short stub and not a second branch
  set tap [odb::dbInst_create $block [db_master BUFx2_ASAP7_75t_R] eco_flags_tap_$bit]
  lappend added $tap
  set tapped_net [odb::dbNet_create $block eco_flags_written_$bit]
  [$tap findITerm A] connect $written
  [$tap findITerm Y] connect $tapped_net
  set compare [odb::dbInst_create $block [db_master XNOR2x1_ASAP7_75t_R] eco_flags_xnor_$bit]
  lappend added $compare
  set compare_net [odb::dbNet_create $block eco_flags_equal_$bit]
  [$compare findITerm A] connect $tapped_net
  [$compare findITerm B] connect [pin_net $key_ram "rd_out\[$bit\]"]
  [$compare findITerm Y] connect $compare_net
  [$flags_equal findITerm $input] connect $compare_net
}

# Each new cell starts at the mean of the pins it meets, the signed-off
# ones fixed and the new ones moving, and legalization settles it.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}

foreach inst $added {
  set name [$inst getName]
  set fixed_x($name) {}
  set fixed_y($name) {}
  set partners($name) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[info exists placed_before([$other_inst getName])]} {
        lassign [pin_xy $other] x y
        lappend fixed_x($name) $x
        lappend fixed_y($name) $y
      } else {
        lappend partners($name) [$other_inst getName]
      }
    }
  }
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set all_x {}
set all_y {}
foreach inst $added {
  set name [$inst getName]
  set all_x [concat $all_x $fixed_x($name)]
  set all_y [concat $all_y $fixed_y($name)]
}
foreach inst $added {
  set name [$inst getName]
  set at_x($name) [mean $all_x]
  set at_y($name) [mean $all_y]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set name [$inst getName]
    set xs $fixed_x($name)
    set ys $fixed_y($name)
    foreach partner $partners($name) {
      lappend xs $at_x($partner)
      lappend ys $at_y($partner)
    }
    if {[llength $xs]} {
      set at_x($name) [mean $xs]
      set at_y($name) [mean $ys]
    }
  }
}
foreach inst $added {
  set name [$inst getName]
  $inst setLocation [expr {int($at_x($name))}] [expr {int($at_y($name))}]
  $inst setPlacementStatus PLACED
}
foreach bit {234 235 236} {
  set tap [$block findInst eco_flags_tap_$bit]
  foreach iterm [[[$tap findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      $tap setLocation {*}[[$iterm getInst] getLocation]
    }
  }
}

# legalization with every signed-off cell held
proc legalize_new_cells {} {
  global placed_before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists placed_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
# The placer moves the new cells on from those starts, with every
# signed-off cell fixed, before legalization.
set locked_for_spread {}
foreach inst [$block getInsts] {
  if {[info exists placed_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_for_spread $inst
  }
}
global_placement -skip_initial_place -skip_io -density 0.75
foreach inst $locked_for_spread {
  $inst setPlacementStatus PLACED
}
legalize_new_cells
moved_cells "first legalization"

# Each new register joins the clock of the nearest signed-off register with
# the same source, the core clock or one clock gate, on that register's leaf.
# A leaf takes at most two new registers, so that no leaf's delay grows
# enough to cost the signed-off paths their hold margin.
proc clock_source_of {net} {
  global source_of
  if {[info exists source_of($net)]} {
    return $source_of($net)
  }
  set source ""
  if {[llength [$net getBTerms]]} {
    set source [[lindex [$net getBTerms] 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set source [$driver getName]
      } elseif {[string match BUF* $master]} {
        set source [clock_source_of [[$driver findITerm A] getNet]]
      }
    }
  }
  set source_of($net) $source
  return $source
}

foreach inst [$block getInsts] {
  if {![info exists placed_before([$inst getName])]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match *DFF* [[$inst getMaster] getName]] && ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  lappend sinks_of([clock_source_of $net]) $inst
}
set clock_nets_changed {}
foreach pair $clock_pins {
  lassign $pair inst source
  set source [db_name $source]
  if {![info exists sinks_of($source)]} {
    error "eco: no signed-off register is clocked from $source"
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach sink $sinks_of($source) {
    set leaf_name [[[$sink findITerm CLK] getNet] getName]
    if {[info exists new_sinks($leaf_name)] && $new_sinks($leaf_name) >= 2} continue
    lassign [$sink getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: every leaf of $source has its two new registers"
  }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  incr new_sinks([$leaf getName])
  lappend clock_nets_changed [$leaf getName]
}
connect_supplies

# Synthesis sized the cones for its own estimate. A new gate that drives
# eight or more pins takes the next drive strength up before the repairs.
proc stronger_master {name} {
  if {![regexp {^(.*x)(\d+)(f?_ASAP7_75t_.*)$} $name -> stem size tail]} {
    return ""
  }
  foreach larger {2 3 4 6} {
    if {$larger > $size} {
      set master [[ord::get_db] findMaster $stem$larger$tail]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  if {[info exists placed_before([$inst getName])]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] > 8} {
      set master [stronger_master [[$inst getMaster] getName]]
      if {$master ne ""} {
        $inst swapMaster $master
      }
    }
  }
}

# Only new cells are sized or buffered: every signed-off cell and net is
# held while the repairs run on the placement's estimate.
set held {}
foreach inst [$block getInsts] {
  if {[info exists placed_before([$inst getName])] && ![$inst isDoNotTouch]} {
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[info exists pins_before([$net getName])] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    lappend held $net
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
set locked_for_repair {}
foreach inst [$block getInsts] {
  if {[info exists placed_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_for_repair $inst
  }
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
moved_cells repair_design
repair_timing -setup -setup_margin 60
moved_cells "setup repair"
repair_timing -hold -hold_margin 6
moved_cells "hold repair"
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst $locked_for_repair {
  $inst setPlacementStatus PLACED
}

legalize_new_cells
moved_cells "second legalization"
set added {}
foreach inst [$block getInsts] {
  if {![info exists placed_before([$inst getName])]} {
    lappend added $inst
  }
}

# nets whose pins changed, to be routed again with every other net held
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {[info exists pins_before($name)] && $pins_before($name) eq $pins} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set rerouted [lsort $rerouted]
set summary [open build/$block_name/final/eco_plan.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "nets_changed [llength $rerouted]"
puts $summary "clock_nets_changed [llength [lsort -unique $clock_nets_changed]] [lsort -unique $clock_nets_changed]"
close $summary
set listing [open build/$block_name/final/eco_nets.txt w]
puts $listing [join $rerouted \n]
close $listing
set listing [open build/$block_name/final/eco_start.txt w]
foreach name [lsort [array names placed_before]] {
  puts $listing [list $name {*}$placed_before($name)]
}
close $listing
write_def build/$block_name/final/eco_placed.def
