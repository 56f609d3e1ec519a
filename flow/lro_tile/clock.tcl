# Tile clock trees

# Clock wires are routed on M4 to M7, and M5's resistance is a third of
# the platform's default estimate.
set_wire_rc -clock -layer M5

# The tree builder takes each slice's insertion delay from its view and
# balances the top's registers against it.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 20 -max_slew 60

# The builder aims the top's registers at the view's latest register, about
# 37 ps (slow) and 18 ps (fast) after the slice's pin registers, which are
# the ones that meet the top's. One BUFx4 in front of each slice's clock
# pin delays the slice by about that much at both corners, so the
# registers on both sides of every slice pin are clocked together.
set slice_clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^g_slice\\?\[(\d+)\\?\]\.u_slice$} [$inst getName] -> index]} continue
  set pin [get_pins "g_slice\\\[$index\\\].u_slice/core_clk"]
  insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name slice_clock_delay_$index -net_name slice_clock_$index
  set_dont_touch [get_cells slice_clock_delay_$index*]
  incr slice_clock_buffers
}
puts "slice clock buffers: $slice_clock_buffers"
