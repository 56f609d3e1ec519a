# Placement regions for groups of units

# Cells of the units whose names start with one of the prefixes. Only
# registers and clock gates keep their unit's name in the flat netlist, so
# the logic between them is added here: a gate joins when every register,
# clock gate or block that it reads from or drives belongs to the units.
# Left out, that logic piled up against the fence's edge, and every wire
# from a register to its own logic crossed the edge there (run T30).
proc unit_cells {prefixes} {
  set block [ord::get_db_block]
  set cells {}
  set logic {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set named 0
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set named 1
        break
      }
    }
    if {$named} {
      lappend cells $inst
      set owner($name) unit
    } elseif {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      set owner($name) other
    } else {
      lappend logic $inst
    }
  }

  # Each gate is labelled from both sides with the owner of the registers
  # that reach it, or "other" where owners differ.
  foreach direction {forward backward} {
    set work {}
    foreach name [array names owner] {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set output [$iterm isOutputSignal]
        if {$direction eq "forward" && !$output} continue
        if {$direction eq "backward" && ($output || [[$iterm getMTerm] getName] in {CLK SE SI})} continue
        lappend work $net $owner($name)
      }
    }
    while {[llength $work]} {
      set next {}
      foreach {net from} $work {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] == ($direction eq "forward")} continue
          set inst [$iterm getInst]
          set name [$inst getName]
          if {[info exists owner($name)]} continue
          set key $direction,$name
          if {![info exists label($key)]} {
            set label($key) $from
          } elseif {$label($key) ne $from && $label($key) ne "other"} {
            set label($key) other
          } else {
            continue
          }
          foreach pin [$inst getITerms] {
            set onward [$pin getNet]
            if {$onward eq "NULL" || [$onward getSigType] ne "SIGNAL"} continue
            if {[$pin isOutputSignal] != ($direction eq "forward")} continue
            lappend next $onward $label($key)
          }
        }
      }
      set work $next
    }
  }

  foreach inst $logic {
    set name [$inst getName]
    set labels {}
    foreach direction {forward backward} {
      if {[info exists label($direction,$name)]} {
        lappend labels $label($direction,$name)
      }
    }
    if {"unit" in $labels && "other" ni $labels} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cells_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Fences the given cells into a box given in microns. Returns the number of
# cells fenced.
proc fence_cells {name cells box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  if {![llength $cells]} {
    error "region $name has no cells"
  }
  foreach inst $cells {
    $group addInst $inst
  }
  return [llength $cells]
}
