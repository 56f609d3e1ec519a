# Slice floorplan: payload banks under the pins, context memories at the far end

set block [ord::get_db_block]
set db [ord::get_db]
set row_height 0.27
set site_width 0.054

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# memories by instance name
proc memory {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$name.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one memory under $name, found [llength $found]"
  }
  return [lindex $found 0]
}
proc width_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}
proc height_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

set payload [lmap bank {0 1 2 3} { memory u_payload_ram_$bank }]
set key [memory u_key_ram]
set state [memory u_state_ram]
set ranges [list [memory u_range_ram_0] [memory u_range_ram_1]]

# standard-cell area, with each flip-flop counted at its scan twin's size
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size tag]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$tag]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# width: four payload macros back to back in pairs around two channels
set payload_width [width_of [lindex $payload 0]]
set payload_height [height_of [lindex $payload 0]]
set core_width [snap_up [expr {4 * $payload_width + 2 * $payload_channel + 4 * $macro_halo}] $site_width]

# Height: frozen since RTL freeze, when the area that 54% utilization asked
# for set it. Timing-driven placement adds about 4% of buffers and
# inverters, which count in the placed utilization, so the estimate allows
# for them. A later RTL change raises the utilization, never the outline,
# because the tile's floorplan and the sign-off limits hold the outline.
set halo_area 0.0
foreach inst [concat $payload $key $state $ranges] {
  set halo_area [expr {$halo_area + ([width_of $inst] + 2 * $macro_halo) * ([height_of $inst] + 2 * $macro_halo)}]
}
set range_height [height_of [lindex $ranges 0]]
set context_height [height_of $key]
set least_height [expr {$range_height + $context_height + $payload_height + 6 * $macro_halo + $least_middle_band + $pin_band}]
set placed_area [expr {$cell_area * (1 + $placement_growth)}]
set core_height $frozen_core_height
if {$least_height > $core_height} {
  error "slice floorplan: the macro rows need $least_height um of the frozen $core_height um"
}
set core_area [expr {$core_width * $core_height}]
puts [format "slice utilization estimate at placement: %.1f%% of the frozen core" \
  [expr {100.0 * $placed_area / ($core_area - $halo_area)}]]

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]] \
  -site asap7sc7p5t
make_kit_tracks
puts [format "slice outline: core %.3f x %.3f um, die %.3f x %.3f um, cell area %.1f um2" \
  $core_width $core_height $die_width $die_height $cell_area]

# Memories go on the M4 track grid in y, so their pins meet tracks in
# every orientation, and on the site grid in x. A snap that would push a
# halo out of the core goes one step inwards instead.
proc place_memory {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  set width [width_of $inst]
  set height [height_of $inst]
  set grid_x 0.108
  set grid_y 0.048
  set x [snap [expr {$::die_margin + $x}] $grid_x]
  set y [snap [expr {$::die_margin + $y}] $grid_y]
  if {$x - $::macro_halo < [ord::dbu_to_microns [$core xMin]]} {
    set x [expr {$x + $grid_x}]
  } elseif {$x + $width + $::macro_halo > [ord::dbu_to_microns [$core xMax]]} {
    set x [expr {$x - $grid_x}]
  }
  if {$y - $::macro_halo < [ord::dbu_to_microns [$core yMin]]} {
    set y [expr {$y + $grid_y}]
  } elseif {$y + $height + $::macro_halo > [ord::dbu_to_microns [$core yMax]]} {
    set y [expr {$y - $grid_y}]
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Range RAMs at the south corners and the key and state RAMs above them,
# all with their pins facing the context engine in the middle.
set range_width [width_of [lindex $ranges 0]]
set context_width [width_of $key]
set context_y [expr {$range_height + 3 * $macro_halo}]
place_memory [lindex $ranges 0] $macro_halo $macro_halo MY
place_memory [lindex $ranges 1] [expr {$core_width - $macro_halo - $range_width}] $macro_halo R0
place_memory $key $macro_halo $context_y MY
place_memory $state [expr {$core_width - $macro_halo - $context_width}] $context_y R0

# Payload banks under the pin band, each bank's two macros facing one
# channel: bank 0 west, bank 1 east.
set payload_y [expr {$core_height - $pin_band - $payload_height}]
set x $macro_halo
foreach inst $payload orient {MY R0 MY R0} {
  place_memory $inst $x $payload_y $orient
  if {$orient eq "MY"} {
    set x [expr {$x + $payload_width + $payload_channel}]
  } else {
    set x [expr {$x + $payload_width + 2 * $macro_halo}]
  }
}

# rows, halos and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# power
connect_supplies
build_block_grid $memory_masters $m5_strap_width $m5_strap_pitch $m6_strap_width $m6_strap_pitch $macro_halo

# Pins on the north edge in the spine's order: the station's interfaces
# west of the clock, placed outwards from it, and the egress, buffer and
# statistics interfaces east of it.
set west_bits [port_bits {scan_in scan_en core_rst_n cfg_enable cfg_timeout cfg_max_len cfg_flush
  bc_valid bc_last bc_user bc_keep bc_data credit_hdr credit_beat}]
set east_bits [port_bits {eg_ready eg_valid eg_kind eg_last eg_strb eg_data eg_length eg_address
  breq_valid breq_ready breq_op breq_vq breq_id breq_tag
  brsp_valid brsp_status brsp_tag brsp_id brsp_length brsp_address stat_event scan_out}]
set middle [expr {$die_width / 2.0}]
place_pin_row core_clk north $die_height $middle $pin_step 1 M5 $pin_keep_out
set west_end [place_pin_row [lreverse $west_bits] north $die_height [expr {$middle - 2 * $pin_step}] $pin_step -1 $pin_layers $pin_keep_out]
set east_end [place_pin_row $east_bits north $die_height [expr {$middle + 2 * $pin_step}] $pin_step 1 $pin_layers $pin_keep_out]
if {$west_end < $die_margin || $east_end > $die_width - $die_margin} {
  error "slice pins do not fit on the north edge"
}

# scan flip-flops, joined to the supplies like the cells they replace
puts "scan flip-flops: [swap_scan_flops scan_en]"
global_connect
