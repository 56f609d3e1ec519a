# Stage checks that stop the flow

# Every endpoint constrained, every input delayed, no clock missing
proc check_constraints_complete {} {
  with_output_to_variable text {check_setup -verbose}
  if {[string trim $text] ne ""} {
    puts $text
    error "check_setup reports missing constraints"
  }
  with_output_to_variable unconstrained {report_checks -unconstrained -format end -group_path_count 5}
  if {[regexp {\(unconstrained\)|unconstrained path} $unconstrained]} {
    puts $unconstrained
    error "unconstrained paths remain"
  }
}

# Memories fixed, inside the core, on the manufacturing grid, in an
# orientation that keeps their pins on a vertical edge, and apart by their halos
proc check_memory_placement {halo_um} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $halo_um]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other xl yl xh yh} $boxes {
      if {[$box xMin] - $halo < $xh && [$box xMax] + $halo > $xl && [$box yMin] - $halo < $yh && [$box yMax] + $halo > $yl} {
        lappend faults "$name overlaps the halo of $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[llength $faults]} {
    error "illegal memory placement: [join $faults {; }]"
  }
  return [expr {[llength $boxes] / 5}]
}

# Every supply pin on a supply net, and each supply net joined to its grid
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# No global-route edge over its tracks, or at most the given number of
# edges each one track over. The router writes its congestion report only
# when some edge is over, so a missing report passes, but only once routes
# are seen on the nets.
proc check_route_congestion {report {allowed 0}} {
  if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set edges [regexp -all {violation type:} $text]
    set deep [regexp -all {congestion:[2-9]} $text]
    if {$deep || $edges > $allowed} {
      error "$edges global-route edges are over their tracks, $deep of them by more than one, see $report"
    }
    if {$edges} {
      puts "global routes: $edges edges one track over, within the $allowed allowed"
    }
    return
  }
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
      incr routed
    }
  }
  if {!$routed} {
    error "no net has a global route, so the routes' congestion is unknown"
  }
  puts "global routes on $routed nets, no edge over its tracks"
}
