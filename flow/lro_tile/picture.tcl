# Picture of a saved tile stage, with STAGE and PICTURE set

source flow/common/kit.tcl
source flow/lro_tile/setup.tcl
read_kit_lefs $uses_memories
foreach lef $block_lefs {
  read_lef $lef
}
read_def build/lro_tile/$::env(STAGE)/lro_tile.def

# Drawn at 0.25 um a pixel and shrunk afterwards, because cells smaller
# than a pixel are left out of the drawing.
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Misc/Instances/Names" "Tracks/Pref" "Tracks/Non Pref"} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE)
