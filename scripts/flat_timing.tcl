# Flat timing of both levels at one corner and in one mode

source flow/common/kit.tcl
source flow/common/constraints.tcl
source flow/common/stage.tcl

set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set tag [dict get {slow SS fast FF} $corner]
set path_delay [dict get {slow max fast min} $corner]

# cells of one corner; the memories have a typical view only
foreach file [kit_liberty_files $tag 1] {
  read_liberty $file
}

# The slice's netlist goes in first, so that the top links its instances to
# the slice's gates and not to a timing view.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

set slices [get_cells -quiet -filter "ref_name == lro_slice" *]
if {$top ne "lro_slice" && ![llength $slices]} {
  error "flat_timing: $top holds no slice instance"
}

# parasitics of both levels
proc read_parasitics {} {
  global slices
  read_spef $::env(FLAT_TOP_SPEF)
  if {$::env(FLAT_SLICE_SPEF) ne ""} {
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
    }
  }
}
read_parasitics

# The port budgets refer to the register nearest the tree's mean arrival,
# so the constraints are read with the clocks propagated over the wires, and
# the parasitics once more after their loads.
set ::clock_tree_built 1
# The top's port budgets refer to the register nearest the mean arrival of
# the top's own registers, as in sign-off's run of the top, which sees the
# slices as timing views and counts only its own registers in its clock
# latency. Read flat, the slices' registers would make up nine tenths of
# that mean and move the reference onto them. So while the constraints are
# read, the register query leaves out the registers inside the slices.
proc top_registers_only {args} {
  global slices
  set found {}
  foreach object [::flat_original_all_registers {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach slice $slices {
      if {[string first "[get_full_name $slice]/" $name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend found $object
    }
  }
  return $found
}
if {[llength $slices]} {
  rename ::all_registers ::flat_original_all_registers
  interp alias {} ::all_registers {} top_registers_only
}
set failed [catch {read_block_constraints $top $mode} message]
if {[llength $slices]} {
  interp alias {} ::all_registers {}
  rename ::flat_original_all_registers ::all_registers
}
if {$failed} {
  error $message
}
set_propagated_clock [all_clocks]
read_parasitics

# The slice's constraints give its memories' typical-only views 10% of
# derate. The top's constraints have no memories of their own, so the same
# derate is set here for the memories inside the slices.
set memory_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram_256x128}]
if {[llength $memory_cells] && $top ne "lro_slice"} {
  set_timing_derate -early 0.90 -cell_delay $memory_cells
  set_timing_derate -late 1.10 -cell_delay $memory_cells
}

set output [open $report w]
puts $output "corner $corner"
puts $output "mode $mode"
puts $output "slices [llength $slices]"
puts $output [format "wns_ps %.2f" [worst_slack -$path_delay]]
puts $output [format "tns_ps %.2f" [total_negative_slack -$path_delay]]
puts $output [format "failing_endpoints %d" [llength [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]]]

# worst path into and out of each slice
set worst_in ""
set worst_out ""
foreach slice $slices {
  set name [get_full_name $slice]
  foreach direction {input output} {
    set pins [get_pins -of_objects $slice -filter "direction == $direction"]
    set path [lindex [find_timing_paths -path_delay $path_delay -through $pins] 0]
    if {$path eq ""} {
      puts $output "boundary $name $direction none"
      continue
    }
    set slack [get_property $path slack]
    puts $output [format "boundary %s %s %.2f %s %s" $name $direction $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$direction eq "input" && ($worst_in eq "" || $slack < [lindex $worst_in 0])} {
      set worst_in [list $slack $pins]
    }
    if {$direction eq "output" && ($worst_out eq "" || $slack < [lindex $worst_out 0])} {
      set worst_out [list $slack $pins]
    }
  }
}
# clock arrivals of both levels, and the top's hold cells by their paths
if {$mode eq "func" && [llength $slices]} {
  source scripts/clock_arrivals.tcl
  report_clock_arrivals $output $slices
  if {$corner eq "fast"} {
    source scripts/hold_cells.tcl
    report_hold_cells $output $slices
  }
}
puts $output "done"
close $output

# full paths beside the summary
set paths [file rootname $report].rpt
report_checks -path_delay $path_delay -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
foreach worst [list $worst_in $worst_out] {
  if {$worst ne ""} {
    report_checks -path_delay $path_delay -through [lindex $worst 1] -fields {slew cap fanout} -digits 1 >> $paths
  }
}
