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

Sign-off S2
-----------

``signoff run signoff/lro_slice.toml`` on R2's layout took 31 minutes::

   SIGNOFF FAIL lro_slice (not signed off): 19 passed; failed: bench,
   mutants, gatesim, rtl, structure, power, ir, slack, record
   setup_slack_ns=-0.003005 hold_slack_ns=0.004254

The electrical check now passed. Bench, mutants, gatesim, rtl, structure,
power, ir and record failed as in S1, for the same reasons. Setup failed at
the slow corner in functional mode, on the station's inputs::

   fail setup/func/SS: -0.003005 ns (at least 0), bc_data[115] to
   u_in.pin_data[115]$_DFF_P_/D; 7 of 27591 endpoints miss, by 0.01335 ns in all

   ^ u_update.queue_payload[5][38]$_DFFE_PP_/CLK        0.3642  (reference)
     0.5950    0.9592 v input external delay
     HB4, HB4, HB2, HB1                                  1.2842  data arrival
   ^ u_in.pin_data[115]$_DFF_P_/CLK                      1.3327
                                                        -0.0030  slack

The flow had timed this path at 15.9 ps. It had read the constraints before
any wires were priced, and the register that the port budgets refer to, the
one nearest the mean arrival, is picked when they are read. On the
extracted wires the flow's reference sat 17 ps earlier at the slow corner
than sign-off's. The path itself is mostly hold padding. At the fast corner
the pin registers are clocked about 56 ps after the reference, and the input
delay there is 0, so each station input carries three to five delay cells,
up to 320 ps at the slow corner. Run R3 reads the constraints again once each
stage's wires are priced.
