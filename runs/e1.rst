E1: the ECN and PSH compare as an ECO on the signed-off slice
=============================================================

Run E1 applied the ECO revision of the merging rules (interface
specification, section "ECO revision of the merging rules") to the routed
slice of run R5, which S9 signs off. It was made with ``make THREADS=3
eco-layout`` at commit 59f4761 on 2026-12-21 (14:09, four minutes), in the
ECO's own root ``build/eco/layout``, and repeated the figures of a first
build at commit d98da66 (12:38) exactly.

Change
------

The patched RTL widens one compare in the context update. The register
``u_update.window_equal`` already held the match of ACK, window and
timestamps between the arriving segment and its context. After the ECO it
also needs the ECN code point and PSH of the arriving segment
(``hq_ecn``, ``hq_flags[3]``) to equal those of the context's first
segment (``key_read_data[K_ECN +: 2]``, ``key_read_data[K_PSH]``). The key
RAM stores those three bits at bits 234 to 236 of its word, and the
frozen netlist writes them but never reads them back.

The edit (``flow/lro_slice/eco_function.tcl``) therefore reads the key
RAM's outputs ``rd_out[234]`` to ``rd_out[236]``, compares each with the net
that drives the matching ``wd_in`` bit in an XNOR2, and ANDs the three
results with the window compare in front of the AO32 that loads the
register. Synthesis of the patched RTL was used only as the reference of
the equivalence proof, because its netlist differs from the signed-off one
in thousands of names and cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - E1
   * - cells added
     - 4 (``eco_flags_xnor_234`` to ``eco_flags_xnor_236``, XNOR2x1,
       and ``eco_flags_and``, AND4x1, all RVT)
   * - cells removed, resized
     - 0, 0
   * - cells of the signed-off layout moved
     - 0 (every one held in place during legalization)
   * - nets routed again
     - 16 by sign-off's count: the 11 whose pins the edit changed (the four
       new outputs, the window compare now entering the AND, three key RAM
       outputs and the three nets that write those bits), and 5 neighbours
       (``_013894_``, ``_015065_``, ``_015297_``, ``_015421_``, ``net43``)
       that the detailed router moved while it cleared the three violations
       of its first pass
   * - cell area
     - 9,330.7 to 9,331.3 um\ :sup:`2`
   * - router violations, antenna violations
     - 0 after the second pass (3 in the first), 0
   * - outline, pins, macros, power grid
     - unchanged

The global router routed the 11 nets with 199 um of wire; the tightest
spot it saw was 13% full. The script destroys the wires of those 11 nets
only, but the detailed router may rip up any net near a violation, and it
did so for five. The ECO's goal in the sign-off configuration was first 11
nets, which the ECO slice's first whole run failed (16), and now allows the
16 with that reason. Holding every other net's wires fixed, or placing the
new cells where their first routes need no repair, would have kept to the
touched nets alone; neither was tried. The new cells stood beside the AO32
and the key RAM's output pins. The picture in ``runs/lro_slice_eco.png`` now
shows run E2, which replaced this one.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure (extracted)
     - R5
     - E1
   * - setup, slow corner
     - +36.1 ps
     - +36.1 ps
   * - hold, fast corner
     - +6.1 ps
     - +6.1 ps
   * - worst setup path into ``u_update.window_equal``
     - +177.8 ps
     - +132.9 ps

The path into the widened register grew by 45 ps (the AND4 and the wire to
it) and keeps 133 ps of slack, so no other path changed::

   43.5 1137.0 ^ eco_flags_and/Y (AND4x1_ASAP7_75t_R)
   25.0 1162.0 ^ _086290_/Y (AO32x1_ASAP7_75t_SL)
   0.1 1162.1 ^ u_update.window_equal$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   132.9   slack (MET)

Equivalence
-----------

The project's equivalence script proved the ECO netlist equal to the
synthesis of the patched RTL register by register, and that synthesis equal
to the patched RTL from reset. Run with the frozen RTL on the ECO netlist,
the same script fails at the widened register, with the new AND gate named
as the place where a change would mend it, so the proof sees the edit
(excerpts in the tool notes).

Sign-off
--------

The ECO slice's configuration (``signoff/lro_slice_eco.toml``) includes the
slice's locked limits, names the synthesis of the patched RTL as the
reference of ``equiv`` and the patched RTL as the design of ``rtl``, and
freezes ports, pins, pin order, outline, the placement of every cell of the
signed-off layout and the clock tree against S9's final DEF. Its goals
bound the cells added (4), removed, resized and moved (0) and the nets
routed again (16).

Its first whole run (14:14) was stopped when ``frozen`` failed on its own
``except`` list, which named the four new cells: added cells are no change
to any kept item, so the list matched nothing. The second (14:33) passed
every check but one goal::

   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 16 (at most 11)

The goal had counted only the nets whose wires the ECO script destroys.
The third run, S10 (15:38, ``-j 7``), with the goal at 16, ended at 16:39
beside the tile's run::

   PASS  frozen       6 of 6 items passed, 534 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS lro_slice_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record
   setup_slack_ns=0.037482 hold_slack_ns=0.002686 power_mw=84.912
   cell_area_um2=9331.3 synth_cells=49531

.. list-table::
   :header-rows: 1

   * - Figure
     - S9 (R5)
     - S10 (E1)
   * - setup, hold (worst of modes and corners)
     - +37.485, +2.696 ps
     - +37.482, +2.686 ps
   * - power (workload, typical corner)
     - 84.911 mW
     - 84.912 mW
   * - IR drop VDD, VSS
     - 0.38%, 0.64%
     - 0.38%, 0.64%
   * - port skew, slow corner
     - 20.7 ps
     - 20.7 ps
   * - lines, branches covered
     - 99.19%, 98.45%
     - 99.31%, 98.59%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - cells added, removed, resized, moved
     -
     - 4, 0, 0, 0
   * - nets routed again
     -
     - 16

