# Routing of an ECO's changed nets alone. Every other routed net is made
# special, with its wires as special shapes, so that the routers treat it
# as fixed and no signed-off wire moves. ECO_IN is the placed layout,
# ECO_NETS the nets to route and ECO_OUT the result, whose changed nets
# are then spliced into ECO_IN by scripts/eco_splice.py.

set block_name lro_slice
source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/constraints.tcl
source flow/common/stage.tcl
source flow/$block_name/setup.tcl

# The constraints tell the global router which nets are clocks, so that the
# clock leaves that take a new register stay on the clock layers.
read_kit_corners $uses_memories
read_kit_lefs $uses_memories
read_def $::env(ECO_IN)
set ::clock_tree_built 1
read_block_constraints $block_name $sdc_mode
set_propagated_clock [all_clocks]
set_kit_rc
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set channel [open $::env(ECO_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  if {$name ne ""} {
    set changed($name) 1
  }
}
close $channel
if {![array exists changed]} {
  close [open $::env(ECO_OUT).nets.txt w]
  write_def $::env(ECO_OUT)
  exit
}

# A new cell's pin that held wires shut off from every access point stops
# the router, and a violation that the router could not clear around held
# wires ends its run unclean. eco/route_changed.sh lists either for the next
# attempt: each held net with a wire on M1 to M3 within 0.1 um of such a pin,
# or within 0.2 um of such a violation, is routed again too, and
# eco_free_NETS names it with the pin or the violation.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set blocked_file $::env(ECO_OUT).blocked.txt
set freed {}
if {[file exists $blocked_file]} {
  set channel [open $blocked_file]
  set blocked [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  set margin [ord::microns_to_dbu 0.1]
  set areas {}
  foreach entry $blocked {
    if {[lindex $entry 0] eq "box"} {
      lassign $entry - x0 y0 x1 y1
      lappend areas [list "violation at $x0 $y0" [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
      continue
    }
    set pin $entry
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    set box [$iterm getBBox]
    lappend areas [list $pin [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists changed([$net getName])]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2 M3}} continue
      set hit ""
      foreach area $areas {
        lassign $area pin x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          set hit $pin
          break
        }
      }
      if {$hit ne ""} {
        set changed([$net getName]) 1
        lappend freed [list [$net getName] $hit]
        break
      }
    }
  }
}
set channel [open build/$block_name/final/eco_free_[file tail $::env(ECO_NETS)] w]
puts $channel [join $freed \n]
close $channel
puts "eco route: [llength $freed] held nets freed at shut-in pins: $freed"
set channel [open $::env(ECO_OUT).nets.txt w]
puts $channel [join [lsort [array names changed]] \n]
close $channel

# held nets: regular wires become special shapes
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists changed([$net getName])]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special, [array size changed] to route"

global_route -verbose

detailed_route -output_drc $::env(ECO_OUT).drc.rpt -verbose 1
write_def $::env(ECO_OUT)
