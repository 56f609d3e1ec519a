T40: the tile's clock tree joined to the slices' clocks
=======================================================

Run T40 took the six-slice tile of the frozen RTL (commit 69f26cc) from the
clock tree to the merged GDS with ``make gds-tile`` at 8 threads, on the
slice of run R5 and the flow of commit cfd9b6b. The stages up to placement
repair are T39's, unchanged. It was made so that the top's registers that
meet the slices and the slices' registers at their pins are clocked
together at both corners, which T39 did not do.

Cause
-----

Flat timing of T39 on R5 (the project's flat timing check, both levels'
extracted parasitics) put the slices' registers at their pins 58.3 ps
(slow) and 55.9 ps (fast) behind the top's registers at the slices' pins.
At the fast corner the broadcast and settings pins of two slices changed
before the slice's mean register arrival, where the slice's constraints
assume 30 ps after it::

   fault: func fast: g_slice[4].u_slice/bc_data[67] changes -9.8 ps after
     g_slice[4].u_slice's mean register arrival, short of the slice's budget of 30 ps
   fault: func fast: g_slice[0].u_slice/bc_keep[19] changes -4.8 ps after
     g_slice[0].u_slice's mean register arrival, short of the slice's budget of 30 ps

Walking the clock paths stage by stage at both corners, with each pin's
arrival, split every path into cell delay, which scales with the corner,
and wire delay, which does not:

.. list-table::
   :header-rows: 1

   * - Path, T39 on R5
     - Wire, slow / fast (ps)
     - Cells, slow / fast (ps)
   * - core clock port to a top register at a slice's pins
     - 80 / 76
     - 480 / 230
   * - core clock port to slice 2's clock pin
     - 43 / 38
     - 213 / 103
   * - slice 2's clock pin to a register at its pins
     - 84 / 84
     - 282 / 138

The tree builder balances the top's registers against the slice's
insertion delay from its view, and the two paths meet at one corner only if
they scale alike. The slices' side holds about 47 ps more wire, so with
cells that slow down about 2.0 times (the RVT buffers of both trees) no
choice of delay at the slice's pin can put the two together at both
corners: the BUFx4 that T39 put in front of each slice's clock pin added
40 ps (slow) and 20 ps (fast) to a gap that was already there. The kit's
LVT buffers slow down about 1.75 times (BUFx12f, 26.9 against 15.8 ps at
an input slew of 10 ps and 23 fF), close to what the slices' paths do as a
whole.

Fix
---

The tile's clock script builds the top's tree from LVT buffers
(BUFx12f_ASAP7_75t_L at the root, BUFx4, BUFx8 and BUFx12f of the same
flavour elsewhere) and no longer puts a delay buffer at each slice. The
slices' clock pins stay sinks of the tree, each behind a leaf buffer of its
own that the builder places at the pin.

A first try at this (in a scratch copy, at 4 threads) stopped in the hold
ECO: its slew step put a buffer in front of a register's own output pin,
which came within the margin of its slew limit::

   [ERROR RSZ-3006] insertBufferBeforeLoads: Failed to insert buffer before
     loads for net _06433_: g_slice\[3\].u_node.out_data\[70\]$_DFF_P_/QN is no load

The slew step now buffers load pins only, and leaves a driver's pin to its
first round, which upsizes the driver. A second scratch copy that kept the
RVT tree and only dropped the delay buffers stopped at global routing with
34 edges over their tracks, so its arrivals were not measured. T40 in the
main working copy came out byte-equal to the first scratch copy (DEF and
netlist) at 8 threads.

Clocks of the two levels
------------------------

Mean clock arrivals, from the flat timing check in the functional mode
(R5 inside both runs):

.. list-table::
   :header-rows: 1

   * - Corner, run
     - Top's registers
     - Top's registers at the slices' pins
     - Slices' registers
     - Slices' registers at their pins
     - Gap at the pins
     - Earliest bc_*/cfg_* change
   * - slow, T39
     - 563.8 ps
     - 565.8 ps
     - 612.6 ps
     - 624.1 ps
     - +58.3 ps
     - 
   * - slow, T40
     - 539.9 ps
     - 539.5 ps
     - 540.0 ps
     - 551.5 ps
     - +12.0 ps
     - 
   * - fast, T39
     - 306.9 ps
     - 308.4 ps
     - 351.3 ps
     - 364.3 ps
     - +55.9 ps
     - -9.8 ps (slice 4)
   * - fast, T40
     - 330.9 ps
     - 331.0 ps
     - 325.0 ps
     - 337.9 ps
     - +6.9 ps
     - +35.0 ps (slice 4)

The earliest change counts from the slice's own mean register arrival, and
the slice's constraints assume at least 30 ps. Each slice alone, in T40:

.. list-table::
   :header-rows: 1

   * - Slice
     - Clock pin, slow / fast
     - Registers at its pins, slow / fast
     - Gap, slow / fast
     - Earliest bc_*/cfg_* change, fast
   * - 0
     - 185.4 / 113.9
     - 546.0 / 331.7
     - +6.5 / +0.7
     - +39.3
   * - 1
     - 197.9 / 126.9
     - 556.2 / 343.7
     - +16.7 / +12.7
     - +76.5
   * - 2
     - 187.9 / 114.1
     - 549.2 / 332.3
     - +9.7 / +1.3
     - +143.7
   * - 3
     - 200.1 / 128.9
     - 558.6 / 345.9
     - +19.1 / +14.9
     - +150.5
   * - 4
     - 191.1 / 119.2
     - 552.4 / 337.5
     - +12.9 / +6.5
     - +35.0
   * - 5
     - 188.0 / 119.1
     - 546.7 / 336.3
     - +7.2 / +5.3
     - +64.4

