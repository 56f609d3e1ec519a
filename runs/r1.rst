R1: the slice from placement to GDS
===================================

Run R1 took the placed slice of run P4 (same floorplan and placement) through
timing repair, the clock tree, global and detailed routing, filler and the
stream to GDS, and wrote its LEF and timing views. It ran ``make views-slice
gds-slice`` on commit fa15753, in a working tree whose other changes touched
only the tile. The whole flow from the netlist took about four minutes on 8
threads. One whole sign-off run followed (S1 below). Run R2 repeated the
flow with the fixes that S1 called for.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, SS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Cells
     - Cell area (um\ :sup:`2`)
   * - placement (P4)
     - -46.8
     - -110.5
     - -5.6, ideal clock
     - 54,214
     - 8,934
   * - setup repair
     - 53.2
     - 0
     - -6.5, ideal clock
     - 54,200
     - 8,975
   * - clock tree and repair
     - 21.7
     - 0
     - 6.3
     - 57,757
     - 9,315
   * - global route and repair
     - 22.2
     - 0
     - 9.1
     - 60,136
     - 9,467
   * - detailed route, extracted
     - 18.5
     - 0
     - 6.4
     - 60,136
     - 9,467

Timing up to global routing rests on estimated wires, the last row on
extraction. Cells and area leave out taps and filler. Utilization measured on
the routed slice is 57.4%, against 54.1% as placed, the growth being hold
padding and repair.

Setup repair
------------

P4's worst path started at ``u_update.a_buf_len[13]``, an x1 flip-flop whose
inverter (x1) drove 15.6 fF at a 210 ps slew. Timing repair alone met it,
sizing that inverter to x2 and the cone behind it, and no RTL change was
needed. The worst path after repair::

   u_update.b_take_more -> u_update.c_take_used[15]   53.2 ps (MET)

Clock tree
----------

::

   Sinks 13164, Leaf buffers 518, Path depth 7 - 8
   Latency 360.4 - 377.8 ps, skew 17.3 ps, largest slew at a register 55.6 ps

The first tree (commit a8ea2c2) hung each memory's clock pin on the leaf
nearest to it and padded hold with plain buffers: 4,723 hold buffers. Hold
was mostly the memories' 50 ps hold time, the scan inputs and the input
pins' registers. For those the input delay is 0 at the mean arrival, and
``u_in.pin_data[123]`` is clocked 38 ps after it at the fast corner, derates
included. Freeing the kit's delay cells (HB1 to HB4) for hold cut that to
3,032, and clocking the memories two levels above their leaf to 2,729. The
memories' paths kept at least 150 ps of setup slack.

Global routing
--------------

With a 25% reserve on every layer, the tree's database overflowed 47 tracks,
42 of them on M6 at the pin edges of the two middle payload macros
(x = 38.8 and 74.1 to 74.7 um). The nets there are the bank mux's read data::

   u_payload_ram_1/rd_out[24] (39.3, 149.2) -> AO32 (78.7, 149.5)
   u_payload_ram_3/rd_out[14] (95.7, 146.3) -> AO32 (37.0, 145.7)

Each bank's two macros face one channel, so every one of the 256 read-data
bits crosses the middle pair to meet its other bank, and over the macros M6 is
the only horizontal layer. M6 has no pins and no vias from above, so its
reserve went to 10%, which cleared it. The rest were vertical, at the key and
state RAMs' pin edges, where the key RAM's read data runs north to the key
compare. M5 went to 15% and M3 to 20%. Both routes of the stage then ended
with no overflow::

   Total  2879054  922536  32.04%  0 / 0 / 0

The router's own estimate still puts the payload row's mouth at 120% of what
detailed routing can fill, on 2.4% of the die.

Trial X2 moved the payload macros so that each channel serves the same half
of the beat from both banks (macros 0 and 2 in channel 0, 1 and 3 in channel
1), in a scratch copy of commit a8ea2c2 with everything else equal:

.. list-table::
   :header-rows: 1

   * - Figure, 25% reserve everywhere
     - Banks per channel
     - Halves per channel (X2)
   * - Placed WNS (ps)
     - -46.8
     - 21.3
   * - WNS after the tree (ps)
     - 9.1
     - 12.4
   * - M6 demand (um)
     - 152,840
     - 129,333
   * - Overflow (tracks)
     - 47, 42 on M6
     - 31, 7 on M6

The floorplan keeps the banks per channel for now, and X2 stands as a
proposal.

Detailed routing
----------------

The router ended with no violations, in 14 s::

   Number of violations = 0.
   Total wire length = 530564 um, vias 653344, nothing above M6

``check_antennas`` found nothing, since the kit has no antenna rules.

Sign-off S1
-----------

``signoff run signoff/lro_slice.toml`` on R1's layout took 46 minutes::

   SIGNOFF FAIL lro_slice (not signed off): 19 passed; failed: bench,
   mutants, gatesim, rtl, structure, power, ir, electrical, record
   setup_slack_ns=0.010122 hold_slack_ns=0.008132

Placement, grid, routing, LVS, DRC, parasitics, corners, clocks, the
constraint checks and all 36 slack items passed. Sign-off read 10.1 ps of
setup slack where the flow's extracted timing gave 18.5 ps, and 8.1 ps of
hold where it gave 6.4 ps. The failures:

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Check
     - Report
     - Cause
   * - electrical
     - ``port_buffers: 2 ports meet logic with no buffer or pad between:
       bc_valid, breq_ready``
     - the layout, mended in R2
   * - structure
     - ``unread_input: 2 unread inputs not listed under [[allow]]:
       bc_user[126], cfg_enable``
     - RTL
   * - bench, power, ir
     - ``lro_slice must stand as lro_tile_tb.dut.gen_slice[0].u_slice``,
       found ``g_slice[0]`` to ``g_slice[7]``, so the workload finds no
       slice on the final netlist
     - the design's bench entry
   * - gatesim
     - 0 of 20, on the synthesized and the final netlist alike:
       ``lro_cpl.sv:309: Assertion failed in
       lro_tile_tb.dut.u_cpl.release_after_writes``
     - the top's RTL in the working tree
   * - rtl
     - ``40 of 13160 registers' next states differ from the RTL:
       u_csum.high_total[0][0]`` and others, with 24 RTL registers of
       ``u_csum`` and ``u_update`` unpartnered
     - synthesis's handling of ``u_csum``, which the equivalence check
       proves
   * - mutants
     - ``60 % (at least 85), 18 of 30 caught``
     - the testbench
   * - record
     - ``runs/signoff.csv has no row for lro_slice``
     - a run with ``--record``

Only the first is the back end's. R2 puts a buffer at every input that meets
logic and keeps it through repair.

Not checked
-----------

The memories are timed from their typical views, so every path that touches
them is an estimate.
