# The top's hold cells by the class of path they sit on, sourced by
# flat_timing.tcl. A hold cell is an instance of the top named hold<n>, as
# the router's hold repair names them. Its class, in this order:
#   scan         every end it reaches is a scan input (SI) or a scan port
#   into_slices  some end it reaches lies inside a slice
#   out_of_slices some start that reaches it lies inside a slice
#   top          the rest: paths between the top's own registers and ports
# Writes one line: hold_cells <total> scan <n> into_slices <n> out_of_slices <n> top <n>

proc report_hold_cells {channel slices} {
  set slice_names [lmap slice $slices {get_full_name $slice}]
  set counts [dict create scan 0 into_slices 0 out_of_slices 0 top 0]
  set total 0
  foreach cell [get_cells -quiet hold*] {
    if {![regexp {^hold[0-9]+$} [get_full_name $cell]]} continue
    incr total
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set ends [get_fanout -from $output -endpoints_only]
    set starts [get_fanin -to $input -startpoints_only]
    if {![llength $ends]} {
      error "hold_cells: [get_full_name $cell] reaches no end"
    }
    set scan 1
    set into 0
    foreach pin $ends {
      set name [get_full_name $pin]
      # a top-level port has no library pin
      if {[catch {get_property $pin lib_pin_name} port]} {
        set port ""
      }
      if {$port ne "SI" && ![string match scan_out* $name]} {
        set scan 0
      }
      if {[inside_slice $name $slice_names]} {
        set into 1
      }
    }
    set out 0
    foreach pin $starts {
      if {[inside_slice [get_full_name $pin] $slice_names]} {
        set out 1
        break
      }
    }
    if {$scan} {
      dict incr counts scan
    } elseif {$into} {
      dict incr counts into_slices
    } elseif {$out} {
      dict incr counts out_of_slices
    } else {
      dict incr counts top
    }
  }
  puts $channel [format "hold_cells %d scan %d into_slices %d out_of_slices %d top %d" $total \
    [dict get $counts scan] [dict get $counts into_slices] [dict get $counts out_of_slices] [dict get $counts top]]
}
