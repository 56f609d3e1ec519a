# Timing repair of the placed block, before the clock tree

set block_name $::env(BLOCK)
source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/checks.tcl
source flow/common/pdn.tcl
source flow/common/reports.tcl
source flow/common/save.tcl
source flow/common/stage.tcl
source flow/$block_name/setup.tcl

open_stage $block_name place 0

# Every input but a clock gets a buffer of its own at the port, so that the
# outside driver sees one known load. A lone buffer or inverter that
# placement already put there serves too. The later repairs may neither
# remove nor resize these. Sign-off counts a flip-flop's data pin as logic,
# so inputs that reach registers alone need one as well.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set loads [lmap iterm [$net getITerms] { $iterm getInst }]
  set masters [lmap inst $loads { [$inst getMaster] getName }]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [lindex $masters 0]]} {
    set_dont_touch [get_cells [[lindex $loads 0] getName]]
  } else {
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer_$name -net_name port_net_$name
    set_dont_touch [get_cells port_buffer_$name*]
  }
  incr port_buffers
}
puts "port buffers: $port_buffers"

estimate_parasitics -placement

repair_design_with_scan_enable $sdc_mode
repair_timing -setup
detailed_placement
check_placement -verbose
connect_supplies
check_supply_pins

estimate_parasitics -placement
report_stage $block_name resize
report_corners $block_name resize
save_stage $block_name resize
