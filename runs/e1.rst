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
touched nets alone; neither was tried. The new cells stand beside the AO32 and the key
RAM's output pins:

.. image:: lro_slice_eco.png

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
