E2: the ECN, PSH and AE compare as one ECO on the signed-off slice
==================================================================

Run E2 applies the ECO revision of the merging rules (interface
specification, section "ECO revision of the merging rules") with AE in it
to the routed slice of run R5, which S9 signs off. It replaces E1, which
compared ECN and PSH only and left AE unread (design review DR-35). Its
figures come from ``make eco-layout`` (8 threads) on 2026-12-22 at 06:14 in
the main working copy, in the ECO's own root ``build/eco/layout``, with the
routing session reading the constraints (the commit after 7616cac); the
edit and its routing take about four minutes. At 7616cac the routing session
read none, and the release run of 7616cac failed the slice's clock check on
it (record of the release run of 1.1).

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

The edit runs in four sessions:

1. ``flow/lro_slice/eco_function.tcl`` opens R5's final database, removes
   the fill, adds the cones and, by hand, three XNOR2 compares of the key
   RAM's ECN and PSH bits (``rd_out[234]`` to ``[236]``) against the nets
   that write them (each through a buffer beside that net's driver), an
   AND4 of those and the AE compare, and an AND2 of that with the window
   compare in front of the register's AO32. New cells start at the mean of
   the pins they meet; the placer moves them on and they are legalized,
   every signed-off cell fixed. Each new register hangs on the leaf of the
   nearest signed-off register with the same clock source (the core clock,
   or entry i's beat-1 gate), at most two on a leaf. A new gate with more
   than eight loads takes the next drive strength, and the design, setup
   (60 ps margin) and hold (6 ps) repairs run with every signed-off cell
   and net held. The session writes the placed layout and the list of the
   639 nets whose pins changed.
2. ``flow/lro_slice/eco_route.tcl`` makes every other routed net special,
   its wires special shapes, routes the changed nets, and
   ``scripts/eco_splice.py`` splices their routing into the placed layout.
   ``eco/route_changed.sh`` repeats this up to six times. The first
   attempt stopped on a pin that held wires shut in (``eco_cell_087548_/A3``),
   the second left 159 violations the router could not clear around held
   wires, and the third routed clean. The session reads the libraries and
   the constraints first, so that the global router knows the 758 clock
   nets and keeps the changed clock leaves on the clock layers M4 to M6. Each attempt frees the held nets at
   such a pin (M1 to M3 within 0.1 um) or violation (within 0.2 um): 230
   in all, 13 at pins and 217 at violations, each named with its pin or
   violation in ``eco_free_eco_nets.txt``.
3. ``flow/lro_slice/eco_hold.tcl`` extracts the routed layout. The leaves
   that took new registers were routed again, which moved some signed-off
   scan paths to +5.3 ps of hold at the fast corner (against +6.1 ps
   before). Every pin under 6 ps gets a BUFx2 in front of it, five scan
   inputs, and their 10 nets are routed the same way, clean at the first
   attempt with no net freed.
4. ``flow/lro_slice/eco_finish.tcl`` fills, checks placement and supplies,
   counts the change against the signed-off layout, writes the database and
   reports timing on its own extraction.

A first build of E2 (commit a2d4723) routed the changed nets in the edit's
own session with every other net free. It also had setup and hold met, but
the detailed router moved 424 signed-off nets besides the edit's while it
cleared 1,334 violations of its first pass, and S11's first whole run
failed its goal on nets routed again (1,091, at most 667).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - E2
   * - cells added
     - 539: the 524 of the cones, 8 of the compare (``eco_flags_tap_234``
       to ``_236``, ``eco_flags_xnor_234`` to ``_236``, ``eco_flags_all``,
       ``eco_flags_and``), 2 hold buffers of new paths (``hold11078``,
       ``hold11079``), 5 hold buffers (``eco_hold_0`` to ``_4``)
   * - cells of the signed-off layout moved, resized, removed
     - 0, 0, 0
   * - nets whose pins the edit changes
     - 649: 539 new nets, 41 clock leaves, 5 scan nets split by a hold
       buffer, 64 signed-off nets that feed new gates
   * - signed-off nets freed for the router
     - 230, named in ``eco_free_eco_nets.txt``
   * - nets routed again, by sign-off's count
     - 708, so 59 of the freed nets came out with other wiring and 171 with
       their own (sign-off run of 06:20, ``--only clocks,frozen,goals,slack,electrical``,
       and the release run of ec55fbe)
   * - global route of the changed and freed nets
     - 869 nets, 8,184 um, tightest spot 77% of the detailed router's
       capacity
   * - router violations, antenna violations
     - 0 at the end of each routing, 0
   * - setup, hold (flow's extraction)
     - +36.1 ps (slow), +6.0 ps (fast); R5: +36.1 ps, +6.1 ps
   * - slew, capacitance, fanout
     - no violation
   * - cell area
     - 9,392.5 um\ :sup:`2`
   * - outline, pins, macros, power grid, clock tree buffers
     - unchanged

From ``corners_before.txt``, ``corners_routed.txt`` (before the hold
buffers) and ``corners.txt``::

   before  slow  setup_wns_ps 36.1 setup_tns_ps 0.0 hold_wns_ps 10.5 hold_tns_ps 0.0
   before  fast  setup_wns_ps 205.1 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0
   routed  fast  setup_wns_ps 207.7 setup_tns_ps 0.0 hold_wns_ps 5.3 hold_tns_ps 0.0
   after   slow  setup_wns_ps 36.1 setup_tns_ps 0.0 hold_wns_ps 10.8 hold_tns_ps 0.0
   after   fast  setup_wns_ps 207.7 setup_tns_ps 0.0 hold_wns_ps 6.0 hold_tns_ps 0.0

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

Checks of the edit
------------------

``scripts/eco_splice.py`` stops when a changed net is missing from either
layout or comes back from the router without wiring. On a copy of the hold
stage's routed layout with the wiring of one changed net (``_005528_``) cut
away it failed as it should::

   eco_splice: 1 changed nets left unrouted, such as ['_005528_']

``eco_finish.tcl`` counts the signed-off cells that moved or changed size
against the placements that the first session wrote before the edit, and
``eco_function.tcl`` prints the same count after each of its steps. Both
gave 0. An earlier setup repair that was not locked moved one signed-off
cell (``_086219_``, by 0.108 um) and was seen in those counts, and sign-off's
frozen check failed on it too; every signed-off cell is now locked while the
repairs run.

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

Sign-off
--------

The release run of commit ec55fbe signed E2 off from a clean checkout
(08:28 to 08:42 on 2026-12-22): ``lro_slice_eco`` SIGNOFF PASS, 30 passed,
frozen (placement and clock tree unchanged but the 73 listed registers)
and goals among them: cells added 539 (at most 539), removed, resized and
moved 0, nets routed again 708 (at most 879); setup +36.387 ps, hold
+2.410 ps, clock slew at TT 47.6 ps (at most 60), port skew 23.2 ps,
85.08 mW, IR drop 0.38% and 0.64%, lines and branches 99.31% and 98.60%,
mutants 27 of 30 and 18 of 20. The tile after the ECO on E2 ended OPEN,
29 passed, on DRC rule M4.W.3 alone (7,828 markers, a tool row): setup
+67.3 ps, hold +4.8 ps, 525.77 mW.

Project's checks
----------------

``make -k eco-checks`` ran from the ECO's root at 06:43 on E2 in the main
working copy, and again whole in the release run of commit ec55fbe
(09:38 to 09:40 on 2026-12-22), with the tile T40 and the ECO slice in its
six placements. In the release run every check passed, the memory pin via
check among them on the markers of the tile's sign-off DRC after the ECO
(at 06:43 it had failed, since no such run on E2 had ended then)::

   lookup_latency: PASS, maximum 9 cycles over 5768 segments in 10 runs, limit 10
   xcheck: PASS, 0 faults
   slvt_share: PASS, 0 faults, limit 25% of cells at every level
   scan_shift: PASS, 0 faults, final netlists of lro_slice, lro_tile
   utilization: PASS, 54.2% placed against 54% within 1 point, in a die of 115.074 x 247.860 um (28,522 um2)
   check_floorplan: PASS, 0 faults in the slices and channels of build/lro_tile/final/lro_tile.def
   flat_timing: PASS, 0 faults, lro_tile in 4 sessions, setup at the slow corner and hold at the fast one, each at least 0 ps
   ir_drop: PASS, 0 faults, slice 1.0% and top 2.0% of 0.70 V
   memory_pin_vias: PASS, 0 faults, each of 7828 markers of M4.W.3 lies on a memory's M4 power pin inside a slice

Flat timing across both levels, with the ECO slice's netlist and extraction
in all six placements (the same at 06:43 and in the release run)::

   mode   corner check     WNS ps      TNS ps  failing  into slices  out of slices
   func   slow   setup       36.1         0.0        0         69.8           85.9
   func   fast   hold         5.8         0.0        0         48.1           40.1
   shift  slow   setup      223.7         0.0        0       9069.8         9085.9
   shift  fast   hold         5.8         0.0        0         48.1           40.1
   slices' registers at their pins 551.7 ps (5364), +12.2 ps from the top's (at most 15)

Slices 1 and 3 lie +16.8 and +19.3 ps behind the top at the slow corner (T40
with R5: +16.7 and +19.1 ps).

Not checked
-----------

* AE is exercised for IPv4 header offsets 14, 18, 22 and 26 only. The
  model's frames cannot give 16, 20 or 24.
* The ECO's directed cases run with seed 0 only.
* Gate-level simulation of the edited netlist is left to sign-off's gatesim
  check.
* The freed nets are the price of routing 639 new or changed nets through a
  slice at 67% utilization. Placing the new cells where their routes need
  no repair, or holding the freed nets' wires and routing around them in
  more attempts, was not tried.
