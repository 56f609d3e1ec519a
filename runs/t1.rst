T1 and T2: first tile floorplan and placement
=============================================

Run T1 took commit db1b865 from a clean copy through the slice's flow, its
views, the tile's synthesis with the slice as a black box, the tile's
floorplan and global placement. Run T2 repeated the tile's placement from
the working tree on top of that commit, with the constraint check moved
after the save so that the placed tile could be read.

Size and outline
----------------

Tile synthesis gave 45,650 cells at the top, 15,647 of them flip-flops,
against the plan's estimate of 15,000 and its ceiling of 30,000. With eight
slices of 49,216 cells (run P2) the tile holds about 439,000 cells.

The floorplan came out at 734.832 x 624.520 um with a 59.94 um spine east of
the corner, as the floorplan description derives. Global placement ended at
an overflow of 0.081.

Unclocked registers
-------------------

T1 stopped at the constraint check::

   Warning: There are 588 unclocked register/latch pins.
     g_slice[0].u_node.g_input[1].skid_item[0]$_DFF_P_/CLK
   Warning: There are 953 unconstrained endpoints.

The 588 flip-flops are the 294-bit upstream skid registers of the egress
nodes of slices 0 and 5, the heads of the two chains. Their upstream valid is
tied to 0, so their clock gate's enable is constant 0 and no clock reaches
them. Synthesis keeps them because it keeps every register by name. The
unconstrained endpoints are the SI pins that these flip-flops drive in the
scan chains. The check is right: the registers serve no function. The fix
belongs in the RTL, which should leave out the upstream slot of a node that
heads its chain.

Timing at placement (T2)
------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - ``u_ingress.key_user`` to ``u_ingress.hash_value``
     - -680.1
   * - ``u_ahb_regs.snapshot_timer`` to ``u_ahb_regs.amount``
     - -196.9
   * - ``u_bcast.bc_data`` to slice 5 (the broadcast's far end)
     - -159.6
   * - ``scan_in[12]`` to slice 6's ``scan_in[0]``
     - -144.5

WNS was -680.1 ps, TNS -20,970 ps and the worst hold -8.8 ps. The ingress
hash is the serial CRC-32C over the 14 key bytes, built as a chain of about
60 XOR gates in one cycle; synthesis already reported it 798 ps short. That
and the statistics snapshot are RTL paths. The scan path into slice 6 came
from the slice's chain then starting at its far end, which commit 716ed77
has since changed.

The broadcast to slice 5 runs about 700 um from the station at the spine's
west end. Two trials on T2's layout judged it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Slack to slice 5 (ps)
   * - As placed, wires at the kit's mean signal RC
     - -159.6
   * - After repair of setup, mean signal RC
     - -140.1
   * - As placed, wires at M5 and M6 RC
     - -102.9

The placement estimate prices every wire at the kit's mean RC, which is
close to M2 and M3, while the spine's long wires will run on M4 to M7. The
broadcast is therefore short by some 100 ps at placement, and is the first
path to judge after global routing.

Not checked
-----------

Hold is before repair. The tile's equivalence and the early constraint check
of the placed tile were not run. The tile's M8 and M9 mesh was drawn but not
analysed for drop.
