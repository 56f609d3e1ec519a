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

# Each memory clock pin gets a buffer of its own on the tree three levels
# above the leaf whose driver stands nearest to it, so it is clocked about
# two buffer delays ahead of the registers around it. Every memory input
# needs 50 ps of hold, which that lead covers without hold buffers at the
# pins, and the memories' paths have hundreds of picoseconds of setup to
# spare. The buffer keeps the memory's pin and its long wire off the
# tree's branch: hung on the branch itself, the four payload memories
# slowed the whole north quarter of the tree by about 50 ps after it was
# balanced, and the port registers there came out past the skew limit.
# Only nets that the port reaches through buffers count, never those
# behind a gate.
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

set memory_clock_buffers 0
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
  set branch [driver_input_net [driver_input_net [driver_input_net $best]]]
  set index [incr memory_clock_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] memory_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block memory_clock_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  # Placed at the memory's clock pin; the stage's legalization moves it
  # to the nearest free row.
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s behind %s on %s, three levels above %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$branch getName] [$best getName]]
}

# Rows that end at a memory's halo take their supply from the first M5
# strap inside them; the stretch of rail beyond it is fed from one side
# only, through M1 and M2 rails 18 nm wide (about 28 ohm a micron). A leaf
# buffer of the tree draws around 100 uA, and one at the end of a 4.5 um
# stretch dropped 13 mV on VSS in sign-off's IR check, where the limit is
# 7 mV. Each clock buffer that stands more than 1 um beyond the last strap
# of either net in its row moves inwards onto that strap; the stage's
# legalization then settles it.
proc strap_columns {net_name} {
  set columns {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box getDY] < 10000} continue
      lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return $columns
}

proc keep_clock_buffers_on_fed_rails {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set columns [dict create VDD [strap_columns VDD] VSS [strap_columns VSS]]
  set rows [lmap row [$block getRows] { $row getBBox }]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set segment ""
    foreach row $rows {
      if {$centre_y >= [$row yMin] && $centre_y < [$row yMax] && $centre_x >= [$row xMin] && $centre_x < [$row xMax]} {
        set segment $row
        break
      }
    }
    if {$segment eq ""} continue
    set target $centre_x
    dict for {net list} $columns {
      set inside {}
      foreach column $list {
        lassign $column x bottom top
        if {$x >= [$segment xMin] && $x <= [$segment xMax] && $bottom <= $centre_y && $top >= $centre_y} {
          lappend inside $x
        }
      }
      if {![llength $inside]} {
        puts "warning: row at y [ord::dbu_to_microns $centre_y] from x [ord::dbu_to_microns [$segment xMin]] has no $net strap"
        continue
      }
      set first [tcl::mathfunc::min {*}$inside]
      set last [tcl::mathfunc::max {*}$inside]
      if {$target < $first - $limit} {
        set target $first
      } elseif {$target > $last + $limit} {
        set target $last
      }
    }
    if {$target != $centre_x} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $target - $centre_x}] $y
      puts [format "clock buffer %s moved %.2f um to be fed from both sides" [$inst getName] \
        [ord::dbu_to_microns [expr {$target - $centre_x}]]]
      incr moved
    }
  }
  puts "clock buffers moved off rail ends: $moved"
}

keep_clock_buffers_on_fed_rails 1.0
