Floorplan
=========

The tile is an L of three equal quadrants that holds six copies of one
hardened slice, in two rows facing each other across a spine. The plan gives
the reasoning behind that shape and the port budgets. The figures here are
the ones the floorplan scripts use, and where the plan estimated a figure,
the one here replaces it.

The slice
---------

The slice is hardened once and placed six times, at R0 in the bottom row and
at MX in the upper-left quadrant. Its pins are all on its north edge, which
faces the spine in both orientations. Data enters at the pins, is staged in
the payload banks and leaves through the pins again, so the payload banks sit
right under the pin band. The context engine works on the key, state and
range RAMs, which sit at the far end, away from the pins.

.. figure:: ../runs/lro_slice_place.png
   :width: 40%

   The placed slice (run P4), north edge at the top. Payload banks under the
   pin band, key and state RAMs with the range RAMs below them at the south
   end.

Outline
~~~~~~~

The width is set by the payload row. Its four 16.72 um macros stand in two
back-to-back pairs, and each bank faces a 20 um channel that holds its write
and read registers and the hold buffers that the macros' inputs need (about
five per input, so about 700 cells per macro). With 1.5 um halos:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - um
   * - Four payload macros, 4 x 16.72
     - 66.88
   * - Two channels, 2 x 20
     - 40.00
   * - Halos at both edges and between the pairs, 4 x 1.5
     - 6.00
   * - Core width, rounded up to the 0.054 um site
     - 112.914
   * - Die width, with a 1.08 um margin on each side
     - 115.074

The height was set at RTL freeze from utilization and has been frozen since,
at a core of 245.70 um and a die of 247.860 um. The mends made after freeze
fill the same outline further, to 55.4% in run R6. Utilization is
standard-cell area over the core less the macros and their halos, and the
target at freeze was 54%. The script then
sums the cell area of the synthesized netlist with every flip-flop counted at
the size of its scan twin, adds the 4% that timing-driven placement adds in
buffers and inverters (4.5% in run P3), and divides by 0.54. The macros and
their halos take 11,177 um\ :sup:`2`. The height is rounded up to an even
number of 0.27 um rows, so that the rails keep their order at MX.

For runs P3 and P4 the netlist's cells came to 8,558 um\ :sup:`2`:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Value
   * - Cell area with scan twins
     - 8,558 um\ :sup:`2`
   * - Row area, 8,558 x 1.04 / 0.54
     - 16,483 um\ :sup:`2`
   * - Macros and halos
     - 11,177 um\ :sup:`2`
   * - Core height, 27,660 / 112.914, rounded up to 908 rows
     - 245.16 um
   * - Die height, with the 1.08 um margins
     - 247.32 um
   * - Utilization measured on the placed slice
     - 54.1%

The slice is about twice as tall as wide, so six slices and their channels
stay well under the die width that the broadcast allows.

Macros
~~~~~~

Every macro has its pins on one vertical edge, on M4, so no macro is turned by
90 degrees. R0 puts the pins on the west edge and MY on the east edge. Each
macro faces at least 10 um of logic, and its y position is on the M4 track
grid (0.048 um) so that the pins meet tracks. The script finds each macro by
its instance name.

.. list-table::
   :header-rows: 1
   :widths: 26 24 12 14 24

   * - Instance
     - Macro
     - Orient
     - Pins face
     - Place
   * - ``u_payload_ram_0``
     - fakeram_256x128
     - MY
     - channel 0
     - west edge, under the pin band
   * - ``u_payload_ram_1``
     - fakeram_256x128
     - R0
     - channel 0
     - beside ``u_payload_ram_2``
   * - ``u_payload_ram_2``
     - fakeram_256x128
     - MY
     - channel 1
     - beside ``u_payload_ram_1``
   * - ``u_payload_ram_3``
     - fakeram_256x128
     - R0
     - channel 1
     - east edge, under the pin band
   * - ``u_key_ram``
     - fakeram7_64x256
     - MY
     - context engine
     - west edge, above ``u_range_ram_0``
   * - ``u_state_ram``
     - fakeram7_64x256
     - R0
     - context engine
     - east edge, above ``u_range_ram_1``
   * - ``u_range_ram_0``
     - fakeregfile_64x64
     - MY
     - context engine
     - south-west corner
   * - ``u_range_ram_1``
     - fakeregfile_64x64
     - R0
     - context engine
     - south-east corner

