T23 to T29: the tile's clock tree and global routing
====================================================

Runs T23 to T29 took the six-slice tile past placement for the first time,
with the slice's views of run R3 and the RTL of commit dc6e506, through
``make`` with the slice's views marked as up to date. Run T23 repeated T22's
placement on that RTL (110.3 ps of setup at placement, 42,272 top cells),
and each later run changed one thing and was judged at the clock tree and at
global routing. Run T29 is the committed flow of 9f10f8b, which differs from
the one that ran only in comments. No run reached detailed routing.

Clock tree
----------

The tree builder balances the top's registers against each slice's clock
pin plus the insertion delay in the slice's view. We measured where that
puts them on T23's tree, with one corner loaded a session, against the
slice's own registers read from its extracted layout (run R3) at the same
derates. All figures are late arrivals in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - View's ``max_clock_tree_path``, 0 to 40 ps of input slew
     - 367.9 to 381.9
     - 219.6 to 225.1
   * - Slice's pin registers (``u_in.pin_*``) behind its clock pin, mean
     - 374.7
     - 216.4
   * - All slice registers behind its clock pin, mean
     - 349.2
     - 200.7
   * - Top's ``core_clk`` registers, mean
     - 697.9
     - 392.4
   * - Slices' clock pins, mean
     - 286.1
     - 157.8
   * - Top registers less slice pins
     - 411.8
     - 234.6

The builder puts the top's registers about one derated view maximum after
the slice pins, which is the slice's latest register rather than the pin
registers that meet the top. That left the top 37 ps (slow) and 18 ps (fast)
after the slice's pin registers. One BUFx4 in front of each slice's clock
pin moved the pins to 322.5 and 173.5 ps, so the pin registers on both sides
now differ by 0.7 ps (slow) and 2.5 ps (fast). On T29's tree the builder
reports::

   Latency 233.2 - 637.1 ps, skew 403.8 ps, largest slew at a register 63.5 ps
   Latency 213.2 - 225.9 ps, skew 12.7 ps, largest slew at a register 51.8 ps

for ``core_clk`` (its lower end is the slice pins and clock gates) and
``fabric_clk``. The slice and pin arrivals were not measured again on T29.
Hold repair at the tree added 2,585 cells in T23, nearly all of them on scan
inputs (worst ``u_axi_wr.aw_skid[3]/SI``, -102.3 ps before repair).

The crowded spine
-----------------

T23 stopped at global routing with 7,771 tracks of overflow::

   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
   up to 148% near (13.7, 321.5) um.

Nearly all of it lay on the horizontal layers within 40 um of the west edge,
over the spine's full height. The ingress fence there was 14.7 um wide. We
counted 7,508 nets crossing x = 30 um and 1,717 crossing x = 60 um, so the
demand is the ingress's own wiring, not the broadcast leaving it, and it
needs more horizontal tracks than the 120 um spine has, whatever the cell
density. Widening the
fence (T24), a lower placement density (T25) and routability-driven placement
(T26, identical to T24) only moved the hot spot east of the fence. A spine
two M8 pitches taller (163.08 um, die 492.48 x 667.72 um) cut the overflow to
a seventh (T27). Fences drawn for 0.3 instead of 0.6, which also deepens the
egress nodes, and a 15% reserve on M2 to M4 brought it to 419 before repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS at the tree (ps)
     - Overflow (tracks)
     - Peak
   * - T23
     - none
     - 1.7
     - 8,321 (7,771 after repair)
     - 151%
   * - T24
     - ingress fence for 0.3
     - 2.7
     - 12,017
     - 275%
   * - T25
     - T24, placement density 0.35
     - -20.0
     - 12,771
     - 201%
   * - T26
     - T24, routability-driven placement
     - 2.7
     - 12,017
     - 275%
   * - T27
     - T26, spine 163.08 um
     - 1.2
     - 1,732 (749 at a 15% reserve)
     - 117%
   * - T28
     - T27, all fences for 0.3, 15% reserve on M2 to M4
     - 23.1
     - 419
     - 128%

Slew repair on global routes (T28)
----------------------------------

In T28 the global routing stage's slew repair buffered every net into or over
a slice against coupling that no limit asks for::

   Found 17216 net(s) into or over blocks that need sharper edges.
   Inserted 35198 buffers in 32647 nets.

Setup fell from -128.7 to -1,028 ps, the top grew to 99,689 cells and the
routes overflowed by 21,062 tracks. The tile now skips that repair on global
routes and keeps the timing repair (T29).

Global routing (T29)
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, SS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Cells
     - Cell area (um\ :sup:`2`)
   * - placement
     - 119.2
     - 0
     - -7.3, ideal clock
     - 44,005
     - 7,065
   * - clock tree and repair
     - 23.1
     - 0
     - 6.8
     - 45,925
     - 7,129
   * - global routes, before repair
     - -128.7
     - -6,346
     - -30.9
     - 45,925
     - 7,129
   * - global routes, repaired
     - 11.3
     - 0
     - 5.1
     - 52,056
     - 7,815

The broadcast into slice 3 is the worst path on the first routes
(``bc_data[0]``, -128.7 ps), and 6,033 hold cells went in at the routes,
again mostly on scan inputs. The routes after repair still overflow::

   Total  16465536  2086676  12.67%  4 / 6 / 543
   Tightest area (3.4, 249.7) (5.7, 251.9) um: 129% of what detailed routing can fill

The stage now fails on any crowded edge, and so it stopped T29 with 340 of
them. Most lie where the ingress fence meets the west end of slice 0's pin
row (the 3.9 um strip between the die edge and slice 0, and x = 20 to 40 um).

Runtime on 8 threads: synthesis, floorplan and placement 2 minutes,
placement repair 39 s, clock tree 70 s, global routing 1.5 minutes (4.8 with
the slew repair).

Not done
--------

Detailed routing, finishing, extraction, the GDS and sign-off did not run,
because the routes still overflow. The stream step was tried on T29's global
routes in a scratch folder: it merged the slice's own layout into all six
instances (675,960 shapes, the same as the slice's stream) with no cell read
twice. The top has 52,056 cells against the limit of 30,000 in its sign-off
limits. The floorplan document still gives the 120 um spine and the 0.6
fences.
