T10 to T22: routing room and margin at the six-slice corner
===========================================================

Run T9 met setup at placement, so we routed its layout globally once to read
the congestion before going on. Runs T10 to T17 then took the netlist of T9
(commit e4c4762, six slices) through floorplan and placement again, each with
one change to the floorplan, and routed the result globally in a scratch
session: the flow's layers, an adjustment of 0.25 on every layer, and timing
from the routes' parasitics. Run T18 is a clean run of commit f100560 with
the slice's views from its routed layout.

The corner in the way (T9)
--------------------------

Global routing of T9 left 53,457 tracks of overflow, against 267 for the
eight-slice tile of run T4::

   [INFO GRT-9011] Tightest area (246.2, 312.4) (248.5, 314.6) um: 1677% of what
   detailed routing can fill; 1.2% of the die is above 100%.

Most of it (82%) was on the horizontal layers, and most of that lay within
20 um west of the corner, from the bottom row up to the notch. At six slices the corner units' fence
filled the spine just west of the corner over its full height. Every wire
that passes the corner, the broadcast and the buffer responses to slices 2
and 3, the east egress chain and the AXI pins' wires, had to cross that fence
among its own dense logic. With the routes' parasitics the worst path was
the buffer router's request capture, -119.0 ps, from ``breq_ready[2]`` through
buffers that the detours had lengthened.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change from T9
     - Placed WNS (ps)
     - Routing overflow
     - Peak
     - Routed WNS (ps)
   * - T9
     - none
     - 96.0
     - 53,457
     - 1677%
     - -119.0
   * - T10
     - fences sized with their units' logic, so twice as large
     - 74.6
     - 89,700
     - 2300%
     - -46.8
   * - T11
     - spine 70.74 um tall instead of 59.94
     - 82.0
     - 29,552
     - 658%
     - -73.8
   * - T12
     - T11, corner units in the spine above the corner's height
     - 85.9
     - 60,960
     - 2317%
     - -83.7
   * - T13
     - T11, corner units not fenced
     - 93.2
     - 7,018
     - 125%
     - -218.9
   * - T14
     - corner units not fenced
     - 108.1
     - 11,359
     - 167%
     - 4.8
   * - T15
     - corner units fenced on both sides of the corner, between the nodes
     - 53.4
     - 85,556
     - 1342%
     - -125.7
   * - T16
     - T14, registers fenced west of the corner above its height
     - 108.2
     - 12,508
     - 194%
     - -40.0
   * - T17
     - T16, soft blockages over the slice channels
     - 114.2
     - 13,286
     - 159%
     - -56.0

Every fence of the corner units in the spine moved the hot spot to its own
edges (T10, T12, T15), and a taller spine only halved it (T11). Left free
(T13, T14), the root, AXI master, completion and buffer router gathered on
both sides of the corner by their pins, and the overflow fell to a fifth or
less.
The routed timing of T13 is a detour at the ingress, whose slack T14 did not
repeat. In T14, though, 621 of the register unit's flip-flops had moved down
the AHB channel toward its pins, and in T16, with only the registers fenced,
26 of the completion unit's flip-flops stood in the channel's top. Both broke
the floorplan check. Soft blockages over every channel beside the slices
keep logic out of them in global placement and still let repair put buffers
there (T17), and the check passed.

The committed floorplan (3982577) is that of T17. The spine keeps its
59.94 um, since the taller spine's gain came from the fence it relieved.

Commit f100560 (T18)
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T18
   * - Top cells after synthesis
     - 31,515, 11,019 of them flip-flops
   * - Worst setup slack at placement
     - 72.9 ps
   * - Worst hold slack, before repair
     - -8.7 ps
   * - Placer's final overflow
     - 0.0937
   * - Routing overflow, peak
     - 10,381 tracks, 142% at the ingress
   * - Routed worst setup slack, TNS
     - -73.7 ps, -362.8 ps
   * - Scan chains
     - core 3,535 x 3, fabric 414