Bank 0 (macros 0 and 1) is served from channel 0 and bank 1 (macros 2 and 3)
from channel 1. The 20 um pin band above the payload row holds the pin
registers, and the band between the two macro rows holds the lookup, the
checksum and the buffer table. The context engine takes the 40 um channel
between the key and state RAMs and the strip between the range RAMs.

Pins
~~~~

All 966 signal pins are on the north edge, on M5 and M3 in turn, one every
0.096 um, so each layer has a pin every 0.192 um. A pin that would land on an
M5 supply strap moves on to the next free place. The clock pin is in the
middle of the edge. The station's interfaces are placed west of it, outwards
from the middle, and the egress, buffer and statistics interfaces east of it,
each group in this order:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Side
     - Ports, from the middle outwards
   * - West
     - ``credit_beat``, ``credit_hdr``, ``bc_data``, ``bc_keep``, ``bc_user``,
       ``bc_last``, ``bc_valid``, ``cfg_flush``, ``cfg_max_len``,
       ``cfg_timeout``, ``cfg_enable``, ``core_rst_n``, ``scan_en``,
       ``scan_in``
   * - East
     - ``eg_ready``, ``eg_valid``, ``eg_kind``, ``eg_last``, ``eg_strb``,
       ``eg_data``, ``eg_length``, ``eg_address``, ``breq_valid``, ``breq_ready``, ``breq_op``, ``breq_vq``,
       ``breq_id``, ``breq_tag``, ``brsp_valid``, ``brsp_status``,
       ``brsp_tag``, ``brsp_id``, ``brsp_length``, ``brsp_address``,
       ``stat_event``, ``scan_out``

Buses keep their bits in order, bit 0 nearest the middle. MX keeps x, so the
order is the same in both orientations.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Shapes
     - Pitch
   * - M1, M2
     - rails, 0.018 um, on every row edge
     - 0.27 um
   * - M5
     - vertical straps, 0.216 um
     - one VDD and one VSS every 5.4 um
   * - M5 over the range RAMs
     - vertical straps, 0.216 um
     - one VDD and one VSS every 0.72 um
   * - M6
     - horizontal straps, 0.544 um, to the die edge, as the supply pins
     - one VDD and one VSS every 10.8 um

A VDD strap on M6 lies on the die's middle line and the rest follow every
5.4 um either way, alternating with VSS, so the pattern is its own mirror
image and the top's straps land on it in both orientations. The memories
take their supply through M4 pins that run across their whole width, and
the M5 straps join them wherever they cross. Taps are every 25 um in each
row, with end caps at the rows' ends and beside the halos.

The slice's share of the static drop is 1.0% (7 mV), from its M6 pins to
its cells. The top feeds the pins through its own M7 straps over the slice,
one of each net every 5.4 um, so a pin takes current every 5.4 um along its
length and no cell is more than 2.7 um of M6 from a feed. The slice draws
88.3 mW in the IR check (see the checks record), 126 mA a net, which comes
to about 0.25 mA at each of the 506 VDD feeds.

The range RAMs need their own straps. Each is only 8.36 um wide, so the
block's M5 pattern crosses it once or twice a net, and its current, 12 mA
at the 8.5 mW that sign-off gives it, would enter through those few straps.
Worse, only two VSS straps of M6 cross its 28 um height, so its M5 must carry
the VSS current up to 9.5 um. With M5 at 0.463 ohm a square, a 0.216 um
strap has 2.1 ohm/um. Twelve straps a net, every 0.72 um, carry about 1 mA
each, and the check reads 4.7 mV at ``u_range_ram_1``. The range RAMs sit
in the slice's south corners, where no signal crosses them on M5, so the
dense straps cost no routing. The payload, key and state RAMs, which signals
do cross, keep the block's pattern.

The M5 straps are 0.216 um and the top's M7 straps 0.288 um wide because the
kit's wide power vias (a single bar cut) exist for those widths. Narrower or
wider straps would get arrays of small cuts, which the kit's rules on via
width reject.

Scan
~~~~

