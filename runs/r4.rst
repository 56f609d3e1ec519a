R4: the slice at RTL freeze
===========================

Run R4 took the slice of the frozen RTL (commit 69f26cc) from synthesis to
GDS and views, with ``make views-slice gds-slice`` at 6 threads, and its
flow as of commit 35e6dcf. Four things changed in the flow on the way, each
after a whole sign-off run or a stage check had failed, and the record
gives them in order.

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
   * - placement
     - -91.8
     - -157.5
     - -5.4
     - 54,470
     - 8,977
   * - placement repair
     - 47.0
     - 0
     - -3.9
     - 54,590
     - 9,006
   * - clock tree and repair
     - 4.8
     - 0
     - 5.8
     - 58,164
     - 9,401
   * - global route and repair
     - 35.1
     - 0
     - 6.1
     - 58,370
     - 9,422
   * - detailed route, hold ECO, extracted
     - 36.5
     - 0
     - 6.1
     - 58,398
     - 9,424

The die is 115.074 x 247.860 um (28,522 um\ :sup:`2`), sized for 54%
utilization at placement, where the check reads 54.2%. It is 0.54 um taller
than R3's, because the RTL at freeze has more cells. The hold ECO added 28
cells and routed 56 nets again. The detailed router ended with no
violations both times.

What changed on the way
-----------------------

The first try of the frozen RTL kept a zero hold budget on the broadcast
inputs and came out at -4.8 ps of setup, all on ``bc_data`` inputs padded
with ten hold cells each. The pin registers sit about 30 ps after the mean
clock arrival at the fast corner, and the station registers in the top are
clocked with them, so the broadcast and settings inputs now have a 30 ps
hold budget, in the constraints and in the sign-off configuration alike.
That run then reached 43.8 ps of setup.

Global routing of the frozen RTL left three routing cells one vertical
track over at the key RAM's pin edge, so M3 now keeps a fifth of its tracks
instead of a quarter.

Whole sign-off S4 (22:31, ``--record``) failed on four checks::

   SIGNOFF FAIL lro_slice (not signed off): 24 passed; failed: structure,
   ir, electrical, record
   setup_slack_ns=0.048539 hold_slack_ns=0.007833

Structure and IR drop failed only because their rows in the pending list
and an allowance had gone stale. Electrical found 23 scan-enable pins at
0.40 ns of slew against 0.32, and three inputs (``bc_user[26]``,
``cfg_timeout[12]``, ``cfg_timeout[14]``) straight on flip-flops. The
placement repair now buffers every non-clock input at its port, and the
scan enable's tree is repaired with its case analysis lifted, since the
repair leaves constant nets alone. With that repair only at placement,
sign-off S5 (23:36, stopped early) still found 17 pins at 0.36 ns, so it is
now repeated at the clock tree and on the global routes. The last left one
routing cell one track over, which the detailed router cleared. The hold
ECO stage that the tile had was added after hold padding only where the
margin is missed (``HOLD_REPAIR_OPTIONS``) left -2.7 ps on extracted wires.

S4 passed every other check: placement, size, design, grid, LVS,
equivalence, crossings, parasitics, all 36 slack items, corners, clocks,
the constraint checks, DRC, the bench (1,000, 500 and 125 per kcycle),
coverage, gate-level simulation, the register comparison with the RTL,
power (84.8 mW) and the mutants.

Sign-off S6
-----------

``signoff run signoff/lro_slice.toml --record -j 5`` on R4's layout took 55
minutes::

   SIGNOFF FAIL lro_slice (not signed off): 25 passed; failed: ir, clocks,
   record
   setup_slack_ns=0.046012 hold_slack_ns=0.005025

Electrical now passes, with every scan-enable pin within its slew limit.
Record failed only on its stale row in the pending list, removed since.
Two checks that S4 passed failed on the new layout:

* IR drop: VDD 1.05% and VSS 1.86% against 1.0%, at a clock leaf buffer
  beside the key RAM's south-east corner (38.4, 34.3 um). The range RAMs
  have M5 straps of their own, the key and state RAMs not, and the project's
  own check reads the same spot (1.01% and 2.00%).
* Port skew: 51.5 ps against 50 ps at 80 of 895 port registers, the worst
  ``req_out_item[4]`` clocked at 431.8 ps against a mean of 380.3 ps. The
  tree came out differently once the scan enable's tree and the port
  buffers were repaired.

Both stay open in the pending list. Every other check passed, among them
the bench at 1,000, 500 and 125 per kcycle, coverage, mutants, gate-level
simulation from all four starts, equivalence, the register comparison,
power (84.8 mW), LVS, DRC and routing.
