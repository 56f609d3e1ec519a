# Hold of the routed ECO slice. The leaves that took new registers were
# routed again, which can move signed-off hold paths near zero. Each pin
# that misses 6 ps at the fast corner on the extraction of ECO_IN gets a
# buffer in front of it, placed with every other cell locked. ECO_OUT is
# the placed result and ECO_NETS lists the nets to route again.

set block_name lro_slice
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/pdn.tcl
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

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$block_name/final/eco_route.spef
read_spef build/$block_name/final/eco_route.spef
read_constraints_on_wires $block_name
read_spef build/$block_name/final/eco_route.spef
report_corners $block_name final
file rename -force build/$block_name/final/corners.txt build/$block_name/final/corners_routed.txt

set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 -slack_max 6] {
  lappend hold_pins [get_full_name [get_property $path_end endpoint]]
}

set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set hold_nets {}
set index 0
foreach pin $hold_pins {
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set pin_name [string range $pin [expr {[string last / $pin] + 1}] end]
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "eco hold: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_hold_$index]
  set buffered [odb::dbNet_create $block eco_hold_net_$index]
  $iterm disconnect
  $iterm connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [$iterm getAvgXY] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend hold_nets [$net getName] eco_hold_net_$index
  incr index
}
puts "eco hold: [llength $hold_pins] pins buffered: $hold_pins"
if {[llength $hold_pins]} {
  connect_supplies
  detailed_placement
  check_placement -verbose
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set listing [open $::env(ECO_NETS) w]
puts $listing [join $hold_nets \n]
close $listing
set listing [open build/$block_name/final/eco_hold.txt w]
puts $listing "hold_buffers [llength $hold_pins] $hold_pins"
close $listing
write_def $::env(ECO_OUT)