Every flip-flop is swapped for the scan flip-flop of the same size and
threshold right after the floorplan (``DFFHQNx1`` to ``SDFHx1`` and so on),
keeping its name, and its SE pin joins ``scan_en``. After the first global
placement the scan flip-flops are split at the median x into two chains of
equal length (within one flip-flop). Each chain runs south through the west
half of its flip-flops and back north through the east half, in 5 um strips
swept in turn, so that both ends lie beside the pins. Both ends are timed in
functional mode too: ``scan_in`` into the first flip-flop's SI against the
595 ps input budget, and the last flip-flop into ``scan_out`` against the
510 ps output budget. The slice has one clock and no synchronizers, so no
chain needs a lockup latch or a special end.

Placement
~~~~~~~~~

Global placement is timing driven at a target density of 0.62. Routing
estimates use M2 to M6 for signals and M4 to M6 for the clock, and the slice
never routes above M6.

Setup is then repaired on the placed slice at the slow corner, before the
clock tree. In run R1 that took the worst path, the context update's
``a_buf_len`` cone, from -46.8 ps to met, mostly by sizing its gates (the
inverter behind the x1 flip-flop went from x1 to x2), and left a worst slack
of 53.2 ps elsewhere. Before that repair, each input that meets logic
rather than a register gets a buffer of its own at the port, which the later
repairs may neither remove nor resize, so that the top sees one known load
on every pin.

Clock tree
~~~~~~~~~~

The tree is built from ``core_clk`` at the middle of the north edge, with a
BUFx12f root and BUFx4, BUFx8 and BUFx12f below it. Sign-off holds the
registers on port paths to within 30 ps of the mean arrival, so the tree's
skew is bounded at 20 ps. In runs R2 and R3 it reaches the 13,164
flip-flops through 510 leaf buffers in six or seven levels, with 348 to 362
ps of insertion delay and 14 ps of skew at the slow corner.

The memories' clock pins are taken off the clock while the tree is built.
Left on, they would get a tree of their own that clocks them well ahead of
the registers they talk to. Afterwards each pin gets a BUFx12f of its own,
which joins the tree three levels above the leaf whose buffer stands
nearest to the pin, so the memory is clocked about two buffer delays before
the registers around it. Every memory input needs 50 ps of hold, and that
lead covers part of it, while the memories' paths keep at least 124 ps of
setup slack in run R3. Until run R5 the pins joined the branch two levels
above the leaf directly; the four payload memories then loaded one branch
of the north quarter after the tree was balanced, and its registers, most
of the port registers among them, came out about 50 ps late.

Rows that end at a memory's halo or at the die's edge take their supply
from the first M5 strap inside them, and the rail beyond it is fed from one
side only. A clock buffer draws the most current of any cell, so once the
tree is built, each clock buffer that stands more than 1 um beyond the last
strap of either supply in its row moves onto that strap, and legalization
settles it (68 buffers in run R5).

Once the tree is built, the constraints are read again, so that the port
budgets count from the tree's mean arrival. The register that they refer to
is picked when they are read, so every later stage reads them again once
its wires are priced. Setup is repaired at the slow
corner and hold at the fast corner, to 6 ps beyond the hold limit, because
flat timing across both levels reads hold inside a block 4 to 6 ps worse
than the block alone. Hold is padded with the kit's delay cells (HB1 to
HB4), which need fewer cells than buffers.

Routing
~~~~~~~

The global router keeps part of each layer's tracks in reserve for the
detailed router:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Layer
     - Reserve
     - Reason
   * - M2 to M4
     - 25%
     - the kit's usual figure, for pin access and vias
   * - M5
     - 10%
     - no cell pins. A supply strap every 2.7 um takes about five of a
       routing cell's twelve tracks, and one stands right beside the key
       RAM's pin edge (x = 37.5 um), where the key RAM's read data turns
       north to the key compare.
   * - M6
     - 10%
     - no cell pins, and over the payload row the only horizontal layer on
       which read data can cross the macros

The M6 figure follows from the payload banks. Each bank's two macros face
one channel, so bank 0's bits meet bank 1's in the read mux only after 256
nets cross the middle pair of macros on M6. With these reserves, runs R2
and R3 routed globally with no overflow and in detail with no violations.

