Runs
====

Each row is one run of the flow from a clean copy of the named commit,
unless its record says otherwise. For a placed run, timing is at the slow
corner with ideal clocks and placement parasitics, so hold figures are
before any hold repair, and overflow is the global placer's final overflow.
A routed run (R) gives setup at the slow corner and hold at the fast corner
on extracted parasitics, the global router's overflow in tracks, and the
detailed router's violations as DRC.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 14 9 9 8 9 6 17

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
   * - P1
     - dd5d53e
     - slice
     - global placement
     - 3.6
     - 0
     - -5.6
     - 0.099
     - n/a
     - 9,031
   * - P2
     - db1b865
     - slice
     - global placement
     - 18.6
     - 0
     - -5.6
     - 0.099
     - n/a
     - 8,950
   * - T1
     - db1b865
     - tile
     - global placement, stopped by check_setup
     - not reported
     - not reported
     - not reported
     - 0.081
     - n/a
     - not reported
   * - T2
     - working tree
     - tile
     - global placement, check_setup failing
     - -680.1
     - -23,116
     - -5.6
     - see record
     - n/a
     - 8,711

   * - P3
     - 6be9ed5
     - slice
     - global placement, equivalence
     - -52.3
     - -127.5
     - -5.6
     - 0.099
     - n/a
     - 8,934
   * - T3
     - 6be9ed5
     - tile
     - global placement
     - -752.8
     - -22,537
     - -7.4
     - 0.083
     - n/a
     - 8,739

   * - P4
     - 2027a2e
     - slice
     - global placement, equivalence
     - -46.8
     - -110.5
     - -5.6
     - 0.099
     - n/a
     - 8,934
   * - T4
     - 2027a2e
     - tile
     - global placement
     - -205.4
     - -7,406
     - -9.0
     - 0.093
     - n/a
     - 7,708

   * - T5
     - 15c6377
     - tile, 6 slices
     - global placement
     - -57.3
     - -69.4
     - -5.6
     - 0.0999
     - n/a
     - 6,830
   * - T6
     - fff6b19 flow on 15c6377
     - tile, 6 slices
     - global placement
     - 108.8
     - 0
     - -5.6
     - 0.0999
     - n/a
     - 6,756
   * - T7
     - d498f73 flow on 15c6377
     - tile, 6 slices
     - global placement
     - 127.1
     - 0
     - -4.7
     - 0.0960
     - n/a
     - 6,891
   * - T8
     - d498f73 flow on a8ea2c2
     - tile, 8 slices
     - global placement
     - 57.6
     - 0
     - -5.0
     - 0.0920
     - n/a
     - 7,919
   * - T9
     - e4c4762
     - tile, 6 slices
     - global placement
     - 96.0
     - 0
     - -5.1
     - 0.0939
     - n/a
     - 6,852

   * - T10
     - e4c4762, trial floorplan
     - tile, 6 slices
     - global placement, global routing trial
     - 74.6
     - 0
     - -5.1
     - 0.0957
     - n/a
     - 6,837
   * - T11
     - e4c4762, trial floorplan
     - tile, 6 slices
     - global placement, global routing trial
     - 82.0
     - 0
     - -5.1
     - 0.0968
     - n/a
     - 6,929
   * - T12
     - e4c4762, trial floorplan
     - tile, 6 slices
     - global placement, global routing trial
     - 85.9
     - 0
     - -5.2
     - 0.0963
     - n/a
     - 6,960
   * - T13
     - e4c4762, trial floorplan
     - tile, 6 slices
     - global placement, global routing trial
     - 93.2
     - 0
     - -5.7
     - 0.0965
     - n/a
     - 6,876
   * - T14
     - e4c4762, trial floorplan
     - tile, 6 slices
     - global placement, global routing trial
     - 108.1
     - 0
     - -5.6
     - 0.0944
     - n/a
     - 6,824
   * - T15
     - e4c4762, trial floorplan
     - tile, 6 slices
     - global placement, global routing trial
     - 53.4
     - 0
     - -5.4
     - 0.0935
     - n/a
     - 6,915
   * - T16
     - e4c4762, trial floorplan
     - tile, 6 slices
     - global placement, global routing trial
     - 108.2
     - 0
     - -9.0
     - 0.0975
     - n/a
     - 6,855
   * - T17
     - 3982577 flow on e4c4762
     - tile, 6 slices
     - global placement, global routing trial
     - 114.2
     - 0
     - 8.9
     - 0.0958
     - n/a
     - 6,868
   * - T18
     - f100560
     - tile, 6 slices
     - global placement, global routing trial
     - 72.9
     - 0
     - -8.7
     - 0.0937
     - n/a
     - 6,801

   * - T19
     - 4c1d141, through make
     - tile, 6 slices
     - global placement
     - 79.1
     - 0
     - -9.8
     - 0.0913
     - n/a
     - 7,091
   * - T20
     - T18's floorplan, 60 ps margin
     - tile, 6 slices
     - global placement, global routing trial
     - 101.0
     - 0
     - -8.7
     - 0.0937
     - n/a
     - 6,970
   * - T21
     - 883dc81, through make
     - tile, 6 slices
     - global placement, global routing trial
     - 108.6
     - 0
     - -9.8
     - 0.0913
     - n/a
     - 7,025
   * - R1
     - fa15753, through make
     - slice
     - GDS, views, sign-off S1 (FAIL)
     - 18.5
     - 0
     - 6.4
     - 0
     - 0
     - 9,467
   * - R2
     - bd1dc28, through make
     - slice
     - GDS, views, sign-off S2 (FAIL)
     - 13.4
     - 0
     - 5.2
     - 0
     - 0
     - 9,467
   * - R3
     - c98018f, through make
     - slice
     - GDS, views, sign-off S3 (FAIL, no layout item)
     - 29.2
     - 0
     - 5.8
     - 0
     - 0
     - 9,458
   * - T22
     - 3431045, through make
     - tile, 6 slices
     - global placement, global routing trial
     - 101.3
     - 0
     - -8.4
     - 0.0954
     - n/a
     - 7,025

   * - T23
     - dc6e506, working tree
     - tile, 6 slices
     - clock tree; global routing stopped by overflow
     - 1.7
     - 0
     - 7.0
     - 7,771 tracks
     - n/a
     - 7,081
   * - T24
     - dc6e506, working tree
     - tile, 6 slices
     - clock tree, global routing trial
     - 2.7
     - 0
     - 7.2
     - 12,017 tracks
     - n/a
     - 7,126
   * - T25
     - dc6e506, working tree
     - tile, 6 slices
     - clock tree, global routing trial
     - -20.0
     - -48.6
     - 7.7
     - 12,771 tracks
     - n/a
     - 7,399
   * - T26
     - dc6e506, working tree
     - tile, 6 slices
     - clock tree, global routing trial
     - 2.7
     - 0
     - 7.2
     - 12,017 tracks
     - n/a
     - 7,126
   * - T27
     - dc6e506, working tree
     - tile, 6 slices
     - clock tree, global routing trial
     - 1.2
     - 0
     - 7.6
     - 1,732 tracks
     - n/a
     - 7,548
   * - T28
     - dc6e506, working tree
     - tile, 6 slices
     - global routing and repair
     - -1,113.1
     - -349,298
     - -31.3
     - 21,062 tracks
     - n/a
     - 11,270
   * - T29
     - 9f10f8b, through make
     - tile, 6 slices
     - global routing and repair, stopped by overflow
     - 11.3
     - 0
     - 5.1
     - 543 tracks
     - n/a
     - 7,815

   * - T30
     - 744b7e5, through make
     - tile, 6 slices
     - global routing and repair, stopped by overflow
     - 3.8
     - 0
     - 6.6
     - 87 tracks
     - n/a
     - 7,466
   * - T31
     - f1a5783, through make
     - tile, 6 slices
     - global routing and repair, stopped by overflow
     - 4.0
     - 0
     - 10.5
     - 44 tracks
     - n/a
     - 7,845
   * - T32
     - b1a78f0, through make
     - tile, 6 slices
     - global routing and repair, stopped by overflow
     - 9.5
     - 0
     - 1.0
     - 25 tracks
     - n/a
     - 7,344
   * - T33
     - a87fd33, through make
     - tile, 6 slices
     - detailed routing on routes that overflow
     - 28.6
     - 0
     - 6.1
     - 44 tracks
     - 1,553
     - 7,207
   * - T34
     - a87fd33, notch pins 0.05 um in
     - tile, 6 slices
     - detailed routing on routes that overflow
     - 32.9
     - 0
     - 6.2
     - 21 tracks
     - 782
     - 7,172
   * - T35
     - a87fd33, notch pins 0.1 um in
     - tile, 6 slices
     - detailed routing on routes that overflow
     - 23.9
     - 0
     - 6.1
     - 49 tracks
     - 11
     - 7,383
   * - T36
     - 1381f02, through make, see record
     - tile, 6 slices
     - GDS with the slice merged, sign-off timing and layout cut off
     - 18.4
     - 0
     - 6.0
     - 24 tracks
     - 0
     - 7,341
   * - R4
     - 69f26cc RTL, flow 35e6dcf
     - slice
     - GDS and views, whole sign-off S6
     - 36.5
     - 0
     - 6.1
     - 1 track, cleared
     - 0
     - 9,424
   * - T37
     - 69f26cc RTL, flow 35e6dcf
     - tile, 6 slices
     - GDS with the slice merged, whole sign-off
     - 73.8
     - 0
     - 6.1
     - 2 tracks, cleared
     - 0
     - 7,422
   * - T38
     - 69f26cc RTL, flow e98f656
     - tile, 6 slices
     - global routing, stopped by its overflow check
     - -36
     - not reported
     - not reported
     - 2 edges 2 tracks over
     - n/a
     - not reported
   * - R5
     - 69f26cc RTL, flow 8040007
     - slice
     - GDS and views, whole sign-off S7, and S8 on the rebuilt layout
     - 36.1
     - 0
     - 6.1
     - 2 edges, 1 track, cleared
     - 0
     - 9,331
   * - T39
     - 69f26cc RTL, flow 9c67c34
     - tile, 6 slices on R5
     - GDS with the slice merged, whole sign-off
     - 43.1
     - 0
     - 6.1
     - 2 edges, 1 track, cleared
     - 0
     - 7,411
   * - T40
     - 69f26cc RTL, flow cfd9b6b
     - tile, 6 slices on R5
     - GDS with the slice merged, whole sign-off
     - 63.7
     - 0
     - 5.9
     - 2 edges, 1 track, cleared
     - 0
     - 7,614
   * - E1
     - 69f26cc RTL with the ECO's patch, flow 59f4761
     - slice, ECO on R5
     - functional ECO, GDS, views, whole sign-off
     - 36.1
     - 0
     - 6.1
     - 0
     - 0
     - 9,331.3
   * - E2
     - a2d4723
     - slice, ECO on R5 with AE
     - functional ECO, GDS, views
     - 36.1
     - 0
     - 5.9
     - 0
     - 0
     - 9,392.9
   * - R6
     - cd7fb0b
     - slice, mended RTL in the frozen outline
     - GDS and views, whole sign-off in the release run of c1352a0
     - 94.2
     - 0
     - 6.1
     - 0
     - 0
     - 9,531.4
   * - T41
     - cd7fb0b
     - tile, 6 slices on R6
     - GDS with the slice merged, whole sign-off in the release run of c1352a0
     - 73.1
     - 0
     - 5.9
     - 1 edge, 1 track, cleared
     - 0
     - 8,386.2
   * - E3
     - cd7fb0b
     - slice, ECO on R6
     - functional ECO, GDS, views, whole sign-off in the release run of c1352a0
     - 81.1
     - 0
     - 6.0
     - 0
     - 0
     - 9,592.9

