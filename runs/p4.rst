P4 and T4: both levels with the tile's grid mended
==================================================

Runs P4 and T4 took commit 2027a2e from a clean copy through ``make
ci-flow``, the floorplan check, the slice's views, the tile through global
placement, and the floorplan check with ``--tile``. Every step passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (P4)
     - Tile (T4)
   * - Cells after synthesis
     - 48,816
     - 35,388 at the top
   * - Flip-flops
     - 13,164
     - 12,162
   * - Worst setup slack (ps)
     - -46.8
     - -205.4
   * - Setup TNS (ps)
     - -110.5
     - -7,406
   * - Worst hold slack (ps), before repair
     - -5.6
     - -9.0
   * - Scan chains
     - 6,582 and 6,582
     - core 3,916 x 3, fabric 414
   * - Placer's final overflow
     - 0.099
     - 0.093

``make ci-flow`` took 61 s. The slice's worst paths are still the context
update's ``a_buf_len`` cone (-46.8 ps), where the first two stages drive 11
and 16 fF from an x1 flip-flop and an x1 inverter, which no timing repair has
sized yet.

This commit's ingress RTL computes the flow hash in stages, and the tile's
synthesis now meets the clock by its estimate. The tile's worst paths are
all into slice 5 at the far east end::

   u_buf_router.brsp_address[12] -> g_slice[5].u_slice   -205.4
   u_bcast.bc_user[110]          -> g_slice[5].u_slice   -169.1
   u_bcast.bc_data[202]          -> g_slice[5].u_slice   -156.0

Into slices 0, 4 and 6 the worst paths miss by 70 to 111 ps, and no path out
of a slice misses. As run X1 showed, these are long top-level wires
buffered for slew only; they are the first paths to repair and judge after
global routing.

The check with ``--tile`` passed: 176 M8 straps over the slices, each on an
M6 strap of its own net, channels of 5.886 and 10.206 um, and every
interface on its edge.

Global routing trial
--------------------

To read the congestion before any clock tree, both placed layouts were
routed globally once in a scratch session, with the flow's layers and a
0.25 adjustment on every layer:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Tile
   * - Overflow after the router's passes
     - 43 tracks on 43 edges, mostly M6
     - 267 tracks on 265 edges, mostly M4 and M2
   * - Area above capacity
     - 0.2%
     - 0.0%
   * - Tightest place
     - (80.9, 159.6) um, bank 1's channel beside the payload macros
     - (543.8, 253.1) um, the east spine at slice 4's pins
   * - Wire
     - 668,953 um
     - 1,470,492 um

Every overflowing edge still had free tracks on other layers. The east
spine's 59.94 um holds the top's horizontal wires, with the pressure where
they turn down into the slices' pins.

Not checked
-----------

Hold is before repair. No clock tree, detailed routing or extraction has
been run, so every timing figure here rests on placement estimates.
