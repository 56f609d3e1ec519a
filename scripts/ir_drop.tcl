# Static drop of one level's VDD and VSS at the typical corner

source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/stage.tcl

set level $::env(IR_LEVEL)
set sources $::env(IR_SOURCES)
set out $::env(IR_OUT)

read_kit_lefs 1
if {$level eq "lro_tile"} {
  read_lef $::env(IR_SLICE_LEF)
}
foreach file [kit_liberty_files TT 1] {
  read_liberty $file
}
read_def $::env(IR_DEF)
read_block_constraints $level func
set_kit_rc

# The platform gives M8 and M9 no resistance. Its extraction rules put them
# at 8.4e-3 and 8.9e-3 kohm/um, and both are rounded up to 0.01 here, which
# is the 0.4 ohm a square of sign-off's analysis.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set_power_activity -global -activity $::env(IR_ACTIVITY)

# Each memory draws the specification's power on top of its own Liberty
# power, as in sign-off's analysis.
set memory_mw {fakeram_256x128 6.0 fakeram7_64x256 4.0 fakeregfile_64x64 3.0}
set memories 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $memory_mw $master]} {
    set own [lindex [sta::instance_power [sta::get_cells [$inst getName]] [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + [dict get $memory_mw $master] * 1e-3}]
    incr memories
  }
}
puts "ir_drop: memories $memories"

# Each slice is a load of the power its own analysis found
set slices 0
if {$level eq "lro_tile"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lro_slice"} {
      set_pdnsim_inst_power -inst [$inst getName] -power $::env(IR_SLICE_POWER_W)
      incr slices
    }
  }
}
puts "ir_drop: slices $slices"

report_power > $out/${level}_power.rpt

set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $sources/${level}_${net}.vsrc -voltage_file $out/${level}_${net}.csv
}
puts "ir_drop: done"
