# Tile clock trees

# Clock wires are routed on M4 to M7, and M5's resistance is a third of
# the platform's default estimate.
set_wire_rc -clock -layer M5

# The tree builder balances the top's registers against each slice's
# insertion delay as the slice's view gives it. How far the two levels then
# drift apart at the other corner depends on how their clock paths scale: a
# wire's delay is the same at every corner, a cell's is not. About 84 ps of
# the way from a slice's clock pin to its registers is wire, against about
# 78 ps of the way from the core clock port to the top's registers, and all
# of it sits behind RVT buffers, which slow down about 2.0 times from the
# fast corner to the slow one (flat timing of T39 on R5). A top tree of
# RVT buffers, with a delay buffer in front of each slice, left the slices'
# registers at their pins 58 ps (slow) and 56 ps (fast) behind the top's.
# The top's tree is built of LVT buffers, which slow down about 1.75 times,
# and each slice's clock pin hangs on the tree as the builder places it.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20 -max_slew 60
