# Stage reports

# Standard-cell area without taps, fill and memories
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master isFiller]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc report_stage {block stage} {
  set directory build/$block/$stage
  file mkdir $directory
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $directory/worst.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $directory/setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $directory/hold.rpt
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $directory/endpoints.rpt
  report_design_area > $directory/area.rpt

  # worst paths into and out of each macro or hardened block
  set boundary [open $directory/boundary.rpt w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach direction {input output} {
      set pins [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction == $direction"]
      if {![llength $pins]} continue
      if {$direction eq "input"} {
        set slack [get_property [lindex [find_timing_paths -to $pins -path_delay max] 0] slack]
      } else {
        set slack [get_property [lindex [find_timing_paths -through $pins -path_delay max] 0] slack]
      }
      puts $boundary [format "%-40s %-7s %s" [$inst getName] $direction $slack]
    }
  }
  close $boundary

  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  set summary [open $directory/summary.txt w]
  puts $summary "stage $stage"
  puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" [cell_area]]
  close $summary
  puts [read [set channel [open $directory/summary.txt]]][close $channel]
}
