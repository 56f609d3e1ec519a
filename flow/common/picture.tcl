# Picture of a saved stage, with BLOCK, STAGE and PICTURE set

source flow/common/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
read_kit_lefs $uses_memories
foreach lef $block_lefs {
  read_lef $lef
}
read_def build/$::env(BLOCK)/$::env(STAGE)/$::env(BLOCK).def
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/Names" "Tracks/Pref" "Tracks/Non Pref"} {
  lappend options -display_option [list $control false]
}
save_image -width 700 {*}$options $::env(PICTURE)