After routing, the empty sites are filled with plain filler of each
threshold. Decap cells are left out, since placed after routing they can
break spacing to the wires beside them. The layout is streamed to GDS with
the kit's cell layouts. The kit has no layout of the memories, so they stay
empty cells that carry their macro's name.

The tile
--------

The tile is the L of three quadrants of its bounding box. The slices stand
in two rows with their pin edges facing each other across the spine: slices
0 to N - 3 along the south edge at R0, slices N - 2 and N - 1 at MX in the
upper-left quadrant above slices 0 and 1. The tile holds six slices, the
count whose total comes nearest the planned 223,000 cells after the trial
syntheses of both levels. Slices 0 to 3 form the bottom row, slices 4 and 5
fill the upper-left quadrant, and the corner logic sits in the spine around
the notch's inner corner.

.. figure:: ../runs/lro_tile_route.png
   :width: 50%

   The routed tile (run T36), signal and clock wires only. Ingress and
   station at the west end of the spine, the corner units on both sides of
   the notch's inner corner with the registers above its height, each egress
   node over its slice's egress pins, and the AHB wires down the channel
   between slices 1 and 2.

Outline
~~~~~~~

For six slices of 115.074 x 247.86 um, the slice at RTL freeze (run T37).
Runs T27 to T36 had the 247.32 um slice of run R3 and a die 0.54 um lower.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - um
   * - Four slices in the bottom row, 4 x 115.074
     - 460.296
   * - Two plain channels, 2 x 6
     - 12.000
   * - The channel under the AHB pins
     - 10.000
   * - Edge margins, 2 x 5
     - 10.000
   * - Die width, rounded up to 0.432 um
     - 492.480
   * - Spine east of the corner
     - 81.270
   * - Die height, 2 x (5 + 247.86 + 81.27)
     - 668.260

The spine must be at least 50 um tall east of the corner, where it carries
the broadcast bus and the east egress chain (the plan derives that figure).
We draw it at least 80 um tall, because the ingress's own wiring wanted
about 150% of the horizontal tracks of a spine 120 um tall between the rows
(runs T23 to T25). The script then grows it until the middles of the two
slice rows lie a whole number of 21.6 um steps apart (19 here), two M8
pitches, so that one M8 pattern lands on the M6 straps of both rows. Between
the rows, west of the corner, the spine is twice as tall (163.08 um). Since
the ingress lost its skid register, only 714 nets cross x = 30 um, against
7,508 in run T23 (run T30), so the shorter spine may fit again. It has not
been routed since. The x positions of the slices are on a
0.432 um grid, which is a whole number of M3, M5 and site pitches, so their
pins meet the tile's tracks. On that grid the plain channels come out at
5.886 and 6.318 um and the one under the AHB pins at 9.774 um. The inner
corner of the notch is at (246.24, 333.86) um.

The upper-right quadrant is a placement blockage and an obstruction on every
routing layer from M1 to M9, and the rows there are cut off at the corner.

The same script lays out seven or eight slices: seven gave a die 613.440 um
wide with half a slice width for the corner logic (trial floorplan of commit
2027a2e), and eight gave 734.832 um with a full slice width (runs T3 and T4).
With an odd number of slices in the bottom row, the AHB channel is the one
west of the row's middle slice.

The plan derives the slice's port budgets from a die 760 um wide and a
farthest slice pin about 795 um from the station. At six slices the farthest
broadcast pins, those of slice 3, lie about 410 um from the station's fence,
so the budgets in the slice's constraints, which are the plan's, hold with
much wire to spare. Run T21 placed the broadcast into slice 3 with 138.8 ps
of setup slack, timed by the slice's views from its routed layout.

Placement regions
~~~~~~~~~~~~~~~~~

The units that the data flow ties to one place are fenced there. Only
registers and clock gates keep their unit's name in the flat netlist, so the
script adds the logic between them: a gate joins a fence when every
register, clock gate or slice that it reads from or drives belongs to the
fence's units. The ingress fence, for example, holds 2,530 registers and
clock gates and 4,151 gates of their logic (1,291 um\ :sup:`2`). With the
registers alone, their logic piled up against the fences' edges, where every
wire between a register and its own logic crossed the edge, and global
routing overflowed along the ingress fence and under the corner fence (run
T30). The ingress and node fences carry more wires than cells, so they are
sized for 30% density:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fence
     - Units
     - Place at six slices (um)
   * - ingress
     - ingress, station, core reset synchronizer, and their reset copies
     - west end of the spine, 26.7 wide, full height
   * - node k
     - egress node of slice k and the slice's reset register
     - over slice k's egress pins, 31.6 wide and 24.4 to 24.8 deep
   * - corner
     - registers and fabric reset synchronizer
     - west of the inner corner above its height, 28.8 wide, from the
       corner up to the upper row

