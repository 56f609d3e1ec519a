# Synthesis of one level: gatesyn tools/synth.tcl BLOCK OUT_DIR RTL_FILES...

lassign $argv block out_dir
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads

# libraries, LVT first so that it sets the time unit
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $cell_libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]

# Memories of the slice, read last because their views count in ns. The
# tile reads the placed slice's own views instead.
set memories {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128}
if {$block eq "lro_slice"} {
  foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
    read_lef -library $platform/lef/$memory.lef
  }
} else {
  read_liberty build/lro_slice/views/lro_slice_slow.lib
  read_lef -library build/lro_slice/views/lro_slice.lef
}

# cells that the layout flow also keeps out
source flow/common/kit.tcl
set_dont_use $kit_dont_use

# register and polarity policy
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# design
if {$block eq "lro_tile"} {
  read_rtl -top lro_tile -blackbox lro_slice {*}$rtl_files
} else {
  read_rtl -top $block {*}$rtl_files
}
read_sdc -read_dir /opt/signoff constraints/$block.sdc

synthesize -effort medium -stages $out_dir/stages

# results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
write_netlist -flat $out_dir/$block.v
