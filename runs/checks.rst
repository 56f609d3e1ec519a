Project checks, first runs
==========================

The project's own checks cover the targets that sign-off does not measure.
Each is a make target of ``scripts/checks.mk`` and ends with a PASS or FAIL
line and a matching exit status.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Target
     - Script
     - What it measures
   * - ``check-lookup-latency``
     - ``lookup_latency.py``
     - Cycles from a segment's first beat accepted on ``s_axis_`` to its
       lookup result registered in its slice, on every testbench run
   * - ``check-xcheck``
     - ``xcheck.py``
     - Unknown control outputs of the tile in a four-state simulation after
       reset
   * - ``check-slvt``
     - ``slvt_share.py``
     - SLVT share of the cells of the slice, the top and the tile, as
       synthesized, placed and routed
   * - ``check-scan-shift``
     - ``scan_shift.py``
     - Scan shift through every chain of the placed slice and tile
   * - ``check-utilization``
     - ``utilization.py``
     - The placed slice's utilization, with the floorplan check's figure,
       and the final layout's utilization and die
   * - ``check-channels``
     - ``check_floorplan.py --channels``
     - The slices' rows and the plain channels between them in the routed
       tile
   * - ``check-flat-timing``
     - ``flat_timing.py``
     - Setup and hold of the routed tile with the slices' gates and both
       levels' extracted parasitics
   * - ``check-ir-drop``
     - ``ir_drop.py``, ``power_sources.py``
     - Static drop inside the slice and from the tile's bumps to the slices

Results
-------

The simulations were run on clean exports of commits 3615e87 and 43f37f1,
which gave the same figures. The netlist checks read the slice placed at
16:10 from the slice RTL of 3615e87 and the tile placed at 16:05 from a
working tree, both in ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Check
     - Figure
     - Limit
     - Result
   * - Lookup latency
     - 8 to 9 cycles at low load, 26 in steady state on one slice, 413 at
       most (run ``backpressure``)
     - 10 cycles
     - FAIL
   * - Four-state reset
     - ``m_axi_wlast`` unknown in 294 cycles, from cycle 4 to 297
     - none unknown
     - FAIL
   * - SLVT share, placed
     - slice 1.6%, top 13.9%, tile 3.0% (492,314 cells)
     - 25%
     - PASS
   * - SLVT share, synthesized
     - slice 1.7%, top 4.5%, tile 2.0% (436,361 cells)
     - 25%
     - PASS
   * - Scan shift
     - slice 2 chains of 6,582; tile 20 chains holding 118,304 flip-flops
     - every chain shifts
     - PASS
   * - Utilization
     - 54.0% (8,952 um\ :sup:`2` over 16,566 um\ :sup:`2`)
     - 54% within 1 point
     - PASS

The checks added since then, and the SLVT and utilization checks again,
read the routed slice of run R3 (final layout of 18:50, exported by sign-off
S3) and the six-slice tile synthesized at 21:00 and placed at 21:02 from a
working tree, before its clock tree.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Check
     - Figure
     - Limit
     - Result
   * - SLVT share, synthesized
     - slice 1.7%, top 0.2%, tile 1.5% (324,283 cells)
     - 25%
     - PASS
   * - SLVT share, placed
     - slice 2.0%, top 5.5%, tile 2.4% (367,502 cells)
     - 25%
     - PASS
   * - SLVT share, routed
     - slice 2.2% (60,154 cells), tile not routed
     - 25%
     - FAIL
   * - Utilization
     - 54.1% placed (8,934 um\ :sup:`2` over 16,505 um\ :sup:`2`), 57.3%
       in the final layout, die 115.074 x 247.320 um (28,460 um\ :sup:`2`)
       in both
     - 54% within 1 point, placed
     - PASS
   * - Channels
     - 5.886, 6.318 and 9.774 um in the placed tile, routed tile missing
     - under 12 um
     - FAIL
   * - Flat timing
     - tile not routed; the slice alone 31.6 ps setup and 4.6 ps hold
     - 0 ps
     - FAIL
   * - IR drop
     - slice 1.64% VDD and 3.39% VSS, top 11.46% VDD and 7.49% VSS
     - 1.0% and 2.0%
     - FAIL

