R2: port buffers and the upper layers' reserve
==============================================

Run R2 repeated R1 from the same placement (run P4) on commit bd1dc28, with
``make views-slice gds-slice`` in a working tree whose other changes touched
only the tile. It took two and a half minutes.

Two things changed. Sign-off S1 had found ``bc_valid`` and ``breq_ready``
driving an AND and an OR gate straight from the port, so the repair stage
now puts a buffer on every input that meets logic and marks it, or a lone
buffer or inverter that placement left there, so that no repair removes it.
That touched 108 ports. The changed repairs then overflowed the global route
by one track again at the key RAM's pin edge, at (37.05, 52.44) um, where
R1's trials had overflowed too. An M5 supply strap runs through that cell
at x = 37.5 um and takes about five of its twelve M5 tracks, right where the
key RAM's read data turns north. With M5 at a 10% reserve like M6, M3 could
return to the usual 25%.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, SS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Cells
     - Cell area (um\ :sup:`2`)
   * - setup repair
     - 59.7
     - 0
     - -6.5, ideal clock
     - 54,203
     - 8,973
   * - clock tree and repair
     - 21.5
     - 0
     - 7.2
     - 58,140
     - 9,340
   * - global route and repair
     - 18.0
     - 0
     - 9.6
     - 60,277
     - 9,467
   * - detailed route, extracted
     - 13.4
     - 0
     - 5.2
     - 60,277
     - 9,467

::

   Latency 347.7 - 361.6 ps, skew 13.9 ps, largest slew at a register 55.6 ps
   Total  2871581  927581  32.30%  0 / 0 / 0
   Number of violations = 0.
   Total wire length = 534026 um, vias 659517

Hold padding took 3,260 cells at the tree and 2,137 more on the global
routes. Extracted hold at the fast corner came out 5.2 ps, just under the
6 ps that the repair aimed for, and 11.9 ps at the slow corner. The SLVT
share is 2.2% of the cells, and utilization on the routed slice is 57.4%.

The ``scan_en`` tree that placement's repairs built is 19 buffer levels deep
with up to 64 loads a net, and reaches all 13,164 flip-flops and 36 clock
gates. It carries a constant in both modes, so no timing check covers its
depth.
