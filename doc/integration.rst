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
floorplan script at six slices, with the slice abstract of run P3, as runs
T5 to T21 built it. The tile has reached global placement but has not been
routed, so they can still change.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Bounding box
     - 492.48 um x 624.52 um
   * - Notch (upper-right quadrant)
     - from (246.24, 312.26) um to the upper-right corner
   * - Layers used
     - M1 to M7 for signals, M8 and M9 for power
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
     - West edge, centred on y = 312.26 um, beside the decapsulation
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
     - M3, M5 and M7, 0.072 um

Every functional input is registered at the pins and every functional output
comes from a register, so the partners see no combinational path through the
tile. The external delays that the tile is closed against are:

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
drops every outstanding transfer and buffer request in a core reset. After a
core reset the tile fetches its settings from the register domain and only
then raises ``s_axis_tready``. A fabric reset alone returns the registers to
their defaults while the core keeps working with the last settings it
received. Software should therefore rewrite the settings after a fabric
reset.

Power
-----

The tile has one supply, VDD, with VSS. The top's mesh is on M7, M8 and M9.
Its M9 straps (1.6 um wide, one VDD and one VSS every 43.2 um) are the tile's
supply pins, and the bump array on M9 feeds them over the three quadrants of
the L. The notch carries no straps of the tile. The static IR drop limit of
3% is split between the levels, 2.0% from the bumps to the slices' power pins
and 1.0% inside each slice. It covers the drop from the bumps to the cells
only, so the package and bumps must deliver VDD at the bumps within the
supply's own tolerance.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Load
     - Power
   * - Macros, 38 mW per slice, six slices
     - 228 mW
   * - Standard cells
     - From the workload run, not measured yet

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
finished, and its views are taken from its final database. The tile has
reached global placement, so its own layout views do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - Contents
     - Built by
   * - GDS
     - The layout with the kit's cell layouts streamed in
     - ``make gds-slice``. The tile's, with its slices merged in, is not
       built yet.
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
       ``make place-tile`` the tile's placed one
   * - SPEF
     - Extracted parasitics
     - ``make finish-slice`` for the slice. The tile's is not built yet.
   * - SDC
     - The constraints in functional and shift mode
     - ``constraints/lro_slice.sdc`` and ``constraints/lro_tile.sdc``, and
       the slice's copy for its views

Not signed off yet
------------------

This section lists what is open at hand-off.