Lookup latency
--------------

The latency check builds the testbench with a probe bound into ``lro_tile``.
Frames keep their order from the ingress pins to the slices' pin registers,
so the probe gives each first beat at a slice the oldest first beat taken at
the ingress, and matches the slice's lookup result to it by header queue
entry. The bench is built in two states, as sign-off runs it, because the
four-state run ends in errors from the egress nodes' assertions in the first
cycle, while their reset is still unknown. The distribution over the ten
runs at 43f37f1::

   run              segments median   p99   max  over
   workload             1428      9    58   122   412
   core_reset             64      8     9     9     0
   fabric_reset           91      9     9     9     0
   collide_ooo           100      9    38    38     6
   timeouts              100      8     9     9     0
   limits                366     26    58    63   254
   buffers               198      8    33   142     7
   backpressure          132      9   413   413     6
   counterexamples       91      9   146   146    19
   mixed                150      8   149   278     2
   lookup_latency: FAIL, maximum 413 cycles over 2720 segments in 10 runs, limit 10

In the ``workload`` run the mixed line-rate part and the 64-byte frames over
every slice stay at 8 and 9 cycles. Once every flow maps to slice 3, the
latency rises to 26 cycles in steady state and 122 at the start of that part.
The lookup itself still takes the same time. The delay is spent before the
slice, because frames that the ingress has already accepted wait in the
ingress and the station while their slice has no header credit. The same
wait under slow completions gives the 413 cycles of ``backpressure``. Only
the top can mend this, by taking no frame at the ingress that its slice
cannot start. The ``limits`` and ``mixed`` runs also failed their own
testbench checks at both commits, and the latency check counts such a run
as failed.

Four-state reset
----------------

``m_axi_wlast`` comes from a data register of the AXI write stage that
loads whatever the egress root offers in every cycle that the W channel is
open, and the root's data is unknown until its first item. It stays unknown
until the first W beat, so the check fails. In a scratch export with the RTL
of 3615e87 and ``m_axi_wlast`` reset and loaded only with a beat, the check
passed::

   3590 core cycles and 1434 fabric cycles checked, 39 buffers, 38 bursts and 38 used elements
   xcheck: PASS, 0 faults

Every other output was known from the fourth cycle of each reset on,
through a core reset alone in mid-traffic and a fabric reset alone.

Planted faults
--------------

Each check was run on a bad input in a scratch copy outside the repository
and failed.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Planted fault
     - Outcome
   * - Lookup latency
     - ``done`` of ``lro_lookup`` tied low, runs ``core_reset``,
       ``fabric_reset`` and ``timeouts``, which pass at 9 cycles untouched
     - FAIL, no segment paired, every segment still waiting for its lookup
   * - Four-state reset
     - The reset of ``s_axis_tready`` removed from the copy with the fixed
       ``m_axi_wlast``, and separately the testbench's summary line renamed
     - FAIL, ``s_axis_tready`` unknown from cycle 4 to 22, and FAIL on the
       missing summary
   * - SLVT share
     - Every RVT inverter and AO32x1 of the placed slice netlist renamed
       to SLVT
     - FAIL, slice 37.0% and tile 34.4%
   * - Scan shift
     - One flip-flop's SI moved to its predecessor's SI net in the placed
       slice netlist
     - FAIL, chain 0 of 6,581 inverted, 13,163 stages against 13,164 flip-flops
   * - Utilization
     - Every INVx1 of the placed DEF turned into an INVx3
     - FAIL, 55.8%

   * - Flat timing
     - The placed six-slice tile, and the same tile with a parasitics file
       that holds none of the top's wires
     - FAIL on the missing parasitics, and FAIL at -8,263.7 ps of setup
       and -1,495.7 ps of hold with the top's clock unbuilt and unwired
   * - IR drop
     - The placed tile with its M9 straps deleted
     - FAIL, no VDD or VSS bump lands on an M9 strap
   * - Channels
     - Slice 1 of the placed tile moved 6.48 um east
     - FAIL, a channel of 12.366 um
   * - SLVT share, routed
     - Every RVT inverter, buffer, delay cell and simple gate of the routed
       slice netlist renamed to SLVT
     - FAIL, slice 72.9%
   * - Utilization, final
     - The routed slice's DEF with its die 1.08 um taller
     - FAIL, the final die differs from the placed one

