# Picture of the ECO's changed area: its new cells and the nets routed again

source flow/common/kit.tcl
source flow/lro_slice/setup.tcl
read_kit_lefs $uses_memories
read_def build/lro_slice/final/lro_slice.def

set block [ord::get_db_block]
set margin [ord::microns_to_dbu 4.0]
set boxes {}
set new_cells {eco_* *key_ae* *key_read_ae* *.ae$_DFF_P_}
foreach inst [$block getInsts] {
  foreach pattern $new_cells {
    if {[string match $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
      break
    }
  }
}
set bounds {}
foreach box $boxes {
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$bounds eq {}} {
    set bounds $edges
  } else {
    lassign $bounds x0 y0 x1 y1
    set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$bounds eq {}} {
  error "eco picture: no new cell in the layout"
}
lassign $bounds x0 y0 x1 y1
set area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
  [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]]

# new cells in one colour, the nets routed again in another
foreach pattern $new_cells {
  select -type Inst -name $pattern -highlight 0
}
foreach net [split $::env(ECO_NETS)] {
  select -type Net -name $net -highlight 1
}
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Tracks/Pref" "Tracks/Non Pref" "Misc/Instances/Names"} {
  lappend options -display_option [list $control false]
}
save_image -area $area -width 700 {*}$options $::env(PICTURE)