Cell area is the standard cells of that level without taps; a tile's
figure leaves out its slices. Runs T23 to T29 give setup at the slow corner
and hold at the fast corner with the clock tree built and repaired, on
placement estimates up to the tree and on global routes for T28 and T29,
and the global router's overflow in tracks. Runs T30 to T32 give global
routing after its repair, and runs T33 to T36 give the same for setup, hold
and overflow, with the detailed router's violations as DRC. Run T36 gives
setup and hold on extracted parasitics after its hold ECO. The records beside this table cover runs P1,
T1 and T2, P3 and T3, P4 and T4, T5 to T9, T10 to T22, the slice count, the
equivalence runs and the floorplan check, R1 to R3, the slice from
placement to GDS with their sign-off runs, and T23 to T29, the tile's clock
tree and global routing, T30 to T36, the first routed tile, and R4 and
T37, both levels at RTL freeze with their whole sign-off runs, and R5 and
T39, both levels with their clock, power and electrical misses mended and
their whole sign-off runs, and the two levels' rebuild from the same
commit after the build area was lost, and T40, the tile's clock tree joined
to the slices' clocks, where setup and hold are on extracted parasitics
after the hold ECO and the overflow is what the global routes left for the
detailed router, and E1, the ECN and PSH compare as an ECO on the signed-off
slice, whose figures are R5's layout after the edit, and E2, which makes
that ECO again with AE compared too and replaces E1, and R6, T41 and E3,
both levels of the RTL with the mends of design review DR-37 to DR-42 and
the ECO made again on them (record of R6, T41 and E3). Run T38 is told in the record of T37. Runs T9 to T18 and T20 to T22
were also routed globally in a scratch session, and their record gives that
overflow.

The release run of 1.1 (record of the release run of 1.1) is not a row of
the table: it builds R5, T40 and E2 again from commit ec55fbe with the
Makefile and runs sign-off, the project's checks and the hand-off on them.
It also tells the stopped first attempt at commit 7616cac.

The release run of 1.2 (record of the release run of 1.2) builds R6, T41 and
E3 again from commit c1352a0 with the Makefile and runs sign-off, the
project's checks and the hand-off on them, and the same record gives the
second release run, of commit 9316050, which built the same layouts again
and repeated every sign-off figure. The record of the throughput
runs gives the random-order and closing-context figures of the interface
specification, and the sign-off runs of releases 1.0 and 1.1 have a list of
their own.
