T39: the tile on slice R5, with its chain ends, output buffers and long nets mended
===================================================================================

Run T39 took the six-slice tile of the frozen RTL (commit 69f26cc) from
synthesis to the merged GDS with ``make gds-tile`` at 8 threads, on the
slice of run R5 and the flow of commit 9c67c34. It took about nine
minutes. It was made to close the two checks that the tile's sign-off of
00:22 failed on T37, electrical and crossings, and to take R5's views.
(T38 was the earlier rerun with the chain fix alone, which stopped at
global routing; see the record of T37.)

What changed
------------

Crossings. The tile's scan settings keep a synchronizer's first stage off
the end of a chain by a name pattern, and the pattern never matched,
because the database keeps an instance name's brackets escaped with a
backslash. The pattern now matches the escaped name, in the tile's own
settings, so the slice's flow is untouched. In T39 the core chains are
3,524, 3,524 and 3,525 flip-flops long and the fabric chain 414.

Electrical, port buffers. Every output that logic drives now gets a BUFx2
at its port after global placement, as every input already does at the
placement repair. Seven outputs got one, the seven core valids and readies
that the reset pin gates (``s_axis_tready``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``m_axi_bready``, ``buf_req_valid``, ``buf_rsp_ready``,
``cpl_valid``), which leave AND and NOR gates; sign-off had counted six.

Electrical, slew. The global-route stage of the tile skips the slew repair,
because the router's repair buffers every net over a slice (run T28). On
T37's layout the long nets it leaves had 15 pins over the 320 ps limit at
the slow corner in the flow's own timing, the worst 488 ps. The ECO stage
now upsizes the driver of each net whose load pin comes within 30 ps of its
limit to the largest buffer of its flavour, and where the wire itself is too
slow for that, puts a BUFx12f halfway between the driver and the pins. A
trial on T37's layout upsized 17 drivers and put in 9 buffers. In T39 the
ECO upsized no driver and put buffers on three nets (into ``rebuffer9222``,
``rebuffer8890`` and ``rebuffer5460``). After routing, the flow's timing reads no pin within
31.9 ps of its slew limit.

Tile flow
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, SS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Top cells
     - Cell area (um\ :sup:`2`)
   * - placement
     - 85.4
     - 0
     - -7.6, ideal clock
     - 42,726
     - 6,799
   * - placement repair
     - 85.4
     - 0
     - 1.5, ideal clock
     - 43,165
     - 6,830
   * - clock tree and repair
     - -2.2
     - -2.2
     - 4.4
     - 44,651
     - 6,966
   * - global route and repair
     - 33.9
     - 0
     - 6.2
     - 45,117
     - 7,393
   * - detailed route, extracted, before the hold ECO
     - 43.1
     - 0
     - -10.1
     - 
     - 
   * - hold and slew ECO, extracted
     - 43.1
     - 0
     - 6.1
     - 45,414
     - 7,411

The die is 492.48 x 668.26 um, as in T37. The global routes left two edges
one track over, within the 40 allowed, and the detailed router and the
ECO's router ended with no violations. The ECO added 299 cells and routed
598 nets again.

Clocks of the two levels
------------------------

