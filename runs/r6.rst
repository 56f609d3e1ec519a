R6, T41 and E3: both levels of the mended RTL, and the ECO made again
=====================================================================

Six defects found at the tile's ports after release 1.1 (design review
DR-37 to DR-42) were mended in the frozen design's RTL: a segment that meets
a refused buffer ahead closes and opens instead of being dropped, a buffer
response counts only for a request taken at the pin, the request table keeps
an entry back for first buffers, the completion unit holds each slice's
elements and releases apart, the egress carries a burst's address beside its
first beat, and the RTL's checks are off in scan shift. Run R6 lays the
mended slice out, T41 the tile on R6, and E3 makes the ECO of the merging
rules again on R6. The figures below come from the main working copy at
commit cd7fb0b (``make THREADS=8 gds-slice views-slice gds-tile``, then
``make THREADS=8 eco-layout eco-picture``, a few minutes each), and the
release run of commit c1352a0 built the same layouts again from an empty
build area.

Slice, R6
---------

The first build of the mended slice grew the die from 247.860 to 250.020 um
and, with the egress sideband, to 251.640 um, because the floorplan sized
the outline again from the cell area. The tile's floorplan and the sign-off
limits hold the outline of RTL freeze (die area at most 28,523 um\ :sup:`2`),
so the floorplan now takes the frozen core height of 245.70 um, and the
floorplan check faults on any other. The mends add 1,413 cells in synthesis
(50,461 against 49,048) and fill the outline to 55.4% at placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, SS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Cells
     - Cell area (um\ :sup:`2`)
   * - placement
     - 14.3
     - 0
     - -5.5
     - 55,875
     - 9,178.3
   * - placement repair
     - 42.8
     - 0
     - -2.5
     - 56,311
     - 9,219.1
   * - clock tree
     - 36.9
     - 0
     - 6.0
     - 58,226
     - 9,502.7
   * - global route (no edge over)
     - 74.9
     - 0
     - 6.1
     - 58,521
     - 9,528.2
   * - final, extracted
     - 94.2
     - 0
     - 6.1
     -
     - 9,531.4

The detailed router ended with no violation. The worst path after the
mends is in the context engine (``u_update.w_end`` to
``u_update.entry_source``, as synthesis estimates it), not in the egress.

Tile, T41
---------

With the egress items 63 bits wider, the first global route of the tile
left 38 edges over their tracks above the bottom slices' pins, two of them
by two tracks (x 323 to 326 um, y 277.6 um, over slice 2's node), and the
flow stopped there. The egress nodes' fences were drawn for a density of 0.3
over the slices' egress pins, and the wider registers packed them. Drawn for
0.25, the fences run deeper into the spine, and one edge is one track over,
which the detailed router cleared.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, SS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Top cells
     - Cell area (um\ :sup:`2`)
   * - placement
     - 87.1
     - 0
     - -7.5
     - 48,339
     - 7,996.2
   * - placement repair
     - 87.1
     - 0
     - 1.6
     - 48,777
     - 8,028.2
   * - clock tree
     - 41.6
     - 0
     - 6.1
     - 51,388
     - 8,111.2
   * - global route (1 edge, 1 track over)
     - 68.2
     - 0
     - 6.1
     - 52,534
     - 8,376.5
   * - final, extracted
     - 73.1
     - 0
     - 5.9
     -
     - 8,386.2

The top synthesizes to 35,839 cells (31,630 in T40): the completion unit's
per-slice queues and credits and the wider egress nodes and landing
buffers. It carries 2,371 hold cells (T40: 5,104).

ECO, E3
-------

The ECO's scripts ran unchanged on R6. The cones of the 73 new registers
came to 519 cells, the compare to 8, the slew repair added 1 buffer and the
hold stage 4 in front of signed-off scan inputs, 532 in all, and no cell of
R6 was moved, resized or removed. 633 nets change their pins, and the
routing stage freed 357 held nets (E2: 230) where a violation could not be
cleared around them or a new pin was shut in, each named in
``eco_free_eco_nets.txt``. Setup and hold on the flow's extraction are
+81.1 ps and +6.0 ps. The slice's ECO configuration takes its goals from
this edit (532 cells added, 998 nets routed again at most). Both
equivalence proofs of the edited netlist against the patched RTL are
EQUIVALENT.
