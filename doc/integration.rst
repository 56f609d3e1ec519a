Integration notes
=================

Lampeter-LRO is delivered as one hard block, ``lro_tile``, for each 200 Gb/s
port of the DPU. It contains six placements of the hardened slice
``lro_slice`` and the top logic between them. These notes give what the chip
team needs to place it, feed it and test it. Port behaviour is in the
interface specification and the design itself in the design plan.

Outline and pins
----------------

The tile is an L of three quadrants of its bounding box. The host DMA engine
owns the upper-right quadrant, and the tile keeps that quadrant free of rows,
cells and wires on every layer. The figures below are those of the tile's
floorplan script at six slices, as runs T27 to T29 built it with the slice
views of run R3. The tile has been taken through its clock tree and global
routing but not through detailed routing, so they can still change.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Bounding box
     - 492.48 um x 668.26 um (run T37)
   * - Notch (upper-right quadrant)
     - from (246.24, 334.13) um to the upper-right corner
   * - Layers used
     - M1 to M7 for signals, M5 to M9 for power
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
     - West edge, centred on y = 333.86 um, beside the decapsulation
       pipeline
     - M4 and M6, 0.096 um
   * - Clocks, resets, scan
     - 45
     - Lower inner edge of the notch, starting at the inner corner
     - M5 and M7, 0.096 um
   * - ``m_axi_``
     - 382
     - Lower inner edge of the notch, east of the clock and scan pins
     - M5 and M7, 0.096 um
   * - ``cpl_``
     - 194
     - Vertical inner edge of the notch, starting at the inner corner
     - M4 and M6, 0.096 um
   * - ``buf_req_``, ``buf_rsp_``
     - 150
     - Vertical inner edge of the notch, north of ``cpl_``
     - M4 and M6, 0.096 um
   * - ``ahb_``
     - 86
     - South edge, under the 10 um channel between slices 1 and 2
     - M3, M5 and M7, 0.064 um

Every functional output comes from a register, and every functional input is
registered at the pins, except that ``s_axis_tvalid`` and ``s_axis_tlast``
pass a few gates to select the next value of the ``s_axis_tready`` register.
The one combinational path through the tile starts at ``core_rst_n``, which
gates the seven valids and readies of the core ports (see `Resets`_). It is
timed as one core cycle from the pin, less each port's output delay. The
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
     - The DPU's core clock. It enters at the inner corner and feeds the
       top's balanced tree and each slice's own tree.
   * - ``fabric_clk``
     - 2.5 ns
     - The fabric clock of the AHB-Lite interconnect. It reaches only the
       registers and the fabric side of the synchronizers.

The two clocks are asynchronous to each other and the tile carries its own
synchronizers. Timing is closed at SS, 0.63 V, 100 C for setup and at FF for
hold, with 30 ps setup and 8 ps hold uncertainty and 5% OCV. In shift mode
both clocks run at 10 ns.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted at any
time. Each passes a two-stage synchronizer in its own domain, so both edges
act two cycles of that clock late, and a reset must be held for at least four
cycles of its clock. The two resets need no order between them.

``core_rst_n`` is also the reset of the segment, write, completion and buffer
interfaces. The decapsulation pipeline, the AXI slave, the completion
consumer and the buffer provider must be reset with it, because the tile
drops every outstanding transfer and buffer request in a core reset. The
tile's valids and readies on those ports fall combinationally with
``core_rst_n``, also in the middle of a frame or burst, and stay low until
two to three cycles after it rises. These are ``s_axis_tready``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``, ``cpl_valid``,
``buf_req_valid`` and ``buf_rsp_ready``. The AHB-Lite outputs are not gated.

After a core reset the tile fetches its settings from the register domain
and only then raises ``s_axis_tready``. A fabric reset during that fetch
only delays it. A fabric reset alone returns the registers to their defaults
while the core keeps working with the last settings it received. Software
should therefore rewrite the settings after a fabric reset.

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
notch carries no straps of the tile.

The bumps form a staggered array. Rows are 43.2 um apart, centred on the
die. Along a row the 20 um pads stand 41.04 um apart and alternate VDD and
VSS, and each row is shifted by half that from the last. A bump is kept only
where at least three M9 straps of its own net, and none of the other, run
under its whole pad. On the tile placed for the IR check, before the spine
grew to its present height, that gave 63 VDD and 63 VSS bumps.