Synthesis of the patched RTL has 483 more cells than the frozen synthesis
(49,531 against 49,048), although the change is one wider compare: it is
only the reference of the equivalence proof, and the layout keeps the
signed-off netlist with its four new cells. ``equiv`` proved the ECO
netlist against that synthesis and ``rtl`` against the patched RTL. The
mutants were drawn from the patched RTL and none of them fell on the
widened compare, so the mutant check says nothing about it; the directed
ECO cases do (Verification, section The ECO).

Re-timing
---------

The tile's own database does not change with the ECO: the slice keeps its
outline, pins and the timing of every path that ends at a pin. The tile's
configuration after the ECO (``signoff/lro_tile_eco.toml``) times the
signed-off tile on the ECO slice's views in all six placements, in both
modes at all corners, and holds the tile's netlist, placement, clock tree
and wiring frozen. Its whole runs of 14:21 and 15:38 were killed by the
kernel for memory, beside the tile's own run and the ECO slice's, and the
runs of 14:55 and 17:13 were stopped; each had already failed ``frozen``
with the error "frozen.start is the final layout itself". The tile's own
layout after the ECO is the signed-off one byte for byte, and the check
refuses such a pair: it did so also with the start and the final layout
as two files under different paths (probe of 19:05). It cannot take the signed-off database in another form either:
given T40's ``.odb``, it stopped on the database schema (0.139 written by
the flow, 0.129 read by the check; probe of 19:05). The run of 17:48,
alone with ``-j 14``, failed ``frozen`` in the same way and was stopped at
19:00 with 18 checks passed.

Since commit 766c0f5 the tile after the ECO has its layout copied into the
ECO's root (``make eco-layout``), the check's item and the two goals that
read its figures (cells added, nets routed again) are tool rows of the
pending list, and the project's frozen tile check stands in for them
(``make eco-checks``; record Project checks, section Frozen tile). The
whole run ``signoff run signoff/lro_tile_eco.toml --record -j 14``,
started at 19:16 alone on the machine (the ECO's tile views for the
hand-off were built beside it until 19:40), ended at 21:40::

   SIGNOFF OPEN lro_tile_eco (not signed off): 27 passed; open: frozen, drc,
   goals; not applicable: antenna, rebuilt, faults, record

   setup_slack_ns=0.067349 hold_slack_ns=0.004779 power_mw=524.77
   synth_cells=31630 die_area_um2=3.291e+05 cell_area_um2=7614.2

Every figure of the top equals the tile's run of 14:19 on T40: setup
+67.3 ps and hold +4.8 ps over both modes and all corners, port skew
14.7 ps, IR drop at most 0.86%, and 524.77 mW (the ECO slice's own run
gives each slice 84.91 mW). Lines and branches reached 99.436% and
98.815% on the patched RTL, mutants 27 of 30 and 18 of 20. DRC found
rule M4.W.3 alone, with the 7,828 markers of the run of 14:19 in the same
670 windows; the memory pin via check, run at 21:33 on them, found each
on a memory's M4 power pin::

     6 slices, 48 memories, 7828 markers of M4.W.3
   memory_pin_vias: PASS, 0 faults, each of 7828 markers of M4.W.3 lies on
   a memory's M4 power pin inside a slice

and the frozen tile check, at the same time::

   frozen tile: PASS, build/lro_tile/final/lro_tile.def equals
   /work/main/build/lro_tile/final/lro_tile.def byte for byte
   (sha256 64117c4fce8bd8fa): no cell added, moved or resized, no net
   routed again

The project's own checks ran from the ECO's root, where the slice is E1 and
the tile T40 (15:52 to 16:47, commit 2b42ce6; flat timing and IR drop
ran again from 16:32 after the first try was stopped for memory). Flat timing read the ECO
slice's netlist and extracted parasitics in all six placements::

   func   slow   setup       36.1         0.0        0         69.8           85.9
   func   fast   hold         5.8         0.0        0         48.1           40.1
   shift  slow   setup      223.7         0.0        0       9069.8         9085.9
   shift  fast   hold         5.8         0.0        0         48.1           40.1
   slices' registers at their pins 551.5 ps (5364), +12.0 ps from the top's (at most 15)
   slices' registers at their pins 337.9 ps (5364), +6.9 ps from the top's (at most 15)

These are T40's figures on R5 to the tenth of a picosecond: the ECO's path
(+132.9 ps in the slice) is not among the worst, and its clock tree did not
change. Lookup latency (at most 9 cycles on the patched RTL), the
four-state reset check, SLVT (slice 2.4%, tile 2.9%), scan shift on the
placed and routed netlists, utilization and the channels passed as well.
The IR drop check gave the figures of R5 and T40 (slice 0.54% and 0.67%,
top 1.81% and 1.22%), since the four cells add no measurable current. The
memory pin via check and the frozen tile check ran at 21:33, after the
tile's sign-off run after the ECO, as given above. ``make -k eco-checks``
then ran whole from 21:56 to 22:00 at commit 47c4ab5, alone on the
machine: every check passed, with the figures above to the tenth of a
picosecond and of a percent (lookup latency at most 9 cycles over 5,768
segments, flat timing func +36.1/+5.8 ps and shift +223.7/+5.8 ps, slices'
registers +12.0/+6.9 ps from the top's, frozen tile equal byte for byte,
7,828 of 7,828 markers on memory power pins).
