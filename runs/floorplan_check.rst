Floorplan check on a planted fault
==================================

``scripts/check_floorplan.py`` was run on a scratch copy of the placed
slice's DEF (working tree on top of commit db1b865) into which three faults
had been written by hand:

* the pin ``bc_data[0]`` moved to the west edge at layer orientation E,
* ``u_key_ram`` turned from MY to R90 (DEF orientation W),
* the SI pin of one scan flip-flop (``rsp_address[40]``) taken off its net.

The check failed, naming each fault and what followed from it::

   fault: u_key_ram.u_macro is turned to W, which moves its pins off a vertical edge
   fault: utilization 48.6% misses the target of 54% by more than 1 points
   fault: pin bc_data[0] is not on the north edge
   fault: chain 1 breaks after 4459 flip-flops
   fault: chain lengths [6560, 4459] differ by more than one flip-flop
   fault: the chains hold 11019 of 13121 scan flip-flops
   check_floorplan: FAIL, 6 faults in bad.def

The utilization fault follows from the turned macro, whose halo the check no
longer subtracts. On the untouched copy the check passed. A missing DEF and
one cut short after 3,000 bytes both failed with a message that the file was
missing or could not be read, and exit status 1.

Flow checks on planted faults
-----------------------------

The placement stage stops on four checks of its own. Two of them failed on
real faults during the first runs: the supply-pin check found 8,552
unconnected supply pins after the scan swap, which had made new cells after
the supplies were connected (fixed by connecting them again after the
swap), and the constraint check stopped run T1 on the tile's unclocked
registers (see the record of runs T1 and T2). The other two were tried on the slice's saved
floorplan (working tree on top of commit 716ed77) in a scratch session:

* the slice's constraints with ``eg_ready`` renamed to ``eg_ready_missing``
  in a scratch copy, read through the strict reader::

     constraint matches nothing: get_ports eg_ready_missing

* ``u_state_ram`` moved to 0.5 um east of ``u_key_ram``, inside its 1.5 um
  halo::

     illegal memory placement: u_state_ram.u_macro overlaps the halo of u_key_ram.u_macro

Both stopped the session with an error.

Tile checks
-----------

With ``--tile`` the script also holds the placed tile to its floorplan:
slice numbering and orientation, channels under 12 um, nothing in the
blocked quadrant, pins on their interface's edge, and each M8 strap over a
slice lying on one of the slice's M6 straps of the same net. Its first run,
on the tile of run T3 (commit 6be9ed5), failed on a real fault::

   fault: tile: an M8 VSS strap at y = 171.72 crosses slice 1 off its M6 VSS straps
   check_floorplan: FAIL, 176 faults

All 176 M8 straps over the slices lay on M6 straps of the other net: the
grid generator had started the M8 pattern with VSS at the offset computed
for VDD. Commit 11655a6 names the first net of every strap pattern, and the
tile's floorplan then passed. In a scratch copy of that floorplan, with
``s_axis_tdata[0]`` moved to the south edge and slice 6 turned to R0, the
check failed again on exactly those two faults.

The tile check then gained the die's width limit, the blockage of every
routing layer and of placement over the host's quadrant, the places of the
corner units' registers and of each node's and slice reset's registers, and
the top's own scan chains. Its first run, on the six-slice tile of run T6,
failed on a real fault: 6,016 registers lay away from their places, because
the scan swap had taken them out of their fences (see the record of runs T5
to T9). On the layout of run T7 it passed. In scratch copies of that layout:

* with the M5 blockage over the quadrant deleted, one completion register
  moved to x = 20 um and one register of slice 3's node moved over slice 2,
  it failed on exactly those three faults::

     fault: tile: the quadrant is not blocked on M5
     fault: tile: g_slice\[3\].u_node.grant_up$_DFF_P_ lies away from the pins of slice 3
     fault: tile: u_cpl.burst_count\[0\]$_DFFE_PP_ lies away from the inner corner

* with the SI pin of one statistics snapshot register taken off its net, it
  failed on the broken chain::

     fault: tile: chain 18 breaks after 1398 flip-flops
     fault: tile: core chain lengths [3592, 3592, 1398] differ by more than one flip-flop
     fault: tile: the chains hold 8996 of 11191 scan flip-flops
