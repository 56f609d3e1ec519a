Integration notes
=================

Lampeter-LRO is delivered as one hard block, ``lro_tile``, for each 200 Gb/s
port of the DPU. It contains six placements of the hardened slice
``lro_slice`` and the top logic between them. These notes give what the chip
team needs to place it, feed it, clock it and test it. Port behaviour is in
Ports and registers and the design itself in the Design plan.

Unless a figure names another run, the layouts are those of runs R6 (the
slice) and T41 (the tile), as the release run of commit c1352a0 built them,
and the ECO is the one that ``make eco-layout`` makes on them (E3).

Outline and pins
----------------

The tile is an L of three quadrants of its bounding box. The host DMA engine
owns the upper-right quadrant, and the tile keeps that quadrant free of
rows, cells and wires on every layer.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Bounding box
     - 492.48 um x 668.26 um
   * - Host's quadrant
     - from (246.24, 334.13) um to the upper-right corner
   * - Layers used
     - M1 to M7 for signals, M8 and M9 for the power mesh
   * - Orientation
     - R0 only. The pin sides below assume it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 46 24

   * - Interface
     - Pins
     - Edge
     - Layers, pitch
   * - ``s_axis_``
     - 419
     - West edge, y = 314.0 to 356.7 um, beside the decapsulation
       pipeline
     - M4 and M6, 0.096 um
   * - Clocks, resets, scan
     - 45
     - Lower inner edge of the notch (y = 333.83 um), x = 247.3 to
       252.2 um
     - M5 and M7, 0.096 um
   * - ``m_axi_``
     - 382
     - Lower inner edge of the notch, x = 252.3 to 294.4 um
     - M5 and M7, 0.096 um
   * - ``cpl_``
     - 194
     - Vertical inner edge of the notch (x = 245.94 um), y = 335.2 to
       356.2 um
     - M4 and M6, 0.096 um
   * - ``buf_req_``, ``buf_rsp_``
     - 150
     - Vertical inner edge of the notch, y = 356.3 to 372.4 um
     - M4 and M6, 0.096 um
   * - ``ahb_``
     - 86
     - South edge, x = 242.0 to 249.2 um, under the 10 um channel
       between slices 1 and 2
     - M3, M5 and M7, 0.064 um
   * - ``VDD``, ``VSS``
     - 2
     - M9 bundles over the whole L (see `Power`_)
     - M9

The pins on the notch's two edges stop 0.1 um short of the host's quadrant,
so the chip's wires reach them from inside that quadrant. The tile's LEF has
the bounding box as its size and leaves the quadrant open on every layer.
Its obstructions cover the tile's own shapes, grown and merged. The chip
must therefore let the host overlap the tile's bounding box there.

Every functional output comes from a register, and every functional input is
registered at the pins, except that ``s_axis_tvalid`` and ``s_axis_tlast``
pass a few gates to select the next value of the ``s_axis_tready`` register.
The one combinational path through the tile starts at ``core_rst_n``, which
gates the seven valids and readies of the core ports (see `Resets`_). The
external delays that the tile is closed against are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Interface
     - Clock
     - Input and output delay
   * - ``s_axis_``
     - ``core_clk``
     - 0.40 ns
   * - ``m_axi_``
     - ``core_clk``
     - 0.35 ns
   * - ``cpl_``, ``buf_``
     - ``core_clk``
     - 0.50 ns
   * - ``ahb_``
     - ``fabric_clk``
     - 1.1 ns
   * - Core scan chains, ``scan_en``
     - ``core_clk``
     - 0.40 ns
   * - Fabric scan chain (bit 19)
     - ``fabric_clk``
     - 1.1 ns

The slice is 115.074 um x 247.860 um. Its 966 signal pins are all on its
north edge, on M5 and M3 in turn every 0.096 um, with ``core_clk`` in the
middle of the edge, and its power pins are its M6 straps. Four slices sit in
the bottom row at R0 and two in the upper-left quadrant at MX, and one pin
set faces the spine in both rows. The chip team never places a slice, but
the hand-off carries its views for flat timing and for the ECO.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Source and use
   * - ``core_clk``
     - 1.0 ns
     - The DPU's core clock. It feeds the top's tree and, through a leaf
       buffer at each slice's clock pin, each slice's own tree.
   * - ``fabric_clk``
     - 2.5 ns
     - The fabric clock of the AHB-Lite interconnect. It reaches only the
       registers and the fabric side of the synchronizers.

