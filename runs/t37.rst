T37: the tile at RTL freeze
===========================

Run T37 took the six-slice tile of the frozen RTL (commit 69f26cc) from
synthesis to the merged GDS with ``make gds-tile`` at 8 threads, on the
slice of run R4 and the flow of commit 35e6dcf. From the tile's netlist to
the stream it took under seven minutes. Unlike runs T30 to T36, it used the
slice as built from the same RTL, not the views of run R3.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, SS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Top cells
     - Cell area (um\ :sup:`2`)
   * - placement
     - 93.5
     - 0
     - -6.7, ideal clock
     - 42,362
     - 6,743
   * - placement repair
     - 93.5
     - 0
     - 1.9, ideal clock
     - 42,799
     - 6,775
   * - clock tree and repair
     - -1.7
     - -2.8
     - -1.0
     - 45,151
     - 7,094
   * - global route and repair
     - 41.0
     - 0
     - 6.1
     - 45,815
     - 7,410
   * - detailed route, hold ECO, extracted
     - 73.8
     - 0
     - 6.1
     - 46,022
     - 7,422

The die is 492.48 x 668.26 um, 0.54 um taller than T36's because the slice
grew by that much at freeze. The detailed router ended with no violations,
and the hold ECO added 207 delay cells and routed 413 nets again, again
with none.

Two changes came before this run. The reset pin's gating of the seven core
valids and readies had been bound by one core period, and the timer counted
the reset's input delay at the tree's mean arrival (858 ps) into it, so the
clock tree stage read -647 ps and the global-route repair crowded the
routes near the completion and buffer ports. The gating is now a false path
with its reason in the constraints, and the testbench checks those ports
in every cycle of reset. The global routes still came out one horizontal
track over along the bottom slices' pin edges, where the broadcast bus and
the egress chain pass the pins (22 edges in a trial with M4 keeping a tenth
of its tracks). M4 and M6 now keep a twentieth, and up to 40 edges one
track over go on to detailed routing, which left 2 in this run and cleared
them.

Sign-off
--------

``signoff run signoff/lro_tile.toml --record -j 8`` started on T37's layout at
00:22. At 02:22 its DRC, which splits the merged GDS into 670 windows, had
finished 294 of them, and the run did not end before these records
were written. The checks that had ended by then:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figure or cause
   * - lock, size, design, bench, equiv, coverage, rtl, placement, parasitics, slack, corners, grid, LVS, macros, exceptions, constrained, clocks, sdc
     - PASS
     - bench at 1,000, 500 and 125 per kcycle; coverage 99.35% of lines and
       98.70% of branches; all 36 slack items
   * - mutants
     - PASS
     - both bars met (the check run alone on the same tests at commit
       29e0db9 caught 27 of 30 and 18 of 20)
   * - structure
     - FAIL
     - 11 constant outputs and 102 unread inputs that the interface fixes
       were not yet listed. With them listed, ``--only structure`` passes
       (00:44).
   * - gatesim
     - FAIL
     - the slice's immediate assertions fired from random starts before the
       reset had reached them. With them armed after reset (commit 30d566d),
       ``--only gatesim`` passes all 20 items (00:41).
   * - electrical
     - FAIL
     - 6 pins over the 0.32 ns slew limit, the worst 0.47 ns at the input of
       ``rebuffer7617``, a long net that the global-route stage leaves to the
       timing repair since it skips the slew repair there; and the six core
       outputs that the reset pin gates leave their AND gates with no port
       buffer
   * - crossings
     - FAIL
     - with the crossings listed since (``--only crossings``, 01:40), one
       item still fails: the first stage of the ``stats_ack`` synchronizer
       ends scan chain 17, because the stitcher's end patterns never
       matched the database's escaped instance names. The pattern fix
       changed the tile's chains, and the rerun T38 stopped at global
       routing with two edges two tracks over, so it was taken back.

Routing, power, IR drop and the levels and goals were also started on their
own at 01:55 (``--only``), because the whole run would not end in time.
Power passed there (4 of 4 items, with the workload on the tile's netlist).
Routing, IR drop, levels and goals had not reported when these records were
written, so they are not judged here.
