T30 to T36: the first routed tile
=================================

Runs T30 to T36 took the six-slice tile from synthesis to a stream with the
slice's own layout merged in. All used the slice's views and layout of run
R3 through ``make`` with those files marked as up to date (``make -o``).
The slice's pins and outline are unchanged since R3, so the views serve,
but the slice inside the tile is R3's, not today's RTL. Run T30 is the flow
of run T29 on the current RTL, in which the ingress has no skid register.
Each later run changed one thing, and run T33 onwards has the two-level
power grid of commit a87fd33.

The ingress and the fences' edges (T30, T31)
--------------------------------------------

Without its 417-bit skid register the ingress no longer fills the spine's
horizontal tracks. Only 714 nets cross x = 30 um, against 7,508 in run T23,
and global routing overflowed by 87 tracks instead of 543. The congestion
map showed what was left as thin lines along the fences' edges, at the
ingress fence's east edge (x = 19 um), under the corner fence and beside the
egress nodes::

   Total  16466318  1957830  11.89%  3 / 3 / 87
   Tightest area (242.8, 331.7) (245.1, 334.0) um: 116% of what detailed routing can fill

The fences held registers and clock gates alone, because only those keep
their unit's name in the flat netlist. Their logic could not enter, so it
piled up against the edge, with 3,328 cells in the 4 um strip east of the
ingress fence, 2,162 of them inverters behind the registers' QN outputs. The
floorplan now adds to each fence the gates whose every register, clock gate
or slice on either side belongs to the fence's units. The ingress fence took
4,151 such gates and grew from 19.1 to 26.7 um wide at the same 30%
density. In run T31 the strips at the ingress and the corner were gone, and
what stayed was at the egress nodes' edges on the bottom row's pin edge.

Hold padding (T31, T32)
-----------------------

Run T31 added 4,645 hold cells at the clock tree and 7,565 on the global
routes. Before the last of those repairs the worst hold slack was already
positive::

   Found 245 endpoints with hold violations.
   0     | ... |   0.016 |   0.000 | u_axi_wr.g_landing\[0\].head_item\[205\]$_DFF_P_/D
   final | ... |  10.527 |   0.000 | u_ingress.hash_data\[129\]$_DFF_P_/D
   Inserted 7416 hold buffers.

The router pads every end that meets the 6 ps margin narrowly as well as
those that miss it. With padding only where the margin is missed (run T32),
the two stages added 3,822 hold cells in all, the top fell from 53,802 to
45,414 cells, and the overflow from 44 to 25 tracks. The option is passed
from the make include, so the flow scripts keep to OpenROAD's commands.

Pins at the notch (T33 to T36)
------------------------------

With the new grid (run T33) the routes still crowded by 44 tracks at the
egress nodes' edges, all within the 15% reserve of M2 to M4::

   44 gcell edges exceed the adjusted capacity by 44 tracks; all have free tracks.

We routed in detail anyway, to see what the router would make of it. It
routed every signal net clean within six rounds, and then found 1,553
markers on the pins of the notch's two edges. Each pin ended right on the
host quadrant's obstruction, which the checker takes as wide metal::

   Violations left: 214 Lef58SpacingEndOfLine on M5, 214 Short on M5, 213 Lef58SpacingEndOfLine on M7, ...

Moving those pins 0.05 um in (run T34) left 782 spacing markers, since wide
metal needs 0.072 um on M4 to M7. At 0.1 um (run T35) only 11 remained,
between M5 pins of the notch's lower edge and supply straps 0.066 um away,
which the pin rows kept 0.05 um clear. With the tile's keep-out at
0.072 um (run T36) the router finished with none.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Router violations
   * - T33
     - new grid, pins on the notch's edges
     - 44
     - 1,553
   * - T34
     - notch pins 0.05 um in
     - 21
     - 782
   * - T35
     - notch pins 0.1 um in
     - 49
     - 11
   * - T36
     - strap keep-out 0.072 um
     - 24
     - 0