Slices 1 and 3 hang on the tree's east branch, whose buffer at the second
level switches 16 ps (slow) later than the west one's, and their registers
at the pins lie 16.7 and 19.1 ps behind the top's at the slow corner; the
other four lie within 13 ps at both corners.

Hold cells and timing
---------------------

The top's hold cells (instances named ``hold<n>``) by the class of path
they sit on, from the flat timing check at the fast corner:

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Scan
     - Into slices
     - Out of slices
     - Top to top
   * - T39
     - 2,854
     - 1,504
     - 0
     - 0
     - 1,350
   * - T40
     - 5,104
     - 1,701
     - 0
     - 0
     - 3,403

No hold cell of either run sits on a path into or out of a slice. T40 has
2,250 more, 1,834 of them on paths that end inside the egress nodes next
to the slices. They come from the global-route stage: on its first routes
its estimate read hold at the fast corner 26.0 ps short over 672 ends,
most of them skid registers of the egress nodes fed by the same node's
registers, and the repair put in 1,776 delay cells::

   fast  setup_wns_ps 207.1 setup_tns_ps 0.0 hold_wns_ps -26.0 hold_tns_ps -5514.6
   [INFO RSZ-0032] Inserted 1776 hold buffers.

After extraction each egress node's registers lie within 7 to 13 ps of
one another at the fast corner, so most of those cells are more than the
routed layout needs. They cost 2.7% of the top's cell area; removing them
needs a hold repair that trusts the global routes' clock wires less, which
was not tried.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, SS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Top cells
     - Cell area (um\ :sup:`2`)
   * - clock tree and repair
     - -18.5
     - -30.9
     - 6.2
     - 45,078
     - 7,010
   * - global route and repair
     - 3.4
     - 0
     - 6.0
     - 49,259
     - 7,608
   * - detailed route, extracted, before the hold ECO
     - 63.6
     - 0
     - -2.8
     - 
     - 
   * - hold and slew ECO, extracted
     - 63.7
     - 0
     - 5.9
     - 49,317
     - 7,614

The global routes left two edges one track over, within the 40 allowed,
and the detailed router and the ECO's router ended with no violations. The
ECO upsized 7 drivers, put in 5 slew buffers and 59 hold cells, and routed
137 nets again.

.. list-table::
   :header-rows: 1

   * - Figure
     - T39
     - T40
   * - tile, flow's timing, extracted: setup (SS) / hold (FF)
     - +43.1 / +6.1 ps
     - +63.7 / +5.9 ps
   * - flat, functional mode: setup (SS) / hold (FF)
     - +36.1 / +6.1 ps
     - +36.1 / +5.8 ps
   * - flat, hold into / out of the slices
     - +7.6 / +67.6 ps
     - +48.1 / +40.1 ps
   * - flat, setup into / out of the slices
     - +73.7 / +57.6 ps
     - +69.8 / +85.9 ps
   * - top's SLVT share of cells, routed
     - 4.9%
     - 6.4%
   * - top's cell area
     - 7,411 um\ :sup:`2`
     - 7,614 um\ :sup:`2`

The flat worst setup path (36.1 ps) lies inside a slice in both runs.
Every other project check passed on T40 as on T39 (record of the project's
checks).

Sign-off
--------

Both levels were built again from commit d98da66 on 2026-12-21 (12:24 to
12:37) after the build area was lost, and came out with R5's and T40's
figures at every stage. ``signoff run signoff/lro_tile.toml --record -j 8``
was first started at 12:37 beside the slice's S9. It was stopped at 14:19,
with DRC running, because its power and IR drop checks had failed to run::

   ERROR power        0 of 1 items passed, 5927 s
           error run: macro.report: there is no file build/signoff/lro_slice/report.json

Both read each slice's power from the slice's own run, which had not ended
yet; a tile's run must therefore start after its slice's run has ended, or
at least reach those checks after it. The run started again at 14:19 ended at 17:12, beside the ECO slice's runs
for most of its time::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   OPEN  drc          3 of 4 items passed, 10326 s
           fail rule/M4.W.3: 7828 of 'M4 vertical width may not be an even
           integer multiple of its minimum width' at (236.47, 229.50) in lro_tile ...
   SIGNOFF OPEN lro_tile (not signed off): 28 passed; open: drc; not
   applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.067349 hold_slack_ns=0.004779 power_mw=524.77
   cell_area_um2=7614.2 die_area_um2=3.291e+05

DRC fails on rule M4.W.3 alone, as in T39's runs, and the item is the tool
row of the pending list. The memory pin via check, run on this run's
markers at 17:13, found each of the 7,828 on a memory's M4 power pin inside
a slice (7,600 in T39's runs; the deck samples other windows of a changed
layout). Every other check passed, the outline of RTL freeze among the
goals (329,105 um\ :sup:`2` at most).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - T39 (run of 07:48)
     - T40 (run of 14:19)
   * - setup, worst of modes and corners
     - +50.3 ps
     - +67.3 ps
   * - hold, worst of modes and corners
     - +2.7 ps
     - +4.8 ps
   * - port skew, core clock, slow corner
     - 31.0 ps
     - 14.7 ps
   * - IR drop VDD, VSS
     - 0.81%, 0.86%
     - 0.81%, 0.86%
   * - power (workload, typical corner)
     -
     - 524.8 mW
   * - M4.W.3 markers
     - 7,600
     - 7,828

The tile's port skew fell from 31.0 to 14.7 ps with the LVT tree. Sign-off
times the top against the slices' views, so these figures leave out the
paths inside the slices. The flat timing check covers those, with the
results given above (+36.1 ps setup and +5.8 ps hold in the functional
mode).
