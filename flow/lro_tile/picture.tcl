# Picture of a saved tile stage, with STAGE and PICTURE set

source flow/common/kit.tcl
source flow/lro_tile/setup.tcl
read_kit_lefs $uses_memories
foreach lef $block_lefs {
  read_lef $lef
}
read_def build/lro_tile/$::env(STAGE)/lro_tile.def

# Drawn at 0.25 um a pixel and shrunk afterwards, because cells smaller
# than a pixel are left out of the drawing. A routed stage shows its signal
# and clock wires, with the supply grid left out.
set hidden {"Nets/Power" "Nets/Ground" "Misc/Instances/Names" "Tracks/Pref" "Tracks/Non Pref"}
if {$::env(STAGE) eq "place"} {
  lappend hidden "Nets/Signal" "Nets/Clock"
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE)
