# Placement regions for groups of units

# Area of the standard cells whose names start with one of the prefixes
proc unit_area {prefixes} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}

# Fences the cells whose names start with one of the prefixes into a box
# given in microns. Returns the number of cells fenced.
proc fence_units {name prefixes box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "no cell matches the units of region $name"
  }
  return $count
}
