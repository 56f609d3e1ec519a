R5: the slice with its memory clocks buffered and its rail ends kept free of clock buffers
==========================================================================================

Run R5 took the slice of the frozen RTL (commit 69f26cc) from the clock
tree to GDS and views with ``make views-slice gds-slice`` at 6 threads. Its
synthesis, floorplan, placement and placement repair are those of run R4:
their inputs did not change, so their stages were not run again. It was
made to close the two checks that sign-off S6 failed on R4, IR drop and
port skew. Sign-off S7 is its whole run.

What changed
------------

Port skew. In R4 the clock-tree stage hung each memory's clock pin straight
on the tree's branch two levels above its nearest leaf. The four payload
memories all landed on one level-3 branch of the north quarter
(``clknet_leaf_11_core_clk``), whose buffer then took 110 ps to drive them
against 58 to 75 ps for the other level-3 buffers. The tree had been
balanced before they were added, so every register under that branch,
which holds the pin band and most of the port registers, came out about
50 ps late. With R4's final layout and parasitics at the slow corner the
port registers lay from 49 ps before to 51 ps after the mean of all
registers. Each memory clock pin now has a BUFx12f of its own on the
branch three levels above its nearest leaf, so the branch sees one buffer
input instead of a memory pin and its wire, and the memory keeps a lead of
about two buffer delays over the registers around it. In the clock-tree
stage's estimate the port registers' spread went from -49/+73 ps (R4) to
-11/+26 ps (R5).

IR drop. S6's worst point, 13 mV on VSS, was a leaf buffer of the tree at
the west end of a row that begins at the key RAM's halo. The rows there
take their supply from the first M5 strap inside them, 4.5 um further
east, through M1 and M2 rails 18 nm wide (about 28 ohm a micron), and the
buffer draws about 100 uA. The neighbouring rails, with no clock buffer at
their ends, read under 1 mV. The clock-tree stage now moves each clock
buffer that stands more than 1 um beyond the last strap of either net in
its row onto that strap before the stage's legalization. In R5 it moved 68
of them, most by 3 to 4.5 um, at the die's west edge and beside the
memories.