The static IR drop limit of 3% is split between the levels, 2.0% from the
bumps to the slices' power pins and 1.0% inside each slice. It covers the
drop from the bumps to the cells only, so the package and bumps must deliver
VDD at the bumps within the supply's own tolerance. The project's IR check
ran on the routed slice of run R3 and on a tile placed before the spine
grew, each with its grid rebuilt by the present scripts. It reads 0.45%
(VDD) and 0.67% (VSS) inside the slice, 1.43% and 1.31% at the top's worst
cells, and 1.87% and 1.98% from the bumps to the worst slice cell.
The tile had no clock tree yet.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Load
     - Power
     - Source
   * - One slice, workload
     - 84.9 mW, of which 66.0 mW in the memories
     - Sign-off's power run on the routed slice of run R3
   * - One slice, IR check
     - 88.3 mW
     - Memories at their Liberty power plus the specification's figures,
       cells with every data net idle
   * - Tile, IR check
     - 544.0 mW, 0.78 A a net
     - Six slices and the top's cells

Scan
----

Scan is full scan with ``scan_en`` at 1 and both clocks at 10 ns. Chains keep
to one clock domain. There are 20 scan inputs and 20 scan outputs.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Bits
     - Domain
     - Chains
   * - [2k+1:2k], k < ``NUM_SLICES``
     - ``core_clk``
     - The two chains of slice k, 6,582 flip-flops each
   * - [18:16]
     - ``core_clk``
     - The top's three core chains, 3,535 each
   * - [19]
     - ``fabric_clk``
     - The top's fabric chain, 414

The lengths are those stitched in runs P4 and T18. With six slices, bits
[15:12] belong to absent slices, and their outputs are tied low. Clock gates
pass the clock while ``scan_en`` is 1.

Views
-----

The Makefile builds every view from a clean checkout and the installed tools,
each stage rerunning only when its inputs change. The slice is routed and
finished, and its views are taken from its final database. The tile is
routed and finished too, but its own LEF and Liberty views are not built
yet.
``make signoff`` rebuilds both levels to GDS and runs sign-off on each.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - Contents
     - Built by
   * - GDS
     - The layout with the kit's cell layouts streamed in
     - ``make gds-slice``, and ``make gds-tile`` with the slices merged in
   * - LEF
     - The abstract: outline, pins and the blockages it keeps
     - ``make views-slice``. The tile's is not built yet.
   * - Liberty
     - Timing views at the slow (SS, 0.63 V, 100 C), typical and fast
       corners
     - ``make views-slice``. The tile's are not built yet.
   * - Netlist
     - Verilog of the slice, and of the top with the slices as instances
     - ``make finish-slice`` writes the slice's final netlist, and
       ``make gds-tile`` the tile's in ``build/lro_tile/final/``
   * - SPEF
     - Extracted parasitics
     - ``make finish-slice`` for the slice, and ``make gds-tile`` for the
       tile, both from the flow's own extraction
   * - SDC
     - The constraints in functional and shift mode
     - ``constraints/lro_slice.sdc`` and ``constraints/lro_tile.sdc``, and
       the slice's copy for its views

The memories are empty cells in both GDS files: the kit gives their LEF,
Liberty and model but no layout. The slice joins each memory's M4 power
pins to its M5 straps with vias whose M4 enclosure, 0.216 by 0.096 um, lies
on the pin. With the memories' layouts merged in, or their LEF pins drawn
in, as the slice's own sign-off run does, the enclosures add no edge. Read
without them, as the tile's sign-off run reads the slices, the kit's deck
counts each enclosure as a break of rule M4.W.3 (M4 width an even multiple
of its minimum). Merge the memories' layouts before a chip-level DRC.

Not signed off yet
------------------

Both levels are routed to GDS, the tile with the slice's layout merged in,
and each has had a whole sign-off run: S8 on the slice of run R5, which
passes, and runs on the tile of run T39, whose one miss is the DRC rule
above. The README gives their verdicts and the items that stay open, and
open items of the sign-off runs stand in ``signoff/pending``.

