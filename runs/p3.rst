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

Not checked
-----------

Hold is before repair. The tile's early constraint check and equivalence
were not run in this record.
