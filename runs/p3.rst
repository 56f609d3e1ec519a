P3 and T3: the CI flow and the tile from one commit
===================================================

Runs P3 and T3 took commit 6be9ed5 from a clean copy through ``make
ci-flow``, the floorplan check, the slice's views, and the tile through
global placement.

CI flow
-------

``make ci-flow`` (synthesis, floorplan, scan swap, global placement with the
chains stitched, both equivalence jobs) took 64 s and passed. The floorplan
check passed: utilization 54.1%, chains of 6,582 and 6,582 flip-flops, 903
pins on the north edge.

The slice synthesized to 48,816 cells, 13,164 of them flip-flops. Its worst
paths at placement lie inside the context update::

   u_update.a_buf_len[13]$_DFFE_PP_ -> u_update.c_more_src[10]$_DFFE_PP_  -52.3
   u_update.a_buf_len[13]$_DFFE_PP_ -> u_update.c_more_src[9]$_DFFE_PP_   -41.7
   u_update.a_buf_len[13]$_DFFE_PP_ -> u_update.c_more_src[8]$_DFFE_PP_   -20.3

Synthesis had estimated 5 ps to spare on this cone. Four endpoints miss, by
127.5 ps in all, before any timing repair.

Tile
----

The tile synthesized to 41,346 cells at the top, 12,992 of them flip-flops;
the chain heads' dead skid registers of run T1 are gone from this RTL, and
the constraint check passed. The worst paths into and out of each slice:

.. list-table::
   :header-rows: 1

   * - Slice
     - Into (ps)
     - Out of (ps)
   * - 0
     - -17.3
     - -25.0
   * - 1
     - 95.8
     - 136.1
   * - 2
     - 165.7
     - 138.1
   * - 3
     - 134.2
     - 134.6
   * - 4
     - -40.9
     - 36.7
   * - 5
     - -205.6
     - -46.8
   * - 6
     - -42.4
     - -40.4
   * - 7
     - 111.4
     - 114.1

The broadcast into slice 5, the far end, is the worst (-205.6 ps), as in T2.
Slice 6's input path improved from -144.5 ps in T2, now that the slice's
chains start at its pins. The ingress hash still misses by 752.8 ps.

Trial: the station moved east
-----------------------------

Run X1 repeated T3's tile floorplan and placement with the station fenced
on its own at x = 230 um, a third of the way along the spine, to shorten its
reach to slice 5. The worst path into slice 5 got worse (-243.8 ps), and it
turned out not to be the broadcast at all::

   g_slice[5].u_slice/brsp_address[54]  required 715.7  arrival 959.5  -243.8
   g_slice[5].u_slice/bc_data[8]        required 908.2  arrival 1134.4 -226.2

The buffer responses from the router at the corner reach slice 5 through a
string of two- and three-drive buffers that placement's own repair put in
for slew, each 40 to 110 ps. The slice's view asks for these pins 254 ps
before the clock, well inside the 406 ps budget that the plan gives them.
So the misses at the slices' pins come from long top-level wires that no
timing repair has sized yet, not from where the station sits, and the
station stays at the spine's west end as the plan has it.

Not checked
-----------

Hold is before repair. The tile's early constraint check and equivalence
were not run in this record.
