Sign-off runs of releases 1.0 and 1.1
=====================================

Each row is one run of the sign-off command on the layouts of the frozen
RTL (R4, R5, T37, T39, T40) and of its ECO (E1, E2), before the mends of
design review DR-37 to DR-42, newest first. The runs of release 1.2 are in
the README and in the record of the release run of 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 16 22 32

   * - Run
     - Layout
     - Verdict
     - Failed checks
   * - release run of ec55fbe, tile after the ECO, 08:42
     - T40 on E2
     - OPEN, 29 passed, levels among them
     - none beyond the pending list: DRC rule M4.W.3, 7,828 markers
   * - release run of ec55fbe, slice after the ECO, 08:28
     - E2
     - **SIGNOFF PASS**, 30 passed, frozen and goals among them (539 cells added, 708 nets routed again)
     - none
   * - release run of ec55fbe, tile, 07:36
     - T40
     - OPEN, 29 passed
     - none beyond the pending list: DRC rule M4.W.3, 7,828 markers
   * - release run of ec55fbe, slice, 07:23
     - R5
     - **SIGNOFF PASS**, 29 passed
     - none
   * - slice after the ECO, ``signoff run signoff/lro_slice_eco.toml -j 10``, 06:42 on 2026-12-22
     - E2 with the clock leaves on the clock layers (commit ec55fbe)
     - **SIGNOFF PASS**, 30 passed, frozen and goals among them; its report was lost with the build area when the machine was restarted, and the release run of ec55fbe repeats the run
     - none
   * - slice after the ECO, ``--only clocks,frozen,goals,slack,electrical``, 06:20
     - E2 with the clock leaves on the clock layers
     - partial: clocks (slew at TT at most 47.6 ps), frozen, slack (setup +36.4 ps, hold +2.4 ps) and electrical passed; goals 5 of 6, nets routed again 708 (at most 879), and die area, which a partial run does not measure
     - none of the checks it ran
   * - release run of 7616cac, tile after the ECO, 06:09
     - T40 on E2 of 7616cac
     - stopped at 06:40 with 12 checks passed
     - none so far; its levels check could not pass after the slice's failure
   * - release run of 7616cac, slice after the ECO, 05:40
     - E2 of 7616cac
     - FAIL, 29 passed, frozen and goals among them (542 cells added, 724 nets routed again)
     - clocks: slew at TT 63.3 ps (at most 60) on 14 registers of the clock leaves that the ECO's routing put on M2 and M3
   * - release run of 7616cac, tile, 03:53
     - T40
     - OPEN, 29 passed
     - none beyond the pending list: DRC rule M4.W.3, 7,828 markers
   * - release run of 7616cac, slice, 03:28
     - R5
     - **SIGNOFF PASS**, 29 passed
     - none
   * - slice after the ECO, ``--only frozen,goals,electrical``, 03:09
     - E2 of 7616cac
     - FAIL on goals, as set then (nets routed again 724, at most 667)
     - goals; the goal now counts the nets freed for the router
   * - tile after the ECO, ``signoff run signoff/lro_tile_eco.toml -j 10``, 02:42
     - T40 on the first build of E2
     - stopped at 03:07 with 13 checks passed (bench, coverage, mutants, gatesim, rtl among them), when E2 was made again
     - none so far
   * - slice after the ECO, ``signoff run signoff/lro_slice_eco.toml -j 14``, 02:08
     - first build of E2 (commit a2d4723), routed with every net free
     - FAIL, 29 passed, clocks among them
     - goals: nets routed again 1,091 (at most 667), 424 of them signed-off nets that the router moved
   * - tile after the ECO, ``signoff run signoff/lro_tile_eco.toml --record -j 14``, 19:16
     - T40 on E1, the tile's layout copied into the ECO's root
     - OPEN, 27 passed, lock and levels among them; antenna, rebuilt, faults and record not applicable; ended at 21:40
     - none beyond the pending list: DRC rule M4.W.3, 7,828 markers, every one on a memory's power pin (memory pin via check); frozen, which stops on a start equal to the final layout, and the goals on cells added and nets routed again, which need its figures (the frozen table and those goals have since been removed from the tile's configuration)
   * - tile after the ECO, 17:48
     - T40 on E1
     - stopped at 19:00, alone on the machine, with 18 checks passed
     - frozen: "frozen.start is the final layout itself" (an error of the configuration, whose frozen table has since been removed)
   * - tile after the ECO, 17:13
     - T40 on E1
     - stopped at 17:30, alone on the machine, with the timing checks running one session at a time
     - frozen, as at 17:48; 10 checks had passed, mutants among them
   * - tile after the ECO, ``signoff run signoff/lro_tile_eco.toml --record``, 15:38
     - T40 on E1
     - did not end: killed by the kernel for memory at 16:09, beside the tile's and the ECO slice's runs
     - frozen, as at 17:48; 9 checks had passed, bench, coverage, equivalence and gate-level simulation among them
   * - S10, ``signoff run signoff/lro_slice_eco.toml --record``, 15:38
     - E1
     - **SIGNOFF PASS**, 29 passed, lock, frozen and goals among them; antenna, rebuilt, levels, faults and record not applicable
     - none
   * - tile after the ECO, 14:55
     - T40 on E1
     - stopped at 15:38, because the ECO slice's run that it reads was started again
     - frozen, as at 17:48; 10 checks had passed
   * - S10's first run, 14:33
     - E1
     - FAIL, 28 passed
     - goals: nets routed again 16, at most 11 (the goal has since counted the 5 neighbours that the router moved)
   * - tile after the ECO, 14:21
     - T40 on E1
     - did not end: killed by the kernel for memory at about 14:40, beside three other runs
     - frozen, as at 17:48; 6 checks had passed
   * - ECO slice, 14:14
     - E1
     - stopped at 14:33
     - frozen: its except list named cells that no kept item counts as changed
   * - tile, ``signoff run signoff/lro_tile.toml --record``, 14:19
     - T40
     - OPEN, 28 passed, lock, levels and goals among them; frozen, antenna, rebuilt, faults and record not applicable
     - none beyond the pending list: DRC rule M4.W.3, 7,828 markers, every one on a memory's power pin (memory pin via check)
   * - tile, 12:37
     - T40
     - stopped at 14:19, with DRC running
     - power and IR drop: the slice's run S9, whose power they read, had not ended yet; 18 checks had passed
   * - S9, ``signoff run signoff/lro_slice.toml --record``, 12:37
     - R5, rebuilt
     - **SIGNOFF PASS**, 28 passed, lock and goals among them; frozen, antenna, rebuilt, levels, faults and record not applicable
     - none
   * - tile, ``signoff run signoff/lro_tile.toml --record``, 07:48
     - T39, rebuilt
     - OPEN, 28 passed, lock and levels among them; frozen, antenna, rebuilt, faults and record not applicable
     - none beyond the pending list: DRC rule M4.W.3 as at 06:00, under its tool row
   * - tile, ``signoff run signoff/lro_tile.toml --record``, 06:00
     - T39, rebuilt
     - FAIL, 28 passed, lock and levels among them; frozen, antenna, rebuilt, faults and record not applicable
     - DRC: rule M4.W.3, 7,600 markers in 670 of 3,350 windows, every one on the M4 enclosure of a slice's via onto a memory's power pin (listed since as a tool row)
   * - S8, ``signoff run signoff/lro_slice.toml --record``, 05:59
     - R5, rebuilt
     - **SIGNOFF PASS**, 27 passed, lock among them; frozen, antenna, rebuilt, levels, goals, faults and record not applicable
     - none
   * - S7, ``signoff run signoff/lro_slice.toml --record``, 03:44
     - R5
     - **SIGNOFF PASS**, 26 passed; lock, frozen, antenna, rebuilt, levels, goals, faults and record not applicable
     - none
   * - tile, ``signoff run signoff/lro_tile.toml --record``, 04:36
     - T39
     - did not end: the machine running it was shut down at about 05:50, with DRC at 132 of 670 windows
     - none; 12 checks had passed
   * - S6, ``signoff run signoff/lro_slice.toml --record``, 00:14
     - R4
     - FAIL, 25 passed
     - IR drop (VDD 1.05%, VSS 1.86% against 1.0%), port skew (51.5 ps against 50 ps), record (a stale pending row)
   * - tile, ``signoff run signoff/lro_tile.toml --record``, 00:22
     - T37
     - not ended: DRC had 294 of its 670 windows done at 02:22
     - structure, gatesim (both passed since, run alone), electrical (6 pins over the slew limit, 6 gated outputs without a port buffer), crossings (a synchronizer's first stage ends a scan chain); 19 checks passed

The runs of 2026-12-22 are on top of the table: the release runs of commits ec55fbe and 7616cac, each in a clean checkout beside the locked limits, the others in the main working copy. The runs from 12:37 on were made in the main working copy on 2026-12-21, after both levels and the ECO had been built again from commit d98da66 with the figures of R5, T40 and E1. S7 and the tile's run of 04:36 were made in a second working copy of the repository, where sign-off found no locked limits beside it, so their lock check did not apply. The build area was then lost with the machine, and both levels were built again from commit ce231bb with the Makefile: they came out with the figures of R5 and T39 (records of runs R5 and T39). S8 and the tile's runs of 06:00 and 07:48 were made on those layouts in the main working copy, and their lock checks passed. S8's figures equal S7's.