With seven or eight slices the corner fence is the part of the upper-left
quadrant east of the upper slices, and it holds the egress root, the AXI
master, the completion unit and the buffer router too. At six slices these
four are not fenced. A fence of them in the spine put their dense logic in
the way of every wire that passes the corner, and global routing overflowed
there. Left free, they gather on both sides of the corner by their pins.
The registers are fenced because they would otherwise spread down the AHB
channel toward its pins.

The channels beside the slices, between them and along the die's edges, are
soft placement blockages. Global placement keeps logic out of them, which
would else crowd the routes at their mouths, and timing repair can still put
repeaters there. The rest of the spine stays free for repeaters. The scan
swap replaces every flip-flop by a new instance, so it runs before the fences
are drawn, or the fences would hold clock gates alone.

Placement
~~~~~~~~~

Global placement is timing driven at a target density of 0.55, with M2 to M7
for signals and M4 to M7 for the clock. After the chains are stitched, slew
and load are repaired and the cells legalized, then setup is repaired with
60 ps in hand and the cells legalized again. The setup repair matters here
because the broadcast and buffer responses cross most of the die in one
cycle, and the repeaters that the slew repair builds on them are too weak.
The margin is for the routes. With 10 ps in hand, global routing made the
broadcast into slice 3 up to 188 ps slower than the placement estimate
(run T18). With 60 ps in hand the worst bit misses by 9.7 ps after global
routing (run T20), which is left to the repair after routing.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Ports
     - Edge
     - Layers, step
   * - ``s_axis_*``
     - west edge, centred on the spine
     - M4 and M6, 0.096 um
   * - clocks, resets, scan, then ``m_axi_*``
     - the notch's lower edge, eastwards from the corner
     - M5 and M7, 0.096 um
   * - ``cpl_*``, ``buf_*``
     - the notch's vertical edge, northwards from the corner
     - M4 and M6, 0.096 um
   * - ``ahb_*``
     - south edge, outwards from the middle of the channel nearest the
       bottom row's middle
     - M3, M5 and M7, 0.064 um

Every pin clears the supply straps of its layer by 0.072 um, the kit's
spacing to wide metal on M4 to M7. The pins on the notch's two edges end
0.1 um short of the host's quadrant for the same reason, because its
obstruction counts as wide metal. Pins that touched it left 1,553 shorts
and spacing markers after detailed routing (run T33).

Power grid
~~~~~~~~~~

The tile has M1 and M2 rails and the slice's M5 and M6 patterns where it has
cells. Above them:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Layer
     - Shapes
     - Pitch
   * - M7, own regions
     - vertical straps, 0.288 um
     - one VDD and one VSS every 21.6 um
   * - M7, over each slice
     - vertical straps, 0.288 um, centred on the slice
     - one VDD and one VSS every 5.4 um
   * - M8
     - horizontal straps, 1.6 um, each centred on a slice M6 strap of its net
     - one VDD and one VSS every 10.8 um
   * - M9
     - bundles of ten vertical straps, 1.6 um wide and 3.8 um apart, the
       tile's supply pins
     - one VDD and one VSS bundle every 82.08 um

Each slice has M7 straps of its own, placed in its frame, so all six
placements are fed alike and the slice's IR check holds for each. Where an
M7 strap crosses a slice's M6 pin, an M8 strap of the same net lies right
above, and the V6 and V7 cuts form a via stack from M8 down to the pin. The
M9 pitch is fitted to the die (492.48 um is six pitches), with a VDD bundle
centred on the west edge, the notch and the east edge, so both nets have a
bundle within 23 um of every edge.