A missing netlist, DEF or parasitics file also failed each netlist check,
with the missing path named, and so does a report line that the scripts
can't read.

Flat timing
-----------

The flat timing check reads the final netlists of both levels and links the
tile with the slice's gates in every slice instance. It reads the tile's
parasitics, then the slice's once for each instance under that instance's
path, so each net that crosses a slice pin is joined at the pin. The
constraints are the tile's, read in each mode after the parasitics so that
the port budgets refer to the register nearest the mean clock arrival. The
slice's constraints give its memories 10% of derate because their views are
typical only, and the check sets the same derate on the memories inside
the slices. Each mode and corner runs in a session of its own, setup at the
slow corner and hold at the fast one. The check passes when both are at
least 0 ps in both modes, and it lists the worst path into and out of each
slice.

The tile is not routed yet, so the check fails now, with its parasitics
missing. On the slice alone it agrees with sign-off S3 to within 0.7 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slice of run R3, alone
     - Setup, func
     - Hold, func
     - Hold, shift
   * - Sign-off S3's export, its SS and FF parasitics
     - 31.6 ps
     - 4.6 ps
     - 4.6 ps
   * - The flow's final layout and parasitics
     - 29.2 ps
     - 5.3 ps
     - 5.3 ps
   * - Sign-off S3's own report
     - 31.8 ps
     - 5.3 ps
     - 5.3 ps

A development run on the six-slice tile placed at 21:02 (a working tree,
before its clock tree and routing), with a parasitics file that holds none
of the top's wires, linked the six slices, read their parasitics, timed both
corners in 1.5 minutes at two threads each, and reported the paths across
every slice pin. Its figures mean nothing while the top has no clock tree.
Once the top's nets were given a wire, the slice's side of each crossing
net was joined to the driver in the top, as the router's warning counts
showed.

Static IR drop
--------------

The drop is split as the plan splits it. The slice's analysis feeds its VDD
and VSS where the tile's M7 straps cross its M6 pins, which is where the top
delivers the current, every 5.4 um along each pin. The slice's share thus
runs from its pins to its cells. The top's analysis feeds the tile at its
bumps (see the floorplan document) and draws each slice's whole power as a
load at its M6 pins. Both run at the typical corner, 0.70 V, against 1.0%
(7 mV) for the slice and 2.0% (14 mV) for the top.

The layer and via resistances are the platform's RC settings, with M8 and
M9 at 0.01 kohm/um, and they give the same sheet resistances as sign-off's
analysis log (1.268 ohm a square on M1, 0.463 on M5, 0.380 on M6, 0.401 on
M7 and 0.4 on M8 and M9, 8.2 ohm a V6 cut). The platform's extraction rules
give M1 to M4 less (0.56 ohm a square on M1), so the rails are on the safe
side in both.

Sign-off's power run on the routed slice of run R3 (``--only power,ir``)
gave the power. Its workload drew 84.9 mW, of which 66.0 mW is in the
memories, because sign-off adds the specification's 38 mW to their own
Liberty power (5.5 mW for a range RAM, 2.8 mW for the others). The check now
draws the memories the same way. Its cells draw 22.4 mW with every data net
idle, more than the workload's 18.9 mW, since the check's clocks run at
every register while the workload's clock gates stop most of them. So the
check adds no data activity, and its slice draws 88.3 mW, 4% above
sign-off. The assumed 20% activity had given 74.1 mW with the memories at
38 mW.

