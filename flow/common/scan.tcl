# Scan insertion by database edits

# Swaps every DFFHQN for the SDFH of the same size and threshold, keeping
# its name, and ties SE to the scan enable. SI stays open until stitching.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size tag]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$tag]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The clock port behind a flop's clock pin, through buffers and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Net on a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on an output pin, made if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Orders flops in strips, from north to south (rising 0) or south to north
# (rising 1), each strip swept in the opposite direction to the one before.
proc serpentine {flops strip rising} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$rising ? int($y / $strip) : -int($y / $strip)}]
    set sweep [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $sweep $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Stitches the given flops into chains split west to east, with lengths
# within one flop. Each chain runs south through the west half of its flops
# and back north through the east half, so that both of its ends lie beside
# pins on the north side: in functional mode the scan input still times
# into the first flop's SI and the last flop drives the scan output. A
# chain never ends on a flop whose name matches one of the end patterns
# (a synchronizer's first stage).
proc stitch_chains {flops in_ports out_ports strip_um end_patterns} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $strip_um]
  set chains [llength $in_ports]
  set by_x [lsort -integer -index 0 [lmap inst $flops { list [[$inst getBBox] xMin] $inst }]]
  set total [llength $by_x]
  if {$total < $chains} {
    error "[llength $flops] scan flip-flops cannot fill $chains chains"
  }
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]
    set half [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] $strip 0] \
      [serpentine [lrange $members $half end] $strip 1]]

    set tail [lindex $order end]
    foreach pattern $end_patterns {
      if {[string match $pattern [$tail getName]] && [llength $order] > 1} {
        set order [lreplace $order end-1 end $tail [lindex $order end-1]]
      }
    }

    set previous [port_net [lindex $in_ports $chain]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    connect_scan_out [lindex $out_ports $chain] $previous
    lappend lengths [llength $order]
  }
  return $lengths
}

# Drives a scan output from the chain's last net. A port buffer that the
# netlist already has keeps its place, and takes the chain at its input.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver "NULL"
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie [$input getNet]
    $input connect $net
    remove_if_unused $tie
  } else {
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL"} {
      remove_if_unused $old
    }
  }
}

# Removes a net that now drives nothing, and its tie cell
proc remove_if_unused {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} return
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
