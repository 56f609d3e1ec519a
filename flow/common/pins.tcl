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

# Spans of the supply straps on one layer, across the layer's direction.
# Only straps that end within reach of the pin edge count, so that the
# short straps of a macro grid deep inside the block leave the pins alone.
proc strap_spans {layer_name edge} {
  set reach 5.0
  set block [ord::get_db_block]
  set vertical [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"}]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$vertical} {
          set along [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
          set across [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        } else {
          set along [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
          set across [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
        lassign $along low high
        if {$high >= $edge - $reach && $low <= $edge + $reach} {
          lappend spans $across
        }
      }
    }
  }
  return [lsort -unique $spans]
}

# Places a row of pins on one side of the design's area: along y = edge for
# a north or south side, along x = edge for a west or east side. Pins start
# at start and go one step apart in the given direction (1 or -1),
# alternating over the layers, each on a track of its layer and reaching
# 0.4 um into the design. A pin moves on by tracks until it clears the
# supply straps of its layer by the keep-out. Returns the position after the
# last pin.
proc place_pin_row {bits side edge start step direction layers keep_out} {
  set length 0.4
  set move [expr {$direction * $step}]
  set spans {}
  foreach layer $layers {
    dict set spans $layer [strap_spans $layer $edge]
  }
  set at $start
  set turn 0
  foreach bit $bits {
    set layer [lindex $layers [expr {$turn % [llength $layers]}]]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
    set at [expr {$width / 2 + round(($at - $width / 2) / $pitch) * $pitch}]
    set clear 0
    while {!$clear} {
      set clear 1
      foreach span [dict get $spans $layer] {
        lassign $span low high
        if {$at + $width / 2 > $low - $keep_out && $at - $width / 2 < $high + $keep_out} {
          set at [expr {$at + $direction * $pitch}]
          set clear 0
        }
      }
    }
    switch $side {
      north { set location [list $at [expr {$edge - $length / 2}]]; set size [list $width $length] }
      south { set location [list $at [expr {$edge + $length / 2}]]; set size [list $width $length] }
      west { set location [list [expr {$edge + $length / 2}] $at]; set size [list $length $width] }
      east { set location [list [expr {$edge - $length / 2}] $at]; set size [list $length $width] }
    }
    place_pin -pin_name $bit -layer $layer -location $location -pin_size $size
    set at [expr {$at + $move}]
    incr turn
  }
  return $at
}
