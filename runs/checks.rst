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
       synthesized and as placed
   * - ``check-scan-shift``
     - ``scan_shift.py``
     - Scan shift through every chain of the placed slice and tile
   * - ``check-utilization``
     - ``utilization.py``
     - The placed slice's utilization, with the floorplan check's figure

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

A missing netlist or DEF also failed each netlist check, with the missing
path named.

Not checked
-----------

The scan shift ran on the placed netlists, before the clock tree. The tile
was placed against the slice's views of an earlier placement, and its slice
chains were simulated with the current placed slice netlist. The four-state
check runs on the RTL only. The lookup latency is measured in RTL.
