E2: the ECN, PSH and AE compare as one ECO on the signed-off slice
==================================================================

Run E2 applies the ECO revision of the merging rules (interface
specification, section "ECO revision of the merging rules") with AE in it
to the routed slice of run R5, which S9 signs off. It replaces E1, which
compared ECN and PSH only and left AE unread (design review DR-35). It was
made with ``make eco-layout`` (8 threads) at commit a2d4723 on 2026-12-22,
in the ECO's own root ``build/eco/layout``. The edit itself takes about two
minutes.

Change
------

The patched RTL adds three things to the slice:

* AE of each of the 8 header queue entries (``u_in.g_entry[i].ae``), taken
  at beat 1 from bit 0 of byte 14 + 2 x l3 code of the data beat, on the
  entry's beat-1 clock gate,
* the key word's bit 256 of each of the 64 contexts
  (``u_update.key_ae[c]``), written with the key word and indexed by
  ``seg_ctx_flops``, and its read register (``u_update.key_read_ae``),
  loaded by the segment's own key read,
* the compare of ECN, PSH and AE with the context's first segment in front
  of ``u_update.window_equal``.

The first try kept bit 256 beside the key RAM and read it with every access
of the RAM, the lookup's included. The read then followed the RAM's address
multiplexer, and its 64-way multiplexer missed setup by 277.7 ps at the slow
corner. Reading it with the engine's own index, which is a register, and
only on the engine's read, which is the only one that phase 2 compares, took
that path off the address multiplexer.

Edit
----

``scripts/eco_cones.py`` compares the register names of the patched and
frozen synthesis, finds the 73 new registers and copies each with the
gates in front of it, up to registers, macro pins and ports that both
netlists hold. A signed-off net that would feed three or more new gates
feeds them through one new BUFx2, so that its own load grows by one pin. It
also finds the first gate behind ``key_read_ae`` that every path to
``window_equal`` passes, the AE compare, which the edit taps. The cones hold
524 cells: 73 registers, 421 gates and 30 such buffers.

``flow/lro_slice/eco_function.tcl`` then:

1. opens R5's final database and its extraction, removes the fill and
   starts incremental global routing,
2. adds the cones, and by hand three XNOR2 compares of the key RAM's ECN
   and PSH bits (``rd_out[234]`` to ``[236]``) against the nets that write
   them, an AND4 of those and the AE compare, and an AND2 of that with the
   window compare in front of the register's AO32,
3. places each new cell at the mean of the pins it meets and legalizes with
   every signed-off cell locked,
4. hangs each new register on the leaf of the nearest signed-off register
   with the same clock source (the core clock, or entry i's beat-1 gate), at
   most two new registers on a leaf,
5. gives the next drive strength to any new gate with more than eight
   loads, then runs the design repair, a setup repair with a 60 ps margin
   and a hold repair with a 6 ps margin with every signed-off cell and net
   held and locked, and legalizes again,
6. destroys the wires of every net whose pins changed, routes them and
   checks that no signed-off cell moved,
7. extracts the routed layout, buffers every pin that misses 6 ps of hold at
   the fast corner, and routes the two nets of each such buffer,
8. fills, connects the supplies and writes the database, the change list
   and the timing before and after.

The leaves that took new registers are routed again, which moved some
signed-off scan paths into the beat-1 registers of entry 7 to +1.0 ps of
hold at the fast corner (against +6.1 ps before). Step 7 found 16 such scan
inputs and buffered them.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - E2
   * - cells added
     - 546: the 524 of the cones, 5 of the compare (``eco_flags_xnor_234`` to
       ``_236``, ``eco_flags_all``, ``eco_flags_and``), 1 hold buffer of a
       new path (``hold11080``), 16 hold buffers (``eco_hold_0`` to ``_15``)
   * - cells of the signed-off layout moved, resized, removed
     - 0, 0, 0
   * - nets routed again
     - 667: 546 new nets, 41 clock leaves, 16 scan nets split by a hold
       buffer, 64 signed-off nets that feed new gates
   * - global route
     - 635 nets, 15,628 um, tightest spot 112% of the detailed router's
       capacity in one 2.3 um square, then 32 nets, 96 um
   * - router violations
     - 1,334 in the first pass, 0 at the end; 35 in the first pass of the
       hold buffers' nets, 0 at the end
   * - antenna violations
     - 0
   * - setup, hold (flow's extraction)
     - +36.1 ps (slow), +5.9 ps (fast); R5: +36.1 ps, +6.1 ps
   * - slew, capacitance, fanout
     - no violation
   * - cell area
     - 9,392.9 um\ :sup:`2`
   * - outline, pins, macros, power grid, clock tree buffers
     - unchanged

From ``corners_before.txt`` and ``corners.txt``::

   before  slow  setup_wns_ps 36.1 setup_tns_ps 0.0 hold_wns_ps 10.5 hold_tns_ps 0.0
   before  fast  setup_wns_ps 205.1 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0
   after   slow  setup_wns_ps 36.1 setup_tns_ps 0.0 hold_wns_ps 11.3 hold_tns_ps 0.0
   after   fast  setup_wns_ps 206.0 setup_tns_ps 0.0 hold_wns_ps 5.9 hold_tns_ps 0.0

The new registers are not on a scan chain (see the integration notes, ECO).

The new cells and every net routed again (``make eco-picture``) are
highlighted over the whole slice, since the new registers lie beside the
header queue as well as beside the context engine:

.. image:: lro_slice_eco.png

Equivalence
-----------

``make eco-slice-equiv`` proved the edited netlist equal to the synthesis of
the patched RTL, register by register, and that synthesis equal to the
patched RTL::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode strict, register by register, assuming inputs held at constants:
   scan_en=0
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming
   inputs held at constants: scan_en=0; the run starts from a reset

Testbench
---------

On the final patch ``make -f eco/eco.mk eco-test`` passed all twelve runs and
``eco-case-test`` all eighteen cases, ``ae_set`` and ``ae_clear`` among
them. On the frozen RTL both new cases fail alone::

   frozen RTL, eco_case_ae_set: BENCH FAIL, 13 error lines
   frozen RTL, eco_case_ae_clear: BENCH FAIL, 13 error lines
   ERROR cycle 1064: flow 237:0a000001:0a000126:d3260050: segment 3 (seq 00000898) merged where the model closes

On release 1.0's ECO (the patch of commit 5251bd0, built in a working copy
of its own with the new case files) ``ae_set``, ``ae_clear`` and ``flags``
fail, each with its AE segments merged where the model closes. A build of
the patch that always read AE at byte 14 of beat 1 failed both new cases on
the four flows with VLAN tags, so the cases see the l3 code's lane choice.

Not checked
-----------

* AE is exercised for IPv4 header offsets 14, 18, 22 and 26 only. The
  model's frames cannot give 16, 20 or 24.
* The ECO's directed cases run with seed 0 only.
* Gate-level simulation of the edited netlist is left to sign-off's gatesim
  check.