Both clock pins are on the notch's lower edge next to the inner corner:
``core_clk`` on M5 at x = 247.26 um and ``fabric_clk`` on M7 at
x = 247.38 um. The two clocks are asynchronous to each other, and the tile
carries its own synchronizers. Timing is closed at SS, 0.63 V, 100 C for
setup and at FF for hold, with 30 ps setup and 8 ps hold uncertainty and 5%
OCV. In shift mode both clocks run at 10 ns.

The insertion delay from each clock pin is given below as the timing views
give it, the earliest and the latest arrival at a register or memory clock
pin, for a 10 ps transition at the pin. The flat figures are the mean
arrivals at the registers of both levels, from the flat timing check on T41,
which times only the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 20 22

   * - Corner
     - ``core_clk``, tile view
     - ``fabric_clk``, tile view
     - ``core_clk``, slice view
     - ``core_clk``, flat mean, top and slices
   * - slow
     - 372.1 to 507.6 ps
     - 159.3 to 179.9 ps
     - 226.1 to 344.9 ps
     - 480.2 and 482.3 ps
   * - typical
     - 279.5 to 380.1 ps
     - 122.4 to 137.6 ps
     - 167.6 to 253.4 ps
     - not yet measured
   * - fast
     - 224.3 to 307.3 ps
     - 100.0 to 116.5 ps
     - 133.4 to 201.1 ps
     - 287.4 and 286.3 ps

