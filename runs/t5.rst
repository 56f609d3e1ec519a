T5 to T9: the tile at six slices
================================

These runs took the tile through synthesis, floorplan and global placement
at six slices. Each started from a clean copy of the named commit, with the
slice's LEF and slow view of run P4. The RTL still defaults to eight slices,
so a scratch copy of the synthesis script gave it ``NUM_SLICES=6``. Run T8
used the same flow at eight slices, for comparison with run T4.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - RTL
     - Slices
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - T5
     - 15c6377
     - 15c6377
     - 6
     - -57.3
     - -69.4
     - -5.6
     - 0.0999
   * - T6
     - fff6b19
     - 15c6377
     - 6
     - 108.8
     - 0
     - -5.6
     - 0.0999
   * - T7
     - d498f73
     - 15c6377
     - 6
     - 127.1
     - 0
     - -4.7
     - 0.0960
   * - T8
     - d498f73
     - a8ea2c2
     - 8
     - 57.6
     - 0
     - -5.0
     - 0.0920
   * - T9
     - e4c4762
     - e4c4762
     - 6
     - 96.0
     - 0
     - -5.1
     - 0.0939

Timing is at the slow corner with ideal clocks, placement parasitics at the
kit's mean wire RC, 5% OCV, 30 ps of setup uncertainty and every flip-flop
swapped for its scan twin. The slices are timed by their abstract, so a path
into a slice includes the slice's own setup at its first register.

Six slices, as placed before (T5)
---------------------------------

At six slices the die is 492.480 x 624.520 um. Synthesis gave 32,010 cells
at the top. Only three endpoints missed::

   u_bcast.bc_user[48]      -> g_slice[3].u_slice/bc_user[48]   -57.3
   u_ingress.pin_item[20]   -> u_ingress.hold_sum[4]            -11.4
   u_bcast.bc_data[194]     -> g_slice[3].u_slice/bc_data[194]   -0.7

The broadcast into slice 3, the farthest, reached its pin at 955 ps. It ran
through an inverter and nine buffers placed for slew, mostly x2 buffers
driving 15 to 17 fF each at about 100 ps a stage::

     1   17.4  140.7  100.0  302.8 ^ load_slew11002/Y (BUFx2_ASAP7_75t_R)
     1   16.5  134.4  111.1  580.7 ^ max_length11675/Y (BUFx2_ASAP7_75t_R)
     1   15.4  125.2  100.4  822.3 ^ load_slew12101/Y (BUFx2_ASAP7_75t_R)

Setup repair at placement (T6)
------------------------------

The tile now has a placement script of its own, which repairs setup with
10 ps in hand after the slew repair and legalizes again. The repair resized
926 cells, took out 1,991 of the slew repair's buffers and put in 689. Every
path into slice 3 then met with 202.7 ps to spare, and the worst slack was
108.8 ps, on a scan output of slice 3.

Fences that held only clock gates (T7)
--------------------------------------

The DEF of run T6 showed that the fences held clock gates and nothing else.
The scan swap runs at the end of the floorplan and makes every flip-flop
anew, and the new instances belong to no group. In T6 the egress nodes' and
corner units' registers had spread over the spine. The floorplan now swaps
first and fences afterwards, each node sits over its slice's egress pins
with the slice's reset register, and at six slices the corner units take the
spine's full height west of the corner. The floorplan check now holds the
registers to those places, and on T6's layout it reports 6,016 registers
away from them (2,833 of the corner units). With the fences holding their
registers, T7 met with 127.1 ps.

Eight slices with the same flow (T8)
------------------------------------

Run T4 missed by 205.4 ps at eight slices. With setup repair at placement
and the fences, T8 met with 57.6 ps, the worst path being slice 4's scan
output. So T4's miss came from the repeaters, not from the reach.

Six slices at commit e4c4762 (T9)
---------------------------------

This commit's RTL copies the core reset into a register beside each top
unit, and those copies are fenced with their units. Synthesis gave 31,895
cells at the top, and placement left 42,352 standard cells (cell area
6,852 um\ :sup:`2`), 8.0% of them SLVT by a count of the placed DEF. The
worst path is inside the completion unit, a compare of 18 cells that has no
long wire::

   u_cpl.response_count[41] -> u_cpl.burst_hold                  96.0

The long paths of the plan, each to slice 3 unless named:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - Broadcast beat, ``u_bcast.bc_data[39]``
     - 180.0
   * - Broadcast to slice 5, the farthest upper slice
     - 344.9
   * - Slice valid, ``u_bcast.bc_valid[3]``
     - 265.8
   * - Settings, ``u_bcast.cfg_max_len[1]``
     - 191.3
   * - Buffer response, ``u_buf_router.brsp_id[1]``
     - 198.3

The worst path into any slice had 175 ps to spare and the worst out of one
108 ps. The core chains hold 3,601, 3,601 and 3,602 flip-flops and the
fabric chain 414. The floorplan check passed on runs T7, T8 and T9.

Not checked
-----------

Hold is before any repair. No clock tree, routing or extraction has been
run, and the slices are timed by placement-stage views of run P4, so every
figure here is an estimate. The setup repair rebuilt 166 cones of logic in
T6, and no equivalence check of the placed tile has been run.