The overflow moves between 21 and 49 tracks from run to run as placement
shifts, always at the nodes' edges on the bottom pin row (x = 63, 184, 215,
308 and 340 um, y = 253 to 262 um).

Hold ECO and finishing (T36)
----------------------------

On extracted parasitics the routed tile met setup at the slow corner by
18.4 ps and missed hold at the fast corner at four ends, by up to 8.2 ps
(``g_slice[0].u_node.skid_item[7]`` to ``u_bcast.bc_user[23]``). A new stage
between detailed routing and finishing extracts the routed layout, repairs
hold with the same 6 ps margin, places the 39 new cells with every other cell
held, and routes again only the 78 nets that they touch::

   eco: 39 new or resized cells, 78 nets routed again
   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, SS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Overflow (tracks)
     - Cells
     - Time
   * - placement
     - 109.4
     - 0
     - -7.6 (SS), ideal clock
     - n/a
     - 43,484
     - 40 s
   * - placement repair
     - 109.4
     - 0
     - -9.8, ideal clock
     - n/a
     - 43,513
     - 19 s
   * - clock tree and repair
     - -43.4
     - -122.0
     - 6.1
     - n/a
     - 44,186
     - 56 s
   * - global routes, repaired
     - -41.7
     - -82.9
     - 6.1
     - 24
     - 45,499
     - 75 s
   * - detailed routing
     - not timed
     -
     -
     -
     - 45,499
     - 125 s
   * - extracted, before the ECO
     - 18.4
     - 0
     - -8.2
     -
     - 45,499
     - 28 s
   * - hold ECO with its extraction, finishing
     - 18.4
     - 0
     - 6.0
     -
     - 45,538
     - 31 s and 31 s

Cells are the top's own, slices and taps left out. The worst setup paths at
the tree and on the global routes run from the scan inputs straight into
the slices' scan input pins (``scan_in[8]`` into slice 4, -43.4 ps at the
tree), and on the extracted layout every path into a slice meets setup by
18.4 ps or more. The floorplan took 12 s and the stream 72 s, on 8
threads. The
stream merged the slice's layout into all six instances, and left only the
memories empty.

Global routing in run T36 stopped at its congestion check, as in runs T33 to
T35. Its stage was repeated by hand with the same script, which saves the
layout before the check, and the later stages ran through ``make`` on that
database.

Sign-off
--------

Sign-off of timing and layout ran on run T36's final DEF and GDS with the
slice's views of run R3. The run ended after 81 minutes without a verdict
or a report, while the routing check was still at work, so only these
items came back::

   N/A   antenna      the kit has no antenna rules
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: fabric_rst_n
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed

Its fast-corner hold in functional mode came to 2.7 ps. The port buffer of
``fabric_rst_n`` is missing because placement repair buffered only inputs
that meet logic other than registers and clock gates, and this reset
reaches registers alone. Commit bc4cb7d on main, which came after
this run, buffers those too. The routing check's first three strips,
x < 228.8 um, held 73, 12 and 33 markers (end-of-line keep-out, minimum
width, spacing), on 61 nets of which none was touched by the ECO. The
router's own check had found none. Clocks, sdc, constrained, exceptions,
macros, routing, power and ir gave no result, and DRC and LVS were not run.

Not done
--------

The global routes still overflow by 24 tracks, so the stage's own check
fails. The die keeps the 163.08 um spine. The crossing count says the
ingress could fit the 120 um spine again, but the remaining overflow lies
on the pin rows, which a shorter spine does not relieve, and no run at
120 um was made. The floorplan check fails with 1,364 faults, among them
node registers more than 20 um from their slice's pins, because the node
fences are 23 to 25 um deep. It failed the same way before these runs,
with 1,128 faults in run T30. The top has 45,532 cells against the 30,000 of its sign-off limits,
and synthesis alone gives 30,787. The hold cells at the clock tree come
from skew behind the clock gates. For example, ``u_ingress.pin_item`` is
clocked 85 ps after the register that the input budgets refer to, at the
fast corner on the tree's placement estimate.
