# Pins by interface along one edge

# Bits of the given ports, in port order and from bit 0 up
proc port_bits {patterns} {
  set block [ord::get_db_block]
  set bits {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
        set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
        lappend found [list [regsub {\[\d+\]$} $name {}] $index $name]
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $found]] {
      lappend bits [lindex $entry 2]
    }
  }
  return $bits
}

# x spans of the supply straps on one vertical layer
proc strap_spans {layer_name} {
  set block [ord::get_db_block]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
  return [lsort -unique $spans]
}

# Places pins west to east on the north edge from x_start, one every step,
# alternating over the given vertical layers. A pin moves on until it clears
# the supply straps of its layer by the keep-out.
proc place_north_pins {bits x_start step layers keep_out} {
  set block [ord::get_db_block]
  set top [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set spans {}
  foreach layer $layers {
    dict set spans $layer [strap_spans $layer]
  }
  set x $x_start
  set turn 0
  foreach bit $bits {
    set layer [lindex $layers [expr {$turn % [llength $layers]}]]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set clear 0
    while {!$clear} {
      set clear 1
      foreach span [dict get $spans $layer] {
        lassign $span low high
        if {$x + $width / 2 > $low - $keep_out && $x - $width / 2 < $high + $keep_out} {
          set x [expr {$x + $step}]
          set clear 0
        }
      }
    }
    place_pin -pin_name $bit -layer $layer -location [list $x $top] -pin_size [list $width 0.4] -force_to_die_boundary
    set x [expr {$x + $step}]
    incr turn
  }
  return $x
}
