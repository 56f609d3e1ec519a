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

# Slew on the long nets that the global-route stage leaves unrepaired. In
# a first round the driver of each net whose load pin comes within the
# margin of its slew limit becomes the kit's largest buffer (or inverter)
# of its flavour. Where the wire itself is too slow for that, a second
# round puts a large buffer halfway between the driver and the pins that
# are still within the margin. Both are new or resized cells, so the ECO
# routes their nets again below.
proc slew_pins_within {margin_ps} {
  with_output_to_variable text { report_check_types -max_slew -max_count 500 -digits 2 }
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name limit slew slack]} continue
    if {$slack < $margin_ps} {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      # A driver's own pin is mended by the upsizing of the first round; a
      # buffer goes in front of loads only.
      if {[$iterm isOutputSignal]} continue
      dict lappend found [$iterm getNet] [list $name $iterm $slew]
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc repair_long_net_slew {margin_ps} {
  set upsized 0
  dict for {net pins} [slew_pins_within $margin_ps] {
    set driver [net_driver $net]
    set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    set larger ""
    if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(\w+)$} $master -> flavour]} {
      set larger BUFx12f_ASAP7_75t_$flavour
    } elseif {[regexp {^INVx[0-9]+_ASAP7_75t_(\w+)$} $master -> flavour]} {
      set larger INVx13_ASAP7_75t_$flavour
    }
    if {$larger ne "" && $larger ne $master} {
      replace_cell [$driver getName] $larger
      incr upsized
      puts "eco slew: [$driver getName] from $master to $larger for [lmap pin $pins { lindex $pin 0 }]"
    }
  }
  set inserted 0
  dict for {net pins} [slew_pins_within $margin_ps] {
    set driver [net_driver $net]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[lindex $pin 1] getAvgXY] found pin_x pin_y
      set sum_x [expr {$sum_x + $pin_x}]
      set sum_y [expr {$sum_y + $pin_y}]
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]
    if {$driver ne ""} {
      lassign [$driver getLocation] driver_x driver_y
    } else {
      set driver_x $pin_x
      set driver_y $pin_y
    }
    set x [ord::dbu_to_microns [expr {round(($driver_x + $pin_x) / 2.0)}]]
    set y [ord::dbu_to_microns [expr {round(($driver_y + $pin_y) / 2.0)}]]
    set names [lmap pin $pins { lindex $pin 0 }]
    insert_buffer -load_pins [get_pins $names] -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $x $y] \
      -buffer_name eco_slew_buffer -net_name eco_slew_net
    incr inserted
    puts "eco slew: a buffer at ($x, $y) for $names"
  }
  puts "eco slew: $upsized drivers upsized, $inserted buffers inserted"
}

# Cells that stand before the repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental
if {[info exists eco_slew_margin]} {
  repair_long_net_slew $eco_slew_margin
}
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
