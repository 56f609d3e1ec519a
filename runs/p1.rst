P1: first full slice through global placement
=============================================

Run P1 took commit dd5d53e through synthesis, floorplan, scan swap, global
placement with the chains stitched, and timing at placement. It was the
first run on the complete slice RTL, and it set the outline, the placement
allowance and two fixes in the flow.

Size
----

Synthesis gave 49,153 cells, 13,374 of them flip-flops, in 7,647
um\ :sup:`2` of standard cells, about twice the plan's estimate of 26,000
cells. With every flip-flop at its scan twin's size the cells take 8,647
um\ :sup:`2`. The floorplan sized the core at 112.914 x 246.780 um for 54%,
and the placed slice measured 54.1%.

Timing-driven placement added 404 um\ :sup:`2` (4.7%) of buffers and
inverters. An earlier working-tree run without an allowance for them had
placed at 56.2% against the 54% that the outline was sized for, so the
outline now allows 4%.

Worst paths
-----------

::

   Startpoint: u_in.g_entry[7].beat1[10]$_DFF_P_
   Endpoint: scan_out[0] (output port clocked by core_clk)
     3.6   slack (MET)
   Endpoint: scan_out[1]                          18.5   slack (MET)
   Endpoint: u_update.a_buf_len[12]$_DFFE_PP_/D   60.1   slack (MET)

The two worst paths were the scan chains' last flip-flops driving the scan
outputs. Each chain ran from the north pins to the south end, so its last
flip-flop sat about 240 um from its output pin, and in functional mode that
wire counts against the 510 ps output budget. The first internal path had
60 ps to spare.

The pin list in the placed DEF also showed that the station's group, placed
eastwards from a computed start, had run past the clock pin into the egress
group, because pins that skip M5 straps take more room than the count
suggests.

Fixes
-----

The west group is now placed outwards from the clock pin, and pins go on
their layer's tracks. Chains now end beside the pins (run P2, commit
db1b865), and after P2 showed the scan input timing into the first
flip-flop's SI in functional mode as well (18.6 ps), each chain runs south
and back north so that both ends are at the pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Worst setup slack (ps)
     - 3.6
     - 18.6
   * - Worst path
     - chain end to ``scan_out[0]``
     - ``scan_in[1]`` to the first SI
   * - Utilization
     - 54.1%
     - 54.1%

Not checked
-----------

Hold is before repair (-5.6 ps, pin registers against a 0 ps minimum input
delay). The equivalence check of this netlist did not finish (run E1 in the
equivalence record).
