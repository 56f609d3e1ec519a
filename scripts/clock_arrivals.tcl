# Clock arrivals of both levels in flat timing, sourced by flat_timing.tcl
# once the constraints and parasitics are read. Each arrival is the mean of
# a register clock pin's early and late arrival of the rising edge, as the
# port budgets take it. Writes lines to the report's channel:
#   arrival <group> <registers> <mean ps>
#   slice <instance> clock_pin <ps> mean <ps> port <ps> station_min <ps> <pin>
# where station_min is the earliest data arrival at the slice's bc_* and
# cfg_* pins less the slice's mean register arrival.

proc arrival_of_clock_pin {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# earliest arrival of a rise or fall of the data at a pin
proc earliest_data_arrival {pin} {
  # a pin that nothing inside the slice reads has no timing node
  if {[catch {with_output_to_variable text {report_arrival -digits 3 $pin}}]} {
    return ""
  }
  set earliest ""
  foreach {- early} [regexp -all -inline {[rf] (-?[0-9.]+):} $text] {
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  return $earliest
}

# registers' clock pins, skipping macros and clock gates, as the budgets do
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    dict set found [get_full_name $pin] $pin
  }
  return $found
}

# the clock pin of the register that owns a data pin
proc owner_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  return [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  dict for {name pin} $pins {
    set arrival [arrival_of_clock_pin $pin]
    if {$arrival eq ""} {
      error "clock_arrivals: no arrival of core_clk at $name"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    return [list 0 0.0]
  }
  return [list $count [expr {$sum / $count}]]
}

proc inside_slice {name slice_names} {
  foreach slice $slice_names {
    if {[string first "$slice/" $name] == 0} {
      return 1
    }
  }
  return 0
}

proc report_clock_arrivals {channel slices} {
  set slice_names [lmap slice $slices {get_full_name $slice}]
  set top_all {}
  set top_port {}
  # the top's registers of the core clock; the host bus's clock has its own
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set name [get_full_name $pin]
    if {![inside_slice $name $slice_names]} {
      dict set top_all $name $pin
    }
  }
  foreach slice $slices {
    set name [get_full_name $slice]
    set inputs [get_pins -of_objects $slice -filter "direction == input"]
    set data_inputs {}
    set station_pins {}
    foreach pin $inputs {
      set port [get_property $pin lib_pin_name]
      if {$port ne "core_clk"} {
        lappend data_inputs $pin
      }
      if {[string match bc_* $port] || [string match cfg_* $port]} {
        lappend station_pins $pin
      }
    }
    set outputs [get_pins -of_objects $slice -filter "direction == output"]

    # the top's registers that launch into the slice or capture from it
    set near {}
    foreach pin [get_fanin -to $data_inputs -startpoints_only] {
      if {[string match */CLK [get_full_name $pin]] && ![inside_slice [get_full_name $pin] $slice_names]} {
        lappend near $pin
      }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      if {![inside_slice [get_full_name $pin] $slice_names]} {
        set clock_pin [owner_clock_pin $pin]
        if {$clock_pin ne ""} {
          lappend near $clock_pin
        }
      }
    }
    set top_port [dict merge $top_port [register_clock_pins $near]]

    # the slice's own registers, and those at its pins
    set own {}
    foreach pin [all_registers -clock_pins] {
      if {[string first "$name/" [get_full_name $pin]] == 0} {
        lappend own $pin
      }
    }
    set at_pins {}
    foreach pin [get_fanout -from $data_inputs -endpoints_only] {
      if {[string first "$name/" [get_full_name $pin]] == 0} {
        set clock_pin [owner_clock_pin $pin]
        if {$clock_pin ne ""} {
          lappend at_pins $clock_pin
        }
      }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {[string first "$name/" [get_full_name $pin]] == 0 && [string match */CLK [get_full_name $pin]]} {
        lappend at_pins $pin
      }
    }
    lassign [mean_arrival [register_clock_pins $own]] own_count own_mean
    lassign [mean_arrival [register_clock_pins $at_pins]] port_count port_mean
    set clock_pin [arrival_of_clock_pin [get_pins -of_objects $slice -filter "lib_pin_name == core_clk"]]

    # earliest change at the pins whose budget the slice's constraints set
    set station_min ""
    set station_pin ""
    set unread 0
    foreach pin $station_pins {
      set arrival [earliest_data_arrival $pin]
      if {$arrival eq ""} {
        incr unread
        continue
      }
      if {($station_min eq "" || $arrival < $station_min)} {
        set station_min $arrival
        set station_pin [get_full_name $pin]
      }
    }
    if {$station_min eq ""} {
      error "clock_arrivals: no data arrival at the bc_* and cfg_* pins of $name"
    }
    puts $channel [format "slice %s clock_pin %.1f mean %.1f port %.1f registers %d port_registers %d station_min %.1f %s station_pins %d unread %d" \
      $name $clock_pin $own_mean $port_mean $own_count $port_count [expr {$station_min - $own_mean}] $station_pin \
      [llength $station_pins] $unread]
  }
  lassign [mean_arrival $top_all] count mean
  puts $channel [format "arrival top_all %d %.1f" $count $mean]
  lassign [mean_arrival $top_port] count mean
  puts $channel [format "arrival top_port %d %.1f" $count $mean]
}