The worst path at placement is inside the completion unit
(``u_cpl.burst_count[30]`` to ``u_cpl.burst_hold``, 72.9 ps). The long paths,
to slice 3 unless named, are all met at placement:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - Broadcast, ``u_bcast.bc_keep[18]``
     - 97.0
   * - Broadcast to slice 5, ``u_bcast.bc_data[85]``
     - 194.5
   * - Slice valid, ``u_bcast.bc_valid[3]``
     - 254.8
   * - Settings, ``u_bcast.cfg_timeout[5]``
     - 131.6
   * - Buffer response, ``u_buf_router.brsp_length[0]``
     - 110.1

The slice's views from its routed layout ask for about 140 ps of setup at
its broadcast pins, where those of run P4 asked for 63 to 73 ps, so the
broadcast into slice 3 has 97.0 ps at placement against 180.0 ps in run T9. With the routes' parasitics the
broadcast into slice 3 misses by 73.7 ps (``bc_user[84]``), and six more of
its bits by 28 to 50 ps. These are the repeaters chosen at placement
stretched by the routes, and they are the first paths to repair after global
routing. The floorplan check passed on T18.

Placement margin (T20)
----------------------

On T18's bit ``bc_user[84]`` the global routes cost 188 ps against the
placement estimate (114.2 ps placed, -73.7 ps routed). Run T20 placed T18's
floorplan again with setup repaired at 60 ps in hand instead of 10. It met
by 101.0 ps at placement, and its global routes left one bit 9.7 ps short
(``bc_user[24]``) with 9,286 tracks of overflow. The top's cell area grew
from 6,801 to 6,970 um\ :sup:`2` and its SLVT share from 3.0% to 5.6%.
Commit b639a80 takes the 60 ps margin.

Commit 883dc81 through make (T21)
---------------------------------

Run T21 built the tile with ``make check-floorplan-tile
runs/lro_tile_place.png`` from a clean copy of commit 883dc81, with the slice
views of T18 marked as up to date and ``NUM_SLICES=6`` given to synthesis.
The Makefile's tile targets ran synthesis, floorplan, placement, the check
and the picture in 2 minutes, and T19 had done the same at commit 4c1d141.

.. list-table::
   :header-rows: 1

   * - Figure
     - T21
   * - Top cells after synthesis
     - 31,844, 11,019 of them flip-flops
   * - Worst setup slack at placement
     - 108.6 ps, ``u_ingress.key_user[48]`` to ``hash_value[12]``
   * - Worst hold slack, before repair
     - -9.8 ps
   * - Top standard cells, area, SLVT
     - 43,645, 7,025 um\ :sup:`2`, 4.9%
   * - Routing overflow, peak
     - 9,111 tracks, 141% at the ingress
   * - Routed worst setup slack
     - 24.6 ps, TNS 0

.. list-table::
   :header-rows: 1

   * - Path at placement, to slice 3 unless named
     - Slack (ps)
   * - Broadcast, ``u_bcast.bc_user[120]``
     - 138.8
   * - Broadcast to slice 5, ``u_bcast.bc_user[89]``
     - 168.3
   * - Slice valid, ``u_bcast.bc_valid[3]``
     - 289.3
   * - Settings, ``u_bcast.cfg_timeout[13]``
     - 150.2
   * - Buffer response, ``u_buf_router.brsp_address[17]``
     - 149.3

The floorplan check passed, and with the routes' parasitics every path met.
The early sign-off run gave SIGNOFF PARTIAL with no item failed, both on the
synthesized netlist (lock, sdc, constrained and exceptions passed) and on the
placed DEF (placement, sdc, constrained and exceptions passed).

Slice views of run R2 (T22)
---------------------------

Run T22 repeated T21 through make at commit 3431045, whose slice buffers its
inputs at their pins, with that slice's views of run R2. It met by 101.3 ps
at placement (``u_ingress.key_user[65]`` to ``hash_user[117]``), with the
broadcast into slice 3 at 140.2 ps and the buffer response at 142.3 ps. The
global routes left 8,525 tracks of overflow (peak 135%) and the broadcast
into slice 3 17.4 ps short (``bc_data[168]``, TNS -41.6 ps). The floorplan
check passed.

Not checked
-----------

The routed figures come from global routes in a scratch session, not from the
flow, and no repair ran on them. Hold is before repair, and no clock tree,
detailed routing or extraction has been run.