Flat timing of T39 with R5 (the project's check, slow and fast corners,
both levels' extracted parasitics) puts the top's registers ahead of the
slices':

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean
     - Slices' registers, mean
     - Slices' port registers, mean
   * - slow, T39 on R5
     - 563.8 ps
     - 612.6 ps
     - 625.2 ps
   * - fast, T39 on R5
     - 306.9 ps
     - 351.3 ps
     - 365.5 ps
   * - slow, T37 on R4
     - 624.7 ps
     - 635.0 ps
     - 661.8 ps
   * - fast, T37 on R4
     - 349.9 ps
     - 356.4 ps
     - 368.3 ps

The tree builder balances the top's registers against the slices'
insertion delay as their views give it, and R5's views give less than R4's
(the slow view's clock-tree paths run from 219.8 to 374.4 ps, against 242.6
to 444.6), so the top's registers moved about 60 ps earlier while the
slices' registers moved by far less. The BUFx4 in front of each slice's
clock pin, meant to bring the two together, now adds to the gap (40 ps slow,
20 ps fast). Sign-off times the top against the slices' views, which carry
their insertion, and the paths across the slice pins keep their margins in
flat timing: at least 7.6 ps of hold into the slices and 67.6 ps out, and
73.7 ps of setup into them and 57.6 ps out. The gap is listed among the
weaknesses; mending it means moving where each slice joins the top's tree.

With the reference of the tile's port budgets taken among all registers of
the flat design, the slices' registers decided it and the tile's outputs
failed hold by 40.2 ps at 479 endpoints. The check now takes it among the
top's own registers, as sign-off does for a top; see the record of the
project's checks.

Rebuilt, and the tile's whole sign-off runs
-------------------------------------------

T39 was built again with ``make gds-tile`` at 8 threads on 2026-12-21,
after the build area was lost, on the rebuilt R5 (record of run R5). It came
out with T39's figures: setup +43.1 ps, hold +6.1 ps, 7,411.0
um\ :sup:`2`, no router violations, and the same routed picture.

``signoff run signoff/lro_tile.toml --record -j 9``, started at 06:00 in
the main working copy beside the slice's S8, took 88 minutes::

   SIGNOFF FAIL lro_tile (not signed off): 28 passed; failed: drc; not
   applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.050264 hold_slack_ns=0.002747 power_mw=524.41
   cell_area_um2=7411 wire_length_um=1.0768e+06 synth_cells=31630

Every check but DRC passed, among them lock, levels (S8 says PASS on this
GDS and RTL), goals (1,000, 500 and 125 per kcycle), bench, coverage (lines
99.355%, branches 98.717%), mutants (27 of 30, 18 of 20), gate-level
simulation, equivalence, the register comparison, crossings, structure,
electrical, slack (36 items), clocks, IR drop and power::

   clocks port_skew/func/SS/core_clk pass 0.031012 ns (at most 0.05),
     u_ingress.pin_item[396]$_DFF_P_/CLK at 0.5927, mean 0.5617
   clocks slew/func/TT pass 42.496 ps (at most 60)
   ir drop/VDD pass 0.81443 % (at most 2), 5.7 mV at g_slice[3].u_slice
   ir drop/VSS pass 0.86357 % (at most 2), 6.04 mV at g_slice[1].u_slice
   power total pass 524.4 mW on the run test=workload, mode func, corner TT

DRC failed on one rule::

   drc rule/M4.W.3 fail 7600 of 'M4 vertical width may not be an even
     integer multiple of its minimum width' at (236.47, 229.50) in lro_tile,
     (236.68, 229.50) in lro_tile, (236.47, 230.27) in lro_tile and 7597
     more; stock blocks have none
   note: the deck ran on 670 of the die's 3350 windows

Each marker is a vertical edge, 0.096 um long, of the M4 enclosure of one of
the slice's vias from its M5 straps onto a memory's M4 power pin, which
lies on the pin: 7,562 of them of the 0.216 by 0.096 um
``via4_5_216_96_2_1_250_58`` (5,017 in each slice) and 38 of the 0.192 by
0.096 um ``VIA45_1_3_58_58`` on the range RAMs. That was found by matching
the markers against the via shapes in the tile's GDS with KLayout, in a
query run by hand and not kept. The memories have no layout in the kit, so both GDS files hold them as
empty cells. The slice's own run takes such black boxes as their LEF pins
(its note says so), and its window layouts hold the pins' 0.096 um strips
under the enclosures, which then add no edge; it found no M4.W.3 marker. The
tile's run fills no black box inside the hardened slice: its window
layouts hold the enclosures alone, and each of the 7,600 markers in its
list lies on a memory's power pin (the project's memory pin via check). Naming the memories' LEF files in the tile's
configuration changed nothing: a DRC-only run with them (07:23, stopped
once its window layouts were seen to be equal to the run's) cut the same
layouts. The item stands in ``signoff/pending`` as a tool row, and the
project's memory pin via check stands in for it (record of the project's
checks). Merged with real memory layouts the enclosures lie on the pins;
the Integration notes, section Views, tell the chip's integrator so.

With that row in ``signoff/pending``, the same command started again at
07:48 on the same layouts took 98 minutes beside the local CI run::

   SIGNOFF OPEN lro_tile (not signed off): 28 passed; open: drc; not
   applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.050264 hold_slack_ns=0.002747 power_mw=524.41

Its DRC found the same 7,600 markers of M4.W.3 and nothing else judged.
Every item of its report reads as in the run of 06:00, and every figure
but the register comparison's simulation time (23.9 s against 24.0 s). The memory pin via check,
run on its markers at 09:28, passed: each of the 7,600 lies on a memory's
M4 power pin in one of the six slices.

The deck runs on 670 of the tile's 3,350 windows. A DRC-only run with
another draw (``--only drc --seed 2``, 09:35, 59 minutes) found 6,802
markers of M4.W.3 and nothing else judged, so it ended OPEN under the same
row; the memory pin via check passed on its markers (each on a memory's M4
power pin). Its windows may overlap those of the whole runs.