Slice flow
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, SS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Cells
     - Cell area (um\ :sup:`2`)
   * - placement (R4's)
     - -91.8
     - -157.5
     - -5.4
     - 54,470
     - 8,977
   * - placement repair (R4's)
     - 47.0
     - 0
     - -3.9
     - 54,590
     - 9,006
   * - clock tree and repair
     - 29.4
     - 0
     - 6.1
     - 57,009
     - 9,312
   * - global route and repair
     - 28.6
     - 0
     - 6.1
     - 57,271
     - 9,329
   * - detailed route, extracted, before the hold ECO
     - 36.1
     - 0
     - -2.8
     - 
     - 
   * - hold ECO, extracted
     - 36.1
     - 0
     - 6.1
     - 57,304
     - 9,331

The global routes left 2 edges one track over, which the detailed router
cleared; it ended with no violations, and so did the ECO's. The final
layout has 1,094 cells fewer than R4's, most of them hold cells that the
better balanced tree no longer needs. Utilization is 54.2% placed and
56.3% final in the same die, 115.074 x 247.860 um.

The views are unchanged in their pins (the LEF is equal to R4's), and their
clock-tree paths are shorter: the slow view's latest register went from
444.6 to 374.4 ps and its earliest from 242.6 to 219.8 ps at the lowest
input slew.

The ECO stage gained a slew repair for the tile after this run. The slice
does not enable it, and the slice's ECO, finishing and views were run again
with it in a scratch copy: the DEF, netlist, parasitics and views came out
byte for byte equal, and the GDS differed only in its time stamps.

Sign-off probe and S7
---------------------

A probe on R5 (``--only ir,clocks,slack,electrical,routing,drc``, 03:13,
40 minutes) passed slack, electrical, routing and DRC, and found nothing
failing in IR drop or port skew: both checks failed only on their rows in
the pending list, which were then removed::

   ir drop/VDD pass 0.38243 % (at most 1), 2.68 mV at memory_clock_buffer_8 (101.466, 28.35)
   ir drop/VSS pass 0.64143 % (at most 1), 4.49 mV at memory_clock_buffer_1 (38.448, 80.46)
   clocks port_skew/func/SS/core_clk pass 0.020675 ns (at most 0.05), u_in.pin_data[105]$_DFF_P_/CLK
     at 0.3881, mean 0.3674; 0 of 895 port registers over

S6 had read 1.05% and 1.86% for IR drop and 51.5 ps of port skew. The worst
VSS point is now a memory's own clock buffer, which stood inside the memory
when the buffers were moved, so the move passed it by, and legalization then
put it at a row's end beside the key RAM. It reads 0.64%, within the 1.0%.

``signoff run signoff/lro_slice.toml --record -j 5`` on R5's layout, started
at 03:44 with the pending list emptied of the slice's rows, took 84
minutes beside other runs::

   SIGNOFF PASS lro_slice: 26 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults, record
   setup_slack_ns=0.037485 hold_slack_ns=0.002696 power_mw=84.911
   cell_area_um2=9330.7 wire_length_um=5.3074e+05

All 26 checks that apply passed, among them the bench (1,000, 500 and 125
per kcycle), coverage, mutants, gate-level simulation, equivalence, the
register comparison, crossings, electrical, all 36 slack items, clocks (port
skew 20.7 ps at the slow corner against 50), IR drop (0.38% and 0.64%),
power, routing, DRC and LVS. The run was made in a second working copy of
the repository, where sign-off found no locked limits beside it, so its
lock check did not apply; the limits files are unchanged from those that
the lock check passed in S6. Its figures went to ``runs/signoff.csv``.

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 on R4
     - S7 on R5
   * - Setup slack
     - 46.0 ps
     - 37.5 ps
   * - Hold slack
     - 5.0 ps
     - 2.7 ps
   * - IR drop, VDD and VSS
     - 1.05%, 1.86% (fail)
     - 0.38%, 0.64%
   * - Port skew, slow corner
     - 51.5 ps (fail)
     - 20.7 ps
   * - Cell area
     - 9,423.8 um\ :sup:`2`
     - 9,330.7 um\ :sup:`2`
   * - Wire length
     - 521,936 um
     - 530,742 um
   * - Power
     - 84.8 mW
     - 84.9 mW

Rebuilt, and sign-off S8
------------------------

The build area holding R5, T39 and S7's reports was lost with the machine
that made them. Both levels were built again from commit ce231bb on
2026-12-21: the slice with ``make THREADS=6 views-slice gds-slice`` from
synthesis (05:51, three minutes), then the tile with ``make gds-tile`` at 8
threads. The slice came out with R5's figures at every stage (placement
-91.8 ps, repair +47.0, clock tree +29.4, global route +28.6 with 2 edges one
track over, final +36.1 ps setup, +6.1 ps hold, 9,330.7 um\ :sup:`2`). A
second build of the slice in a clean clone with the Makefile's 8 threads
gave a final DEF, netlist, LEF and three Liberty views byte for byte equal
to the 6-thread build, so the thread count does not change the slice.

``signoff run signoff/lro_slice.toml --record -j 6`` on the rebuilt R5,
started at 05:59 in the main working copy beside the tile's run, took 38
minutes::

   SIGNOFF PASS lro_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   setup_slack_ns=0.037485 hold_slack_ns=0.002696 power_mw=84.911
   cell_area_um2=9330.7 wire_length_um=5.3074e+05

It is S7 again with the lock check applied: the locked limits were found
beside this copy and its two items passed. Every figure it wrote to
``runs/signoff.csv`` equals S7's, so the file did not change.

The deck runs on a sample of the die's windows, 60 of 300 for the slice. A
DRC-only run with another draw (``--only drc --seed 2``, 09:27, 9 minutes)
passed on its 60 windows, which may overlap those of S8's draw.

Sign-off S9, with the outline as a goal
---------------------------------------

The build area was lost again with its machine, and the slice was built a
third time from commit d98da66 with ``make -j2 THREADS=8 gds-slice
views-slice gds-tile``. Every stage gave R5's figures again (final +36.1 ps
setup, +6.1 ps hold, 9,330.7 um\ :sup:`2`), so the slice's layout is R5's.
``signoff run signoff/lro_slice.toml --record -j 4``, started at 12:37 in
the main working copy beside the tile's run and later beside the ECO
slice's, took 101 minutes on the loaded machine::

   SIGNOFF PASS lro_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   setup_slack_ns=0.037485 hold_slack_ns=0.002696 power_mw=84.911
   cell_area_um2=9330.7 die_area_um2=28522

The locked limits now hold the outline of RTL freeze as a goal on die area,
so goals applies and passes (28,522 against at most 28,523 um\ :sup:`2`).
Every other figure equals S7's and S8's, and ``runs/signoff.csv`` did not
change.