With the same slice, power and pins, sign-off read 1.51% on VDD (10.6 mV)
and 1.48% on VSS (10.3 mV), both at the range RAMs, and the check reads
3.02% and 5.39%, also at the range RAMs. At the cells the two agree within
0.5 mV (2.6 and 3.1 mV). At the memories the check is the more severe by
two to four times. We have not found the whole cause: the check's own
script read 17.4 mV at ``u_range_ram_0`` when run in OpenROAD, so the solver
accounts for part of it. The check is kept as the stricter measure.

At that power, on the routed slice of run R3 and the six-slice tile placed
at 21:02, each with its grid rebuilt by the present scripts, and on the
same two layouts as they were:

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 16 10 36

   * - Level
     - Net
     - Before
     - After
     - Share
     - Worst place after
   * - Slice
     - VDD
     - 4.57%
     - 0.45%
     - 1.0%
     - ``clkbuf_leaf_6_core_clk`` (32.7, 211.4)
   * - Slice
     - VSS
     - 9.59%
     - 0.67%
     - 1.0%
     - ``u_range_ram_1``
   * - Top
     - VDD
     - 13.66%
     - 1.43%
     - 2.0%
     - ``u_ingress.u_hash_gate`` (15.4, 285.4)
   * - Top
     - VSS
     - 8.92%
     - 1.31%
     - 2.0%
     - ``u_cpl.g_entry[4].u_gate`` (240.7, 279.2)

The slice draws 88.3 mW and the tile 544.0 mW. From the bumps to the
slice's worst cell the drop is 1.87% on VDD and 1.98% on VSS, against 3%.
Before, the range RAMs took their current through one or two M5 straps and
the slice pins were fed every 21.6 um at places that differed from one
placement to the next. The top's M8 straps lay over every second slice
strap, so half the slice current ran 10.8 um along 0.288 um M7 straps. The
M9 straps were single and 1.6 um wide, and the bump rows alternated nets,
so the last VDD row lay 84.5 um below the upper edge. The floorplan document gives the new grid and its sizes. The
slice of run R3 with the present tile fails at 3.23% and 5.67%, and a tile
with the old single M9 straps fails in the bump script, where no bump finds
a bundle.