The views' figures were read from the hand-off of release 1.2, written by
the release run of commit c1352a0 at 05:29 on 2026-12-23 (the third entry,
a 10 ps transition, of each clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` rise tables); the views before the ECO are given.
After the ECO the tile's ``core_clk`` figures are within 0.3 ps of them
(slow 372.2 to 507.6 ps, typical 279.6 to 380.3 ps, fast 224.4 to
307.6 ps), ``fabric_clk``'s are the same, and the slice's are within
0.3 ps too. The flat means are from the flat timing check of that run,
before the ECO. The
earliest arrivals inside a slice are its memories' clock pins, which are
clocked ahead of the registers around them (see Floorplan). At the chip the
tile's insertion is fixed, and the chip's tree balances the tile's clock pin
against the registers that meet the tile's ports with the figures above,
because the tile's port budgets count from the mean arrival at its
registers.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted at
any time. Each passes a two-stage synchronizer in its own domain, so both
edges act two cycles of that clock late, and a reset must be held for at
least four cycles of its clock. The two resets need no order between them.

``core_rst_n`` is also the reset of the segment, write, completion and
buffer interfaces. The decapsulation pipeline, the AXI slave, the completion
consumer and the buffer provider must be reset with it, because the tile
drops every outstanding transfer and buffer request in a core reset. The
tile's valids and readies on those ports fall combinationally with
``core_rst_n``, also in the middle of a frame or burst, and stay low until
two to three cycles after it rises. These are ``s_axis_tready``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``, ``cpl_valid``,
``buf_req_valid`` and ``buf_rsp_ready``. The AHB-Lite outputs are not gated.
The tile's constraints make the path from the pin to these ports false,
because its rise changes nothing there (the synchronized reset still holds
them low) and its fall only has to arrive before the partners leave reset.
Because a timing view leaves out exceptions that name their end points, the
tile's views carry the path as a combinational arc from ``core_rst_n`` to
each of the seven ports, and the chip's constraints need the same false
path.

After a core reset the tile fetches its settings from the register domain
and only then raises ``s_axis_tready``. A fabric reset alone returns the
registers to their defaults while the core keeps working with the last
settings it received, and software should write the settings again after a
fabric reset.

Power
-----

The tile has one supply, VDD, with VSS. Each slice brings its supply up to
horizontal M6 straps, one VDD and one VSS every 10.8 um, which are its power
pins. The top adds these layers:

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Layer
     - Straps
     - Pitch
   * - M7 over each slice
     - vertical, 0.288 um, placed in the slice's frame so that every
       placement is fed alike
     - one VDD and one VSS every 5.4 um
   * - M7 elsewhere
     - vertical, 0.288 um, over the top's own regions
     - one VDD and one VSS every 21.6 um
   * - M8
     - horizontal, 1.6 um, each right above a slice M6 strap of its net
     - one VDD and one VSS every 10.8 um
   * - M9
     - bundles of ten vertical straps, 1.6 um wide on a 3.8 um step, the
       tile's supply pins
     - one VDD and one VSS bundle every 82.08 um

Where an M7 strap over a slice crosses one of its M6 pins, a via stack runs
from the M8 strap above down to the pin, so a slice takes current every
5.4 um along each pin. The M9 pitch is fitted to the die width, and a VDD
bundle is centred on the west edge, on the notch and on the east edge. The
host's quadrant carries no straps of the tile.

The chip hooks up to the M9 bundles through a staggered bump array. Rows are
43.2 um apart, centred on the die. Along a row the 20 um pads stand 41.04 um
apart and alternate VDD and VSS, and each row is shifted by half that from
the last. A bump is kept only where at least three M9 straps of its own net,
and none of the other, run under its whole pad, which gives 63 VDD and 63
VSS bumps at six slices. The IR figures below assume that pattern. A chip
that feeds the tile otherwise must check its drop again.

The static IR drop limit of 3% is split between the levels, 2.0% from the
bumps to the slices' power pins and 1.0% inside each slice. It covers the
drop from the bumps to the cells only, so the package and bumps must deliver
VDD at the bumps within the supply's own tolerance.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Static IR drop
     - VDD
     - VSS
     - Run
   * - Slice, sign-off
     - 0.38%
     - 0.55%
     - release run of c1352a0, R6
   * - Tile, sign-off
     - 0.82%
     - 0.87%
     - release run of c1352a0, T41
   * - Slice, the project's IR check
     - 0.54%
     - 0.68%
     - R6
   * - Top, bumps to the worst cell, the project's IR check
     - 1.83%
     - 1.23%
     - T41

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Load
     - Power
     - Source
   * - One slice, workload
     - 85.4 mW, of which 66.0 mW in the memories
     - Sign-off's power run on the slice of R6 (release run of c1352a0)
   * - One slice, IR check
     - 89.1 mW
     - Memories at their Liberty power plus the specification's figures,
       cells with every data net idle
   * - Tile, IR check
     - 556.0 mW
     - Six slices and the top's cells

Scan
----

Scan is full scan with ``scan_en`` at 1 and both clocks at 10 ns. Chains
keep to one clock domain, and clock gates pass the clock while ``scan_en``
is 1. There are 20 scan inputs and 20 scan outputs.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Bits
     - Domain
     - Chains
   * - [2k+1:2k], k < ``NUM_SLICES``
     - ``core_clk``
     - The two chains of slice k, 6,755 flip-flops each
   * - [18:16]
     - ``core_clk``
     - The top's three core chains, 4,134, 4,134 and 4,135 flip-flops
   * - [19]
     - ``fabric_clk``
     - The top's fabric chain, 414 flip-flops

The lengths are those of the routed netlists of R6 and T41, and the
project's scan shift check shifted every chain in the release run of
c1352a0. With six slices, bits [15:12] belong to absent slices. Their inputs
are unread and their outputs tied low. The kit's scan flip-flop has only an
inverted output, and each flip-flop passes that output on, so a chain of odd
length (each slice's, and one of the top's core chains) gives its input back
inverted. The longest chain sets a load at 6,755 shift cycles, 67.6 us at
100 MHz.

Memories
--------

Each slice holds eight memories, 48 in the tile:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Master
     - Instances in a slice
     - Use
   * - ``fakeram7_64x256``
     - ``u_key_ram``, ``u_state_ram``
     - Flow keys and context state
   * - ``fakeregfile_64x64``
     - ``u_range_ram_0``, ``u_range_ram_1``
     - Out-of-order ranges
   * - ``fakeram_256x128``
     - ``u_payload_ram_0`` to ``_3``
     - Payload staging

The kit gives their LEF, Liberty and model but no layout, so both GDS files
hold them as empty cells of those names. The chip's own memories must be
merged into the tile's GDS under the same cell names before a chip-level DRC
or LVS. Their Liberty is characterized at the typical corner only. The
slice's constraints give their arcs 10% of derate, where other cells get 5%,
and the timing figures that rest on them are estimates.

The merge matters for DRC beyond the missing memories. The slice joins each
memory's M4 power pins to its M5 straps with vias whose M4 enclosure, 0.216
by 0.096 um, lies on the pin. With the memories' layouts merged in, or their
LEF pins drawn in, as the slice's own sign-off run does, the enclosures add
no edge. Read without them, as the tile's sign-off run reads the slices, the
kit's deck counts each enclosure as a break of rule M4.W.3 (M4 width an even
multiple of its minimum), 7,600 markers in the tile's sign-off runs on T39.

ECO
---

After sign-off the specification asks that a segment whose ECN or TCP
flags differ from its context's first segment close that context instead of
joining it (Ports and registers, ECO revision of the merging rules). The
slice compares the ECN code point, PSH and AE. The change lies in the slice
alone, with its outline, pins and clock tree buffers unchanged, and is
applied as an edit of the signed-off slice database, not by a new run of the
flow:

1. The patches in ``eco/`` are applied to a copy of the RTL, which is
   synthesized as the reference of the ECO's equivalence check.
2. ``scripts/eco_cones.py`` lists the registers that the patched netlist
   adds (AE of the 8 header queue entries, the key word's bit 256 of the 64
   contexts and its read register) with the gates in front of them, up to
   registers, macro pins and ports that the signed-off database also holds.
3. ``flow/lro_slice/eco_function.tcl`` opens the signed-off slice and adds
   those cones, and by hand the compares of the key RAM's stored ECN and PSH
   bits and of AE, joined to the window compare in front of
   ``u_update.window_equal``. Each new register hangs on a nearby leaf of its
   own clock. Only new cells are sized or buffered, and every cell of the
   signed-off layout keeps its place.
4. The nets whose pins changed are routed in a session where every other
   routed net is held as fixed shapes (``flow/lro_slice/eco_route.tcl``),
   and spliced into the layout. Where held wires shut a new pin in or leave
   a violation the router cannot clear, the held nets there are freed and
   named. Signed-off scan inputs whose hold margin the rerouted leaves
   brought under 6 ps get a buffer in front of them, routed the same way.
5. The edited netlist is proved equal to the patched RTL, the slice's views
   and stream are written again, and the tile's stream is written with the
   ECO slice merged into its six placements. The top's own database is the
   signed-off one.

The tile after the ECO is therefore the signed-off tile, timed again on the
ECO slice's views and streamed with the ECO slice's layout. It has no frozen
check of its own, because nothing of the top changes. The ECO's frozen check
and its goals on cells added and nets routed again are those of the slice's
ECO configuration.

``make eco-layout`` does all of this in a root of its own,
``build/eco/layout/``, and ``eco_changes.txt`` lists the change. The figures
are those of run E3 (record of R6, T41 and E3):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Objects
   * - Cells added
     - 532: 73 registers (``u_in.g_entry[0..7].ae``,
       ``u_update.key_ae[0..63]``, ``u_update.key_read_ae``), 446 gates and
       buffers of their cones, 8 cells of the compare (``eco_flags_*``), a
       slew buffer and 4 hold buffers in front of scan inputs
       (``eco_hold_*``)
   * - Cells of the signed-off layout moved, resized or removed
     - none
   * - Nets routed again
     - 732 by sign-off's count: the 633 whose pins the edit changes (new
       nets, 41 clock leaves that take a new register and signed-off nets
       that feed new gates), the 8 nets of the hold buffers, and 91 of the
       357 signed-off nets that the routing freed, which came out with other
       wiring

The 73 new registers are not on a scan chain. Stitching them in would
change the length of chains that the tile's test program and shift timing
were signed off with, so they stay out, and the scan test gives up the
faults that only they and their cones observe (73 of the slice's 13,583
registers).

For the chip the ECO changes the tile's GDS, its netlist inside the slices
and the timing of its Liberty. In the hand-off of release 1.2 (release run
of commit c1352a0) the tile's LEF, its constraints of both modes and its
netlist are byte for byte the same before and after the ECO. The slice's
LEF holds the same lines in another order; its constraints differ only in
the register that the port budgets count from (``u_in.pin_data[52]`` after
the ECO, ``u_in.g_entry[1].key[39]`` before), since that register is the
one nearest the mean arrival and the ECO added 73 registers; and the
Liberty views of both levels carry the ECO slice's own delays, which differ
from the frozen ones by at most 0.3 ps at the clock pins. The tile's
placement, pins and budgets at the chip stay as they are.

Hand-off
--------

``make handoff`` writes the views of both levels, before and after the ECO,
to ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Folder
     - Contents
   * - ``frozen/lro_tile/``
     - The signed-off tile, with the slices' layout merged into its GDS
   * - ``frozen/lro_slice/``
     - The signed-off slice
   * - ``eco/lro_tile/``
     - The tile after the ECO, with the ECO slice merged into its GDS
   * - ``eco/lro_slice/``
     - The slice after the ECO, with its database and change list

Each folder holds these files for its level:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``NAME.gds``
     - The layout with the kit's cell layouts streamed in, and in the tile's
       the slices' layout
   * - ``NAME.lef``
     - The abstract: outline, pins and obstructions
   * - ``NAME_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views at SS (0.63 V, 100 C), TT and FF, each written in a
       session with that corner alone and from the constraints without the
       pin drivers, so that no view takes another corner's delays or the
       slow library's driver
   * - ``NAME.v``
     - The gate netlist without filler and tap cells, as sign-off wrote it
       from the final layout. The tile's has the slices as instances.
   * - ``NAME.spef``
     - Parasitics of the final layout, one extraction that serves the slow,
       typical and fast corners
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - The constraints of each mode as the timer reads them on the final
       layout, in ps and fF. Each port budget names the register that it
       counts from, and no file needs the procedures that chose it.
   * - ``lro_slice_budgets.txt``
     - The slice's port budgets, one row a bus, taken from its sign-off
       configuration
   * - ``lro_slice.odb``, ``lro_slice.def``, ``eco_changes.txt``
     - The ECO slice's database and its change list (``eco/lro_slice/``
       only)

``MANIFEST.txt`` gives every file's sha256, size and source, the commit and
the verdict of each sign-off run that a file comes from. The hand-off
of release 1.2, written by the release run of commit c1352a0 from a clean
checkout at 05:29 on 2026-12-23, holds 42 files and 1.7 GB; its manifest
names the commit "with local changes", which are the figures that the run
wrote into ``runs/signoff.csv`` and that were committed after it.

The tile's GDS is 332,504,500 bytes before the ECO and 331,725,260 after
it; the ECO slice's database (``lro_slice.odb``, ``lro_slice.def``) and its
change list are in ``eco/lro_slice/``.

The parasitics are sign-off's, the ones its timing checks were judged on.
Sign-off extracts the final layout together with the netlist above, whose
names they share. ASAP7 has one set of extraction rules, so sign-off makes
one extraction and writes it once for each corner. In its runs on R5, T40
and E1 of 2026-12-21 the three files of each level were byte for byte the
same. The hand-off therefore carries one ``NAME.spef`` for each level, and
the corners differ only in the libraries that the timer reads with it: the
kit's cells at SS, TT or FF and, in the tile, the slice's view of the same
corner. The memories' Liberty is the typical one at every corner.
``MANIFEST.txt`` names the corners that each such file serves and lists the
three sign-off files as its source.

The flow's own extraction (``build/NAME/final/NAME.spef``) is a single file
from the router's extractor, which the flow and the timing views use but
sign-off does not. ``make handoff`` stops, naming the run to make, when a
sign-off file is missing or older than the layout that it belongs to, and
when the corners' parasitics differ.

What was not run
----------------

* The tile is not signed off, before or after the ECO: its sign-off runs
  end OPEN on the DRC tool row (rule M4.W.3 on the memories' power pins
  inside the slices). The hand-off carries the layouts that those runs
  judged.
* The tile's LEF has not been tried in a chip floorplan with the host in its
  quadrant, and its Liberty has not been compared with its layout, which
  sign-off does not judge.
* The flat timing check does not time the typical corner. Sign-off times it
  at each level on its own (release run of 9316050: slice setup +190.5 ps
  and hold +10.9 ps, tile +208.6 ps and +13.8 ps, in the func mode), so
  the tile's typical figures rest on the slice's typical view.
* No chip-level DRC or LVS with the memories' layouts merged has been run.
* The hand-off has been made whole by the release run of commit c1352a0
  from a clean checkout (2 h 57 min alone on a machine of 15 cores); no
  chip-level integration has read it.
