# Tile floorplan: an L of three quadrants, slices in two rows facing the spine

set block [ord::get_db_block]
set db [ord::get_db]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# slices by instance name, numbered as the tile numbers them
set slice_master [$db findMaster lro_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set slices {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master && [regexp {^g_slice\\?\[(\d+)\\?\]\.u_slice$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
set slice_count [dict size $slices]
if {$slice_count < 6 || $slice_count > 8} {
  error "the tile holds $slice_count slices, not 6 to 8"
}
set bottom_count [expr {$slice_count - 2}]
set ahb_gap [expr {$bottom_count / 2}]

# Width: the bottom row of slices with plain channels, and the wider channel
# under the AHB pins in its middle.
set die_width [snap_up [expr {2 * $edge_margin + $bottom_count * $slice_width + ($bottom_count - 2) * $slice_channel + $ahb_channel}] $slice_grid_x]

# Height: both rows and the spine between them. The spine east of the
# corner is half as tall as the one between the rows, and the rows' middles
# lie a whole number of M8 pitches apart so that one M8 pattern lands on
# the M6 straps of both rows. They are rounded to two pitches (21.6 um),
# which was the M8 pitch when the spine was sized, so that the die keeps
# its height.
set row_step [expr {2 * $m8_strap_pitch}]
set pitches [expr {int(ceil(($slice_height + 2 * $least_spine) / $row_step))}]
set spine [expr {($pitches * $row_step - $slice_height) / 2.0}]
set die_height [expr {2 * ($edge_margin + $slice_height + $spine)}]
set corner_x [expr {$die_width / 2.0}]
set corner_y [expr {$die_height / 2.0}]
puts [format "tile outline: %d slices of %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um east of the corner" \
  $slice_count $slice_width $slice_height $die_width $die_height $spine]

set core_margin 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
make_kit_tracks

# The host DMA engine owns the upper-right quadrant: no rows, cells or
# wires of the tile there.
set quadrant [list $corner_x $corner_y $die_width $die_height]
lassign [lmap value $quadrant { ord::microns_to_dbu $value }] qx0 qy0 qx1 qy1
odb::dbBlockage_create $block $qx0 $qy0 $qx1 $qy1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $qx0 $qy0 $qx1 $qy1
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $qy0 || [$box xMax] <= $qx0} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($qx0 - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}

# Bottom row at R0 from west to east, the last two slices at MX in the
# upper-left quadrant above slices 0 and 1.
set x $edge_margin
set columns {}
for {set index 0} {$index < $bottom_count} {incr index} {
  lappend columns $x
  set gap [expr {$index == $ahb_gap - 1 ? $ahb_channel : $slice_channel}]
  set x [expr {$x + $slice_width + $gap}]
}
set top_y [expr {$die_height - $edge_margin - $slice_height}]
dict for {index inst} $slices {
  if {$index < $bottom_count} {
    set location [list [snap [lindex $columns $index] $slice_grid_x] [snap $edge_margin $slice_grid_y]]
    set orient R0
  } else {
    set location [list [snap [lindex $columns [expr {$index - $bottom_count}]] $slice_grid_x] [snap $top_y $slice_grid_y]]
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orient
  $inst setPlacementStatus FIRM
}

# rows, halos and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# The channels beside the slices are kept for repeaters and the AHB wires.
# Soft blockages keep logic out of them in global placement, which else
# fills them and crowds the routes at their mouths, while repair may still
# put buffers there.
set rows {bottom {} upper {}}
dict for {index inst} $slices {
  set box [$inst getBBox]
  dict lappend rows [expr {$index < $bottom_count ? "bottom" : "upper"}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {name boxes} $rows {
  set edge [[$block getCoreArea] xMin]
  set right [expr {$name eq "bottom" ? [[$block getCoreArea] xMax] : [ord::microns_to_dbu $corner_x]}]
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x0 y0 x1 y1
    if {$x0 > $edge} {
      [odb::dbBlockage_create $block $edge $y0 $x0 $y1] setSoft
    }
    set edge $x1
  }
  # With seven or eight slices the upper row ends at the corner units, not
  # at a channel.
  if {$right > $edge && $right - $edge < [ord::microns_to_dbu 20]} {
    [odb::dbBlockage_create $block $edge $y0 $right $y1] setSoft
  }
}

# power
connect_supplies
build_tile_grid [expr {[ord::dbu_to_microns [[[dict get $slices 0] getBBox] yMin]] + $slice_height / 2.0}]

# Scan flip-flops before the fences, because the swap makes new instances
# that would leave their groups.
puts "scan flip-flops: [swap_scan_flops scan_en]"

# Units fenced by the data flow: ingress and station at the spine's west
# end, each egress node beside its slice's pins, and the root, AXI master,
# completion, buffer router and registers at the notch's inner corner.
# Each fence holds its units' registers and clock gates with the logic
# between them. The ingress and the egress nodes carry more wires than
# cells, and drawn for a density of 0.6 their fences crowded the routes
# (runs T23 and T27), so they are drawn for 0.3.
set fence_density 0.3
set node_density 0.25
set bottom_top [expr {$edge_margin + $slice_height}]
set spine_low [expr {$bottom_top + $macro_halo}]
set spine_high [expr {$die_height - $edge_margin - $slice_height - $macro_halo}]
set ingress_units {u_ingress. u_bcast. u_core_reset. ingress_reset_n station_reset_n}
set ingress_cells [unit_cells $ingress_units]
set ingress_length [expr {[cells_area $ingress_cells] / ($fence_density * ($spine_high - $spine_low))}]
fence_cells ingress $ingress_cells [list $core_margin $spine_low [expr {$core_margin + $ingress_length}] $spine_high]

# Each node stands over its slice's egress pins, which keep their x at MX.
set egress_low $slice_width
set egress_high 0.0
foreach mterm [$slice_master getMTerms] {
  if {![string match eg_* [$mterm getName]]} continue
  set pin_box [$mterm getBBox]
  set egress_low [expr {min($egress_low, [ord::dbu_to_microns [$pin_box xMin]])}]
  set egress_high [expr {max($egress_high, [ord::dbu_to_microns [$pin_box xMax]])}]
}
set node_boxes {}
dict for {index inst} $slices {
  set west [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] + $egress_low}]
  set east [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] + $egress_high}]
  # Names keep the escapes of the netlist. The slice's reset register
  # drives its pin and its node, so it stands with the node.
  set units [list "g_slice\\\[$index\\\].u_node." "slice_reset_n\\\[$index\\\]"]
  set cells [unit_cells $units]
  set depth [expr {max(5.0, [cells_area $cells] / ($node_density * ($east - $west)))}]
  if {$index < $bottom_count} {
    set box [list $west $spine_low $east [expr {$spine_low + $depth}]]
  } else {
    set box [list $west [expr {$spine_high - $depth}] $east $spine_high]
  }
  fence_cells node_$index $cells $box
  lappend node_boxes $box
}

set last_upper [dict get $slices [expr {$slice_count - 1}]]
set corner_left [expr {[ord::dbu_to_microns [[$last_upper getBBox] xMax]] + $slice_channel}]
set corner_units {u_axi_wr. u_cpl. u_buf_router. u_ahb_regs. u_fabric_reset. root_reset_n buffer_reset_n counter_reset_n}
if {$corner_left < $corner_x - 20} {
  fence_cells corner [unit_cells $corner_units] [list $corner_left $corner_y [expr {$corner_x - $macro_halo}] [expr {$die_height - $core_margin}]]
} else {
  # Six slices leave no room in the upper quadrant, and a fence of the
  # corner units in the spine crowded the wires that pass the corner. The
  # root, AXI master, completion and buffer router are left to gather at
  # the corner by their pins. Only the registers are fenced, west of the
  # corner above its height, or they would spread down the AHB channel.
  set west_limit 0.0
  foreach box $node_boxes {
    if {[lindex $box 2] < $corner_x} {
      set west_limit [expr {max($west_limit, [lindex $box 2] + $macro_halo)}]
    }
  }
  set register_units {u_ahb_regs. u_fabric_reset. counter_reset_n}
  fence_cells corner [unit_cells $register_units] [list $west_limit $corner_y [expr {$corner_x - $macro_halo}] $spine_high]
}

# Pins. Segments enter on the west edge at the spine. Clocks, resets and
# scan, then the AXI write master, run east from the corner along the
# notch's lower edge; completions and buffers run north from the corner
# along its vertical edge; AHB sits on the south edge under the middle
# channel, placed outwards from the channel's middle.
set ingress_bits [port_bits {s_axis_tvalid s_axis_tlast s_axis_tready s_axis_tuser s_axis_tkeep s_axis_tdata}]
set start [expr {$corner_y - $pin_step * [llength $ingress_bits] / 2.0}]
place_pin_row $ingress_bits west 0 $start $pin_step 1 {M4 M6} $pin_keep_out

set corner_bits [port_bits {core_clk fabric_clk core_rst_n fabric_rst_n scan_en scan_in scan_out
  m_axi_awvalid m_axi_awready m_axi_awid m_axi_awlen m_axi_awsize m_axi_awburst m_axi_awaddr
  m_axi_wvalid m_axi_wready m_axi_wlast m_axi_wstrb m_axi_wdata
  m_axi_bvalid m_axi_bready m_axi_bid m_axi_bresp}]
# The notch's pins stop 0.1 um short of the host's quadrant. Its
# obstruction counts as wide metal, which needs 0.072 um of spacing on M4 to
# M7, and pins that touched it left 1,553 shorts and spacing markers (run
# T33).
set notch_clearance 0.1
place_pin_row $corner_bits north [expr {$corner_y - $notch_clearance}] [expr {$corner_x + 1.0}] $pin_step 1 {M5 M7} $pin_keep_out

set notch_bits [port_bits {cpl_valid cpl_ready cpl_data
  buf_req_valid buf_req_ready buf_req_op buf_req_tag buf_req_id buf_req_virtqueue
  buf_rsp_valid buf_rsp_ready buf_rsp_status buf_rsp_tag buf_rsp_id buf_rsp_length buf_rsp_address}]
place_pin_row $notch_bits east [expr {$corner_x - $notch_clearance}] [expr {$corner_y + 1.0}] $pin_step 1 {M4 M6} $pin_keep_out

set ahb_bits [port_bits {ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_hreadyout ahb_hresp ahb_haddr ahb_hwdata ahb_hrdata}]
set ahb_west [ord::dbu_to_microns [[[dict get $slices [expr {$ahb_gap - 1}]] getBBox] xMax]]
set ahb_east [ord::dbu_to_microns [[[dict get $slices $ahb_gap] getBBox] xMin]]
set ahb_middle [expr {($ahb_west + $ahb_east) / 2.0}]
set ahb_step 0.064
set ahb_half [expr {[llength $ahb_bits] / 2}]
place_pin_row [lreverse [lrange $ahb_bits 0 [expr {$ahb_half - 1}]]] south 0 [expr {$ahb_middle - $ahb_step / 2.0}] $ahb_step -1 {M5 M3 M7} $pin_keep_out
place_pin_row [lrange $ahb_bits $ahb_half end] south 0 [expr {$ahb_middle + $ahb_step / 2.0}] $ahb_step 1 {M3 M5 M7} $pin_keep_out

# scan flip-flops joined to the supplies like the cells they replace
global_connect
