Release run of 1.1
==================

Release 1.1 is commit ec55fbe. ``make signoff`` ran from a clean checkout
of that commit, with the locked limits beside it and ``build/`` a link to
an empty folder, alone on a machine of 15 cores and 47 GB, with sign-off at
``-j 14`` (the machine's cores less one). It started at 07:16:59 and ended
at 09:40:56 on 2026-12-22, 2 h 24 min (8,637 s). The checkout was clean at
its end, and the hand-off's manifest names commit ec55fbe with no local
changes.

From ``build/release/release.log`` of the run::

   step                         started   ended     took
   frozen levels to GDS         07:17:00  07:21:18  0:04:18 (258 s)
   ECO levels to GDS            07:21:18  07:23:39  0:02:21 (141 s)
   sign-off lro_slice           07:23:39  07:36:44  0:13:05 (785 s)
   sign-off lro_tile            07:36:44  08:28:59  0:52:15 (3135 s)
   sign-off lro_slice_eco       08:28:59  08:42:32  0:13:33 (813 s)
   sign-off lro_tile_eco        08:42:32  09:36:27  0:53:55 (3235 s)
   checks                       09:36:27  09:38:20  0:01:53 (113 s)
   eco-checks                   09:38:20  09:40:14  0:01:54 (114 s)
   hand-off                     09:40:14  09:40:56  0:00:42 (42 s)
   whole run                    07:16:59  09:40:56  2:23:57 (8637 s)

   sign-off      lro_slice                SIGNOFF PASS (29 passed)
   sign-off      lro_tile                 SIGNOFF OPEN (29 passed; open: drc)
   sign-off      lro_slice_eco            SIGNOFF PASS (30 passed)
   sign-off      lro_tile_eco             SIGNOFF OPEN (29 passed; open: drc)
   release: OPEN, not signed off

Every one of the project's checks passed before and after the ECO (lookup
latency, four-state reset, SLVT, scan shift, utilization, channels, flat
timing, IR drop, memory pin vias on 7,828 of 7,828 markers).

Figures of the four sign-off runs (their ``report.json``):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, hold
     - Power
     - Other
   * - ``lro_slice`` (R5)
     - +37.485 ps, +2.696 ps
     - 84.91 mW
     - port skew 20.7 ps (SS), IR drop 0.38% and 0.64%, lines and branches
       99.19% and 98.45%, mutants 27 of 30 and 18 of 20
   * - ``lro_tile`` (T40)
     - +67.349 ps, +4.779 ps
     - 524.77 mW
     - port skew 14.7 ps (core clock), IR drop 0.81% and 0.86%, lines and
       branches 99.36% and 98.72%, mutants 27 of 30 and 18 of 20; DRC rule
       M4.W.3 7,828 markers (tool row)
   * - ``lro_slice_eco`` (E2)
     - +36.387 ps, +2.410 ps
     - 85.08 mW
     - 539 cells added, 0 moved, resized or removed, 708 nets routed again
       (goals 539, 0, 0, 0, at most 879); clock slew 47.6 ps; lines and
       branches 99.31% and 98.60%; mutants 27 of 30 and 18 of 20
   * - ``lro_tile_eco`` (T40 on E2)
     - +67.289 ps, +4.779 ps
     - 525.77 mW
     - IR drop 0.82% and 0.87%, lines and branches 99.44% and 98.82%;
       DRC rule M4.W.3 7,828 markers (tool row)

The hand-off holds 42 files, 1,699,154,679 bytes, one SPEF per level.

First attempt, at commit 7616cac
================================

``make signoff`` ran from a clean checkout of commit 7616cac, with the locked
limits beside it and ``build/`` a link to an empty folder, on a machine of
15 cores and 47 GB. Sign-off ran at ``-j 14``, the machine's cores less one.
Nothing else ran on the machine until 06:14. The run did not reach its end:
the slice's sign-off after the ECO failed its clock check, the fault was in
the ECO's routing, and the run was stopped at 06:40, during the tile's
sign-off after the ECO, once the fault was mended. Release 1.1 therefore
still needs a whole release run.

Steps of that run
-----------------

From ``build/release/release.log`` of the run:

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Ended
     - Took
     - Result
   * - frozen levels to GDS
     - 03:14:51
     - 03:23:42
     - 531 s
     - pass
   * - ECO levels to GDS
     - 03:23:42
     - 03:28:08
     - 266 s
     - pass; E2 came out byte for byte as in the main working copy (DEF
       sha256 b9c1e5e0ace0ce6a)
   * - sign-off ``lro_slice``
     - 03:28:08
     - 03:53:33
     - 1,525 s
     - SIGNOFF PASS, 29 passed
   * - sign-off ``lro_tile``
     - 03:53:33
     - 05:40:44
     - 6,431 s
     - SIGNOFF OPEN, 29 passed, open: drc (rule M4.W.3, 7,828 markers)
   * - sign-off ``lro_slice_eco``
     - 05:40:44
     - 06:09:27
     - 1,723 s
     - SIGNOFF FAIL, 29 passed, failed: clocks
   * - sign-off ``lro_tile_eco``
     - 06:09:27
     - stopped at 06:40
     -
     - not ended; 12 checks had passed (lock, size, structure, bench,
       equiv, design, coverage, gatesim, crossings, placement, rtl,
       mutants), and its levels check could not have passed after the
       slice's failure
   * - project's checks, hand-off
     -
     -
     -
     - not run

The slice's and the tile's figures equal S9's and the tile's run of
2026-12-21 14:19 on T40: slice setup +37.485 ps, hold +2.696 ps, 84.91 mW,
port skew 20.7 ps, IR drop 0.38% and 0.64%; tile setup +67.3 ps, hold
+4.8 ps, 524.77 mW, port skew 14.7 ps (core clock), IR drop 0.81% and
0.86%, lines and branches 99.355% and 98.717%, mutants 27 of 30 and 18 of
20.

The slice after the ECO
-----------------------

Every check of ``lro_slice_eco`` passed but one, frozen and goals among
them (542 cells added, none moved, resized or removed, 724 nets routed
again against at most 885), with setup +40.953 ps, hold +2.886 ps,
85.09 mW, lines and branches 99.31% and 98.60%, and mutants 27 of 30 and
18 of 20::

   FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 63.301 ps (at most 60), u_update.s_flags[0]$_DFFE_PP_/CLK; 14 of 13247 pins over
        fail slew/shift/TT: 63.301 ps (at most 60), u_update.s_flags[0]$_DFFE_PP_/CLK; 14 of 13247 pins over

The 41 clock leaves that take a new register are routed again in the ECO's
routing session (``flow/lro_slice/eco_route.tcl``). That session read the
layout without the constraints, so the global router found no clock net
(``Found 0 clock nets``) and routed the leaves as signal nets on M2 and M3
instead of the clock layers M4 to M6. The longer thin wires slowed the edges
at the registers on those leaves. S11's first run, whose ECO routed in the
edit's own session with the constraints read, passed the same check.

The routing session now reads the libraries and the constraints before it
routes (``Found 758 clock nets``), and E2 was made again. Its figures and
its sign-off after the fix are in the record of E2.

What was not run
----------------

The tile's sign-off after the ECO, the project's checks (``make checks``,
``make eco-checks``) and the hand-off did not run in this release run, so
the hand-off of 1.1 does not exist yet, and the integration notes' clock
insertion figures still come from the views of commit cc7f0f0.
