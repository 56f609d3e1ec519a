R3: constraints read on each stage's wires
==========================================

Run R3 repeated R2 on commit c98018f, with ``make views-slice gds-slice`` in
a working tree whose other changes touched only the tile. The one change is
that the clock tree, global routing and finishing stages, and each view,
read the constraints again once their wires are priced (placement or route
estimates, or the extracted SPEF), so that the port budgets refer to the
register nearest the mean arrival on those wires, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, SS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Cells
     - Cell area (um\ :sup:`2`)
   * - clock tree and repair
     - 21.5
     - 0
     - 7.2
     - 58,140
     - 9,340
   * - global route and repair
     - 18.0
     - 0
     - 9.6
     - 60,162
     - 9,458
   * - detailed route, extracted
     - 29.2
     - 0
     - 5.8
     - 60,162
     - 9,458

The tree's stage came out as in R2, since its constraints were already read
on placement estimates. Both global routes ended with no overflow and the
detailed router with no violations::

   Total  2871595  926283  32.26%  0 / 0 / 0
   Number of violations = 0.
   Total wire length = 533286 um, vias 658255

The worst station input is now timed at 29.8 ps (``bc_data[120]``), where
R2's flow had its worst at 15.9 ps and sign-off at -3.0 ps. The worst path
overall is inside the context update::

   u_update.b_join[1] -> u_update.c_merge_used[15]   29.2 ps (MET)

A trial in a scratch copy with a 15 ps setup margin at global routing reached
45.8 ps extracted, but its last global route overflowed by one track in the
context engine (72.96, 61.56 um), so R3 keeps no margin.

Sign-off S3
-----------

``signoff run signoff/lro_slice.toml`` on R3's layout took 29 minutes::

   SIGNOFF FAIL lro_slice (not signed off): 20 passed; failed: bench,
   mutants, gatesim, rtl, structure, power, ir, record
   setup_slack_ns=0.031751 hold_slack_ns=0.005273

Every layout and timing check passed: placement, grid, macros, parasitics,
electrical, all 36 slack items, corners, clocks, LVS, routing, DRC and the
constraint checks. Sign-off read 31.8 ps of setup slack and 5.3 ps of hold,
against the flow's 29.2 ps and 5.8 ps. The eight failures are those of S1
and S2, none of them in the layout: two unread inputs in the RTL
(``bc_user[126]``, ``cfg_enable``), the bench entry's instance path
(``gen_slice[0]`` against the bench's ``g_slice[0]``), which also stops power
and IR, the top's ``release_after_writes`` assertion in every gate-level
test, 40 registers of ``u_csum`` that the register comparison cannot match
though the equivalence check proves them, 60% of mutants caught against 85%,
and the missing row of a recorded run.

Not checked
-----------

The memories are timed from their typical views, so every path that touches
them is an estimate. Power and IR drop did not run (see above), so the
slice's 1.0% share of the drop is unmeasured.
