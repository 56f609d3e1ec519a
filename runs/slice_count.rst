Slice count
===========

The plan sets ``NUM_SLICES`` after the first synthesis of both levels, to
whichever of 6, 7 and 8 brings the tile nearest 223,000 cells. The slice
comes from run P4 and the top from run T4 at eight slices and from trial
syntheses of the same commit (2027a2e) at six and seven:

.. list-table::
   :header-rows: 1

   * - Slices
     - Slice cells
     - Top cells
     - Tile cells
     - From 223,000
   * - 6
     - 6 x 48,816
     - 31,801
     - 324,697
     - +101,697
   * - 7
     - 7 x 48,816
     - 34,215
     - 375,927
     - +152,927
   * - 8
     - 8 x 48,816
     - 35,388
     - 425,916
     - +202,916

Six slices come nearest, so the tile holds six. Every count is well above
the planned total, mainly because the slice has 48,816 cells (13,164 of them
flip-flops) against the plan's estimate of 26,000. Its sign-off ceiling is
52,000.

Six slices take three segments every four cycles, and the requirements
accept six to eight. The floorplan then has four slices in the bottom row and two in the
upper-left quadrant, and the corner logic moves into the spine west of the
notch's inner corner. The west egress chain holds slices 0, 1, 4 and 5 and
the east chain slices 2 and 3.

Until the RTL's default changes, the six-slice runs among T5 to T21 gave
the count to synthesis as a parameter in a scratch copy of the synthesis
script.