The top's share is 2.0% (14 mV), from the bumps to the slice pins. At the
IR check's power the tile draws 544 mW, 0.78 A a net, nearly all of it in
the slices (88.3 mW each, 4.4 uA/um\ :sup:`2`). Sign-off takes 0.4 ohm a
square on M8 and M9, so a 1.6 um strap has 0.25 ohm/um. The sizes follow
from three paths:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Path
     - Estimate
     - Drop
   * - M9 bundle
     - a bump every 43.2 um along its bundle, 12.3 mA a bump, half each way
       through ten straps (0.025 ohm/um) over 21.6 um
     - 1.7 mV
   * - M8 strap
     - the 1.95 mA of a 10.8 um strip across the other net's 41 um band, fed
       from both ends (10.3 ohm)
     - 2.5 mV
   * - Via stack
     - 0.25 mA a stack through seven V6 bars (8.2 ohm each) and the V7 array
     - 0.3 mV

The IR check adds the spreading under each bump and the top's own rails and
reads 5 to 7.5 mV at the slices and 10 mV at the worst cell of the top.
The M8 straps are the largest term. The kit allows M8 and M9 no wider than
2.0 um, and the grid generator dropped every other strap of a bundle when
the gaps between straps were 2.0 um or less, so the bundles keep 2.2 um
gaps. The V6 cuts are spaced at 0.34 by 0.08 um and the V8 cuts at 0.114
um, wider than the grid generator's default, to keep to the kit's via
spacing.

M7 over the slices is the top's only routing layer there. The straps take
about 13% of its tracks over the slices, against the 4.6% of M7 that the
tile's global routing of 21:13 used on the earlier grid.

Bumps
~~~~~

The specification gives no bump pitch, so we assume the staggered
microbump array of a die on an interposer. The rows are 43.2 um apart,
centred on the die. Along a row the bumps stand 41.04 um apart, half the M9
pitch, and alternate VDD and VSS, and each row is shifted by half that from
the last. Each bump is a 20 um pad centred a quarter bump pitch off the
middle of a bundle of its own net, so that row by row a net's bumps fall on
both halves of its bundles. The nearest bumps are 41.04 um apart in a row
and 47.8 um between rows, within the 40 to 55 um that such arrays use. A
bump is kept where at least three straps of one net, and none of the other,
run under its whole pad, so the notch and the die's edges carry none. At six
slices the tile has 63 VDD and 63 VSS bumps.

The script ``scripts/power_sources.py`` places the bumps from the tile's
DEF. It writes them as voltage sources for the project's IR check and as a
``[power.sources]`` table for sign-off, with five feed points along each
strap under each pad. It also writes the slice's own sources, which are the
points where the top's M7 straps cross the slice's M6 pins, every 5.4 um
along each pin.

Routing
~~~~~~~

The global router keeps 15% of the tracks on M2 to M4 and 10% on M5 to M7
in reserve. The slew repair on global routes is skipped, because it buffers
every net into or over a slice against coupling that no limit asks for
(35,198 buffers in run T28), and only the timing repair runs there. Hold is
repaired at the clock tree and on the global routes to 6 ps beyond its
limit, and padded only where that margin is missed. Padding every end that
met it narrowly took 12,210 delay cells in run T31, against 3,822 in run
T32.

Extraction after detailed routing still finds a few hold misses, four ends
of up to 8.2 ps in run T36. A hold ECO on the routed layout
mends them from its own extraction: the new delay cells are placed with
every other cell held in place, and only their nets are routed again. In
run T36 that took 39 cells and 78 nets, and the router left no violation.

Since run T39 the same ECO also mends slew on the long nets that the
global-route stage leaves: the driver of each net whose load pin comes
within 30 ps of its limit becomes the largest buffer of its flavour, and
where the wire itself is too slow, a BUFx12f goes halfway between the
driver and those pins. In run T39 it put buffers on three nets.

Every output that logic drives gets a BUFx2 at its port after global
placement, as every input does at the placement repair; in the tile these
are the seven core valids and readies that the reset pin gates. The scan
chains end on no synchronizer's first stage: the tile's pattern for them
matches the instance names as the database keeps them, with their brackets
escaped.

Each slice's clock pin has a BUFx4 in front of it, added after the tree is
built to line the slices' port registers up with the top's. In run T39,
with the views of slice run R5, the top's registers come out 44 to 61 ps
ahead of the slices' in flat timing, and the buffer adds to that gap
instead of closing it; see the record of run T39.