Not checked: the new grid on a routed slice or tile, its DRC (the V6 and V8
cut spacing, the bundles' 2.2 um gaps) and the top's cells after the clock
tree. The top's worst cells are clock gates in the spine, which the clock
tree will unload, and its figures rest on the slice's calibration, since the
tile has no power run of its own.

Channels
--------

The channel check reads only the die and the placed components of a tile
DEF, so it takes a routed layout as readily as a placed one. On the
six-slice tile placed at 21:02 it found channels of 5.886, 6.318 and
9.774 um, all under 12 um. The routed tile is not there yet, so
``check-channels`` fails now on its missing DEF.

At RTL freeze
-------------

Every check ran with ``make -k checks`` at 00:22 on the RTL of commit
69f26cc and the routed layouts of runs R4 and T37 in ``build/``, and the
scan shift again at 00:40 with the absent slices' chains held low.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Check
     - Figure
     - Limit
     - Result
   * - Lookup latency
     - 8 to 9 cycles over 5,768 keyed segments of all ten runs
     - 10 cycles
     - PASS
   * - Four-state reset
     - no control output unknown after reset
     - none unknown
     - PASS
   * - SLVT share, synthesized
     - slice 1.8%, top 0.3%, tile 1.6% (325,936 cells)
     - 25%
     - PASS
   * - SLVT share, routed
     - slice 1.9% (58,390 cells), top 6.1% (46,016), tile 2.4% (396,356)
     - 25%
     - PASS
   * - Scan shift
     - slice 2 chains of 6,587; tile 16 chains holding 90,031 flip-flops,
       the four bits of the absent slices held low; placed and routed
       netlists alike
     - every chain shifts
     - PASS
   * - Utilization
     - 54.2% placed, 56.8% final, die 115.074 x 247.860 um
       (28,522 um\ :sup:`2`)
     - 54% within 1 point, placed
     - PASS
   * - Channels
     - 5.886, 6.318 and 9.774 um in the routed tile
     - 12 um
     - PASS
   * - Flat timing
     - func: setup 36.5 ps (SS), hold 6.1 ps (FF); shift: setup 152.6 ps,
       hold 6.1 ps; across slice pins at least 45.6 ps of hold in and
       37.3 ps out
     - 0 ps
     - PASS
   * - IR drop, slice
     - VDD 1.01%, VSS 2.00% at 88.4 mW, worst beside the key RAM's corner
       (38.4, 34.0 um)
     - 1.0%
     - FAIL
   * - IR drop, top
     - VDD 1.81%, VSS 1.22% at 549.0 mW with six slices as loads, fed at
       63 bumps a net
     - 2.0%
     - PASS

The slice's own drop fails here while sign-off's analysis of the same
slice, fed over its whole M6 pins, passes. This check feeds the slice only
where the top's M7 straps cross its pins, and it read twice sign-off's
drop on the same layout before the grid was changed, so it stays the
stricter of the two. From the bumps to the slice's worst cell it gives
2.82% on VDD and 3.22% on VSS against the 3.0% in all.

Not checked
-----------

The IR drop check reads no workload activity of its own: it takes the
slice's power from cells at rest plus the memories' powers, which came
within 4% of sign-off's workload power on the slice. The four-state check
and the lookup latency run on the RTL only. Flat timing reads the flow's
own extraction of both levels, not sign-off's.

On R5 and T39
-------------

Every check ran again with ``make -k checks`` at 03:40 on the RTL of commit
69f26cc and the routed layouts of runs R5 and T39 in ``build/``, and flat
timing again at 04:00 with the reference of the top's port budgets taken
among the top's own registers.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Check
     - Figure
     - Limit
     - Result
   * - Lookup latency
     - at most 9 cycles over 5,768 keyed segments of all ten runs
     - 10 cycles
     - PASS
   * - Four-state reset
     - no control output unknown after reset
     - none unknown
     - PASS
   * - SLVT share, synthesized
     - slice 1.8%, top 0.2%, tile 1.6% (325,918 cells)
     - 25%
     - PASS
   * - SLVT share, placed
     - slice 2.8%, top 2.1%, tile 2.7% (369,492 cells)
     - 25%
     - PASS
   * - SLVT share, routed
     - slice 2.4% (57,296 cells), top 4.9% (45,408), tile 2.6% (389,184)
     - 25%
     - PASS
   * - Scan shift
     - slice 2 chains of 6,587; tile 16 chains holding 90,031 flip-flops,
       the core chains 3,524, 3,524 and 3,525 long and the fabric chain
       414; placed and routed netlists alike
     - every chain shifts
     - PASS
   * - Utilization
     - 54.2% placed, 56.3% final, die 115.074 x 247.860 um
       (28,522 um\ :sup:`2`)
     - 54% within 1 point, placed
     - PASS
   * - Channels
     - 5.886, 6.318 and 9.774 um in the routed tile
     - 12 um
     - PASS
   * - Flat timing, reference among all registers (03:40)
     - func: setup 0.8 ps (SS), hold -40.2 ps (FF) at 479 endpoints, all
       at the tile's output ports; shift the same hold
     - 0 ps
     - FAIL
   * - Flat timing, reference among the top's registers (04:00)
     - func: setup 36.1 ps (SS), hold 6.1 ps (FF); shift: setup 219.2 ps,
       hold 6.1 ps; across slice pins at least 7.6 ps of hold in and
       67.6 ps out, 73.7 ps of setup in and 57.6 ps out
     - 0 ps
     - PASS
   * - IR drop, slice
     - VDD 0.54%, VSS 0.67% at 88.4 mW, worst at
       ``memory_clock_buffer_8`` (101.5, 28.4 um) and a filler beside
       ``memory_clock_buffer_1`` (38.4, 80.5 um)
     - 1.0%
     - PASS
   * - IR drop, top
     - VDD 1.81%, VSS 1.22% at 549.0 mW with six slices as loads, fed at
       63 bumps a net; from the bumps to the slice's worst cell 2.35% and
       1.89% against 3.0%
     - 2.0%
     - PASS

The slice's IR drop passes now that no clock buffer stands at the far end
of a rail fed from one side (record of run R5). Sign-off's own analysis of
R5 reads 0.38% and 0.64%.

Flat timing first failed on T39 because the tile's port budgets refer to
the register nearest the mean clock arrival, and read flat that mean is
taken over the slices' 79,092 registers as well as the top's 10,573. In
T39 the top's registers are clocked 44 to 61 ps ahead of the slices' (record
of run T39), so the reference became a register inside slice 4, 96 ps after
the top's port registers at the fast corner, and every output of the
tile's AXI write data missed hold against it. Sign-off times the top with
the slices as timing views and counts only the top's own registers in its
clock latency, so the check now leaves the slices' registers out while it
reads the tile's constraints. The paths inside and across the slices are
timed as before. With the changed check, a scratch copy whose tile
constraints ask 20 ps of hold uncertainty instead of 8 failed at -5.9 ps of
hold at 5,851 endpoints in both modes, as it should; the earlier planted
faults were not run again.

On R5 and T39 as rebuilt
------------------------

After both levels were built again from commit ce231bb (record of run R5),
``make -k -j3 checks`` ran at 06:38 beside the tile's sign-off run. Every
check passed with the figures of the table above: lookup latency at most 9
cycles over 5,768 segments; no control output unknown after reset; SLVT
routed 2.4%, 4.9% and 2.6%; every chain shifts on the placed and routed
netlists; utilization 54.2% placed; channels under 12 um; flat timing func
setup 36.1 ps and hold 6.1 ps, shift setup 219.2 ps and hold 6.1 ps, with
7.6 ps of hold into the slices; IR drop slice 0.54% and 0.67%, top 1.81% and
1.22%. The planted faults were not run again.

On R5 and T40
-------------

The flat timing check now also prints both levels' clock arrivals in the
functional mode and the top's hold cells by the class of path they sit on
(record of run T40). It fails when the slices' registers at their pins lie
more than 15 ps from the top's registers at the slices' pins at either
corner, or when a ``bc_*`` or ``cfg_*`` pin of a slice changes sooner than
30 ps after the slice's mean register arrival at the fast corner, the
budget that the slice's constraints assume. On T39 with R5, the bad input
here, it failed with 15 faults::

   fault: func slow: g_slice[3].u_slice's registers at its pins are clocked
     +70.7 ps from the top's, beyond 15 ps
   fault: func fast: g_slice[4].u_slice/bc_data[67] changes -9.8 ps after
     g_slice[4].u_slice's mean register arrival, short of the slice's budget of 30 ps

(The check was then changed to hold the mean of all slices' registers at
their pins to the 15 ps, and to print each slice's figure beside it; T39
fails that too, by 58.3 and 55.9 ps.) ``make -k`` of every check but the
memory pin via check ran from 11:39 to 11:42 on T40 and R5 in the main working copy,
and each passed: lookup latency at most 9 cycles; no control output
unknown after reset; SLVT routed 2.4%, 6.4% and 2.9%; every chain shifts
on the placed and routed netlists; utilization 54.2% placed; channels
5.886, 6.318 and 9.774 um; flat timing func setup 36.1 ps and hold 5.8 ps,
shift setup 223.7 ps and hold 5.8 ps, 48.1 ps of hold into the slices and
40.1 ps out, the slices' registers at their pins +12.0 ps (slow) and
+6.9 ps (fast) from the top's, the earliest ``bc_*`` change 35.0 ps after
its slice's mean; IR drop slice 0.54% and 0.67%, top 1.81% and 1.22%.

On the rebuilt R5 and T40, and on E1
------------------------------------

After the build area was lost, both levels were built again from commit
d98da66 with the figures of R5 and T40, and the ECO (run E1) was made on
them. ``make -k`` of every check but the memory pin via check ran on R5
and T40 in the main working copy from 16:13 to 16:32 (commit 2b42ce6), and
every one passed with the figures of the run at 11:39: lookup latency at
most 9 cycles over 5,768 segments, no control output unknown after reset,
SLVT routed 2.4% (slice), 6.4% (top) and 2.9% (tile, 393,093 cells), every
chain shifts on the placed and routed netlists, utilization 54.2% placed,
channels 5.886, 6.318 and 9.774 um, flat timing func setup 36.1 ps and
hold 5.8 ps, shift 223.7 and 5.8 ps, both levels' registers at the slices'
pins +12.0 ps (slow) and +6.9 ps (fast) apart, IR drop slice 0.54% and
0.67%, top 1.81% and 1.22%::

   level  net   drop mV  drop %  share %  worst pin
   slice  VDD      3.77    0.54      1.0  memory_clock_buffer_8 at (101.5, 28.4)
   slice  VSS      4.68    0.67      1.0  FILLER_294_691 at (38.4, 80.5)
   tile   VDD     12.70    1.81      2.0  g_slice\[3\].u_slice at (429.9, 128.8)
   tile   VSS      8.56    1.22      2.0  g_slice\[0\].u_slice at (62.7, 128.8)

The same checks ran from the ECO's root on E1 inside T40 (15:52 to 16:47),
with the results given in the record of run E1. The memory pin via check
ran at 17:13 on the markers of the tile's sign-off run of 14:19::

     6 slices, 48 memories, 7828 markers of M4.W.3
   memory_pin_vias: PASS, 0 faults, each of 7828 markers of M4.W.3 lies on
   a memory's M4 power pin inside a slice

After the ECO it needs the markers of the tile's run after the ECO, which
has not ended yet, so it has not run there.

Memory pin vias
---------------

``scripts/memory_pin_vias.py`` (``make check-memory-pin-vias``) stands in
for the tile's sign-off DRC on rule M4.W.3, which that run fails because it
leaves the memories inside the slices without their LEF pins (record of run
T39). It reads the rule's markers from the tile's sign-off run, places every
memory's M4 power pins from the kit's LEF, the slice's final DEF and the
tile's final DEF, and passes only if each marker lies on such a pin. On the
markers of the tile's run of 06:00 (kept beside the build area before the
next run emptied it), at 08:00:

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Input
     - Output
     - Result
   * - the run's 7,600 markers
     - 6 slices, 48 memories; each marker on a memory's M4 power pin
     - PASS
   * - the same, with one marker added at (300.0, 330.0), in the top's
       own area
     - 1 of 7,601 markers not on a memory's power pin
     - FAIL
   * - the same, with one marker added inside a memory between two of its
       pins (236.466, 229.652)
     - 1 of 7,601 markers not on a memory's power pin
     - FAIL
   * - a marker line with three coordinates
     - the line could not be read
     - FAIL
   * - no markers file
     - the file is missing
     - FAIL

Frozen tile
-----------

The frozen tile check, which compared the tile's layout after the ECO with
the signed-off one, has been withdrawn, because the tile after the ECO is
the signed-off tile itself, timed again on the ECO slice's views and
streamed with its layout, and the ECO's frozen check and goals belong to
the slice's ECO configuration.
