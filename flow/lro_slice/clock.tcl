# Slice clock tree

set block [ord::get_db_block]

# The memories' clock pins come off the clock net while the tree is built.
# Left on, they get a macro tree of their own that clocks them well ahead
# of the registers they talk to, which costs hold buffers on every input.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend memory_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "memory clock pins taken off: [expr {[llength $memory_clock_pins] / 2}]"

# Clock wires are routed on M4 to M6, and M5's resistance is a third of
# the platform's default estimate.
set_wire_rc -clock -layer M5

# Sign-off holds the registers on port paths to 30 ps of the mean arrival,
# so the tree's skew is bounded below that.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 20 -max_slew 60

# Each memory clock pin joins the tree two levels above the leaf whose
# driver stands nearest to it, so it is clocked about two buffer delays
# ahead of the registers around it. Every memory input needs 50 ps of hold,
# which that lead covers without hold buffers at the pins, and the memories'
# paths have hundreds of picoseconds of setup to spare. Only nets that the
# port reaches through buffers count, never those behind a gate.
proc ungated_leaf_nets {port} {
  set leaves {}
  set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set driver ""
      set sinks 0
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[string match SDFH* $master]} {
          incr sinks
        } elseif {[string match BUF* $master]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$driver ne "" && $sinks} {
        lappend leaves $net $driver
      }
    }
    set front $next
  }
  return $leaves
}

set leaves [ungated_leaf_nets core_clk]
if {![llength $leaves]} {
  error "the clock tree has no leaf nets"
}

proc driver_input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  error "[$net getName] has no driver"
}

foreach {iterm old_net} $memory_clock_pins {
  if {[$old_net getName] ne "core_clk"} {
    error "[[$iterm getInst] getName] was clocked by [$old_net getName], not straight from core_clk"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach {net driver} $leaves {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set branch [driver_input_net [driver_input_net $best]]
  $iterm connect $branch
  puts [format "%s/%s on %s, two levels above %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$branch getName] [$best getName]]
}
