Design plan
===========

Lampeter-LRO is the receive coalescing tile for one 200 Gb/s port of the DPU.
Decapsulated TCP segments arrive at up to 32 bytes a cycle. The top level
hashes each segment's flow key and broadcasts the segment to one of six
identical reassembly slices, which merge the segments of a flow into one large
receive in guest buffers. The tile is built in ASAP7 at 1.0 GHz in two
levels: the slice (``lro_slice``), hardened once and placed six times, and
the top (``lro_tile``). What the tile shows at its ports and registers is
given in the interface specification, and this document covers how it is
built.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Slice
     - Top
   * - Cells, estimate
     - 26,000
     - 15,000, plus 7,000 to 14,000 repeaters
   * - Cells at synthesis
     - 48,816 (runs P3 and P4)
     - 31,844 at six slices (run T21)
   * - Cells routed, without taps and filler
     - 60,277 (run R2)
     - not yet routed
   * - Cell ceiling at sign-off
     - 52,000
     - 30,000
   * - Macros
     - 8
     - none of its own
   * - Routing layers
     - M1 to M6
     - M1 to M7, M8 and M9 for power
   * - Static IR drop share
     - 1.0%
     - 2.0%

The specification plans eight slices and accepts 6 to 8, and the count
(``NUM_SLICES``) is fixed after the first synthesis of both levels, whichever
brings the tile nearest to about 223,000 cells. The slice synthesized to
48,816 cells, about twice its estimate, so every count lies well above that
figure: 324,697 cells at six slices, 375,927 at seven and 425,916 at eight
(runs P4 and T4 and trial syntheses of the same commit, in the slice count
record). Six slices come nearest, and the tile holds six. They take three
segments every four cycles, enough for every throughput figure. The first
runs at six slices measured 404 64-byte segments and 121 single-slice
segments per 1,000 cycles (commit feb7483), because the egress root passed
one item a cycle and the timeout scanner closed busy contexts between their
lookups. With the write address taken ahead of the data at the root and the
scanner's busy window widened, the testbench measures 1,000 beats, 500
64-byte segments and 125 single-slice segments per 1,000 cycles (commit
69f26cc).
The layout runs at six slices (T5 to T22) gave the count to synthesis as a
parameter, before the RTL's default became six in commit feb7483.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``lro_ingress``
     - Registers each beat at the west pins, extracts the flow key through
       the tuser offsets, computes the CRC-32C hash and picks the slice and
       context index. It holds beat 0 until the key, which can end in beat 1,
       is complete, and it discards the tail of an oversize frame.
   * - ``lro_bcast``
     - The one pipeline station between the hash and the slices. It drives
       the broadcast bus (data, keep, user word, last, and one valid per
       slice), keeps 512 beat credits and 8 header credits per slice, and
       applies new settings at frame boundaries.
   * - ``lro_egress_node``
     - One registered merge point per slice, beside the slice's pins, with
       registered readies and one skid slot. The nodes form two
       chains along the spine, one from each end, and the AXI master at the
       corner takes the heads of both chains.
   * - ``lro_axi_wr``
     - Issues the bursts on the AXI4 master with AWID equal to the slice
       number, so B responses return in order for each slice.
   * - ``lro_cpl``
     - Holds each used element and each buffer release until every earlier
       write of its slice has its B response, in a queue of two for each
       slice, and takes the ready heads of the slices in round-robin order.
       It counts each slice's elements and releases from its egress node
       on, and holds that slice's egress stream while two are counted.
   * - ``lro_buf_router``
     - Merges the slices' buffer requests with the releases that ``lro_cpl``
       passes on, puts the slice number into the tag, and returns each
       response to its slice on a shared bus with one valid per slice.
   * - ``lro_ahb_regs``
     - The registers in the fabric domain, the settings crossing to the core
       and the statistics crossing back.

The two egress chains follow the floorplan. The west chain takes the bottom
slices west of the corner and the two upper-left slices, interleaved by
distance from the west edge (slices 0, 4, 1, 5 for six slices, and 0, 6, 1,
7, 2 for eight). The east chain takes the other bottom slices from the east
end (3, 2 for six slices). The
round-robin weights at each node are set by the number of slices upstream,
and the AXI master weighs the east chain against the west chain in the same way, so
every slice gets an equal share of the write channel.

The lookup of a keyed segment must be registered in its slice at most 10
cycles after its first beat is accepted. The pipeline spends them as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Beat 0 of the frame
   * - 0
     - In the ingress pin register
   * - 1
     - In the hold register, with beat 1 in the pin register, so the key is
       complete
   * - 2
     - Key stage: flow key, IPv4 and TCP fields cut from the first 64 bytes
   * - 3
     - Hash stage: CRC-32C of the key and the context index
   * - 4
     - Slice number, the hash scaled by six
   * - 5
     - Station register, on the broadcast bus
   * - 6
     - Slice pin register
   * - 7
     - Key RAM read, or cycle 8 on an odd slot phase
   * - 8
     - Key compared as it leaves the macro, hit or miss registered with the
       context's generation (cycle 9 on an odd phase)

With eight slices the hash stage also gives the slice, and every later step
comes a cycle sooner. This leaves one cycle of margin at six slices, and it
does not depend on the load of the slice, because the lookup does not wait
for the update. It would depend on the station if a frame could wait there,
so the ingress accepts a frame's first beat only when every slice has room
for it (see Flow control in the interface specification). The first check
runs (commits 3615e87 and 43f37f1) measured up to 413 cycles under slow
completions, spent in the station. With admission by credit, the latency
check measures 8 to 9 cycles over every keyed segment of all ten testbench
runs (commit 69f26cc).

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``lro_slice_in``
     - Registers the broadcast beat at the pins, writes payload into the
       staging ring at full rate and builds one header queue entry per frame.
       It returns a credit for every beat freed and every entry taken.
   * - ``lro_lookup``
     - Reads ``u_key_ram`` as each keyed header arrives and registers hit or
       miss with the context's generation.
   * - ``lro_csum``
     - Adds each beat into the TCP checksum at 32 bytes a cycle. The verdict
       comes a fixed number of cycles after the last beat.
   * - ``lro_ctx_update``
     - Takes segments in arrival order, one per 8-cycle slot, once the
       checksum verdict is known, and applies the merge rules. It holds the
       valid and generation flip-flops of the 64 contexts and a ring of the
       contexts between lookup and write-back, which are busy.
   * - ``lro_timeout``
     - Inside the update. It scans one context per slot, so a pass over all
       64 takes 512 cycles at any load, and carries out flush-all.
   * - ``lro_buf_mgr``
     - The 16-entry buffer request table. The entry number is the tag, and
       the entry records context, generation and virtqueue. Requests leave on
       ``breq_*`` and releases go to the egress.
   * - ``lro_egress``
     - Reads staged payload and issues write bursts, then on close the IPv4
       header rewrite and the used elements. Buffer releases join its stream
       as items of their own.

A segment goes through the slice as follows. Its beats are written into the
512-beat staging ring as they arrive, even ring indices in bank 0 and odd ones
in bank 1. Its key is looked up while the rest of the frame is still
arriving. The checksum verdict follows the last beat, and the header queue
entry is then complete. In its slot the update reads the key, state and range
words of the context and compares the stored key again, so a context that
changed since the lookup is seen. It decides merge, hold, close, open or
deliver alone, writes the words back before the next slot reads them, and
queues write, drop, patch and element commands for the egress. The egress
reads the staged beats, aligns them to the guest address and frees them,
which returns credits to the station. The context is busy from its lookup to
its write-back, and the scanner skips busy contexts.

A buffer the slice gives back may still have writes on their way, such as
held bytes past the hole at which its packet closed. The release therefore
travels the same path as a used element. The buffer table hands it to the
egress, which takes it only in a cycle when the update offers no command.
The update's command queue never leaves its output idle while it holds a
command, so every write queued before the release is then already in the
egress and ahead of the release in the stream. It leaves the slice on ``eg_*`` with ``eg_kind`` = 3, with the buffer
id in bits [15:0] and the virtqueue in bits [47:32] as in a used element.
``lro_cpl`` tags it with the slice's burst count and holds it until that
count of B responses has come back, then passes it to ``lro_buf_router``.
The slice's ``breq_op`` and ``breq_id`` pins are always 0, and they are
kept so that the pin set stays as it is.

The egress stream carries one item a cycle: a write beat, a used element or
a release. A burst's address takes no item. It travels on a 63-bit sideband
beside the burst's first beat (``eg_kind`` = 0), as the address bits [63:5]
on ``eg_address`` and the beats less one on ``eg_length``. Later beats have
``eg_kind`` = 1. The egress nodes carry the sideband with the item, and
``lro_axi_wr`` offers the AW as the first beat reaches the head of its
chain. When no earlier burst has beats left, the first W beat is offered in
the same cycle, so one slice alone can fill the write channel.

The description of the slice's context engine gives the bit maps of the key
and state words, the cycle of every RAM access in the 8-cycle slot, and a
short and a long segment worked through the slot.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 28 16

   * - Instance
     - Kit macro
     - Size (um)
     - Use
     - Power (mW)
   * - ``u_key_ram``
     - fakeram7_64x256
     - 33.25 x 46.80
     - Flow key, first-buffer fields, spare bits
     - 4
   * - ``u_state_ram``
     - fakeram7_64x256
     - 33.25 x 46.80
     - Context state
     - 4
   * - ``u_range_ram_0``, ``_1``
     - fakeregfile_64x64
     - 8.36 x 28.00
     - Four held ranges per context, 1R1W
     - 3 each
   * - ``u_payload_ram_0`` to ``_3``
     - fakeram_256x128
     - 16.72 x 84.00
     - 16 KB staging in two banks of two macros
     - 6 each

The sizes are the kit's LEF sizes and the powers are the specification's
figures, 38 mW per slice. Each macro sits behind a project wrapper
(``lro_sram_64x256``, ``lro_rf_64x64``, ``lro_sram_256x128``) with its own
simulation model. The kit's memories have typical timing views only, so the
constraints derate their timing arcs by 10% instead of 5%, and figures that
depend on them are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Clock
     - Period
     - Reaches
   * - ``core_clk``
     - 1.0 ns
     - Every slice and all top logic except the registers
   * - ``fabric_clk``
     - 2.5 ns
     - ``lro_ahb_regs`` and the fabric side of its synchronizers

The core clock enters at the corner end of the spine. The top's tree is
balanced to the slices' insertion delay, taken from their timing views, so
that the port registers on the two sides of a slice pin see the same clock
within the skew we budget below. Each slice builds its own tree from its
``core_clk`` pin. The routed slice of run R2 has an insertion delay of 348 to
362 ps and 13.9 ps of skew, so the top's tree must reach each slice's clock
pin about 355 ps earlier than the top's own port registers beside it. The two clocks are asynchronous. Single bits cross through
two-stage synchronizers (``lro_sync_bit``), and settings and statistics cross
as held words under a synchronized request and acknowledge.

Each reset pin passes a two-stage synchronizer (``lro_sync_reset``) in its
own domain and is then used as a synchronous reset, because the kit's scan
flip-flops have no asynchronous reset. Each top unit registers the core
reset once more inside itself, the top registers it again beside each slice's
pins, and the slice registers it once more, so no reset wire spans the tile
in one cycle. Only control state is reset. What a reset of one domain alone does at the ports is given
in the interface specification.

Scan and clock gating
---------------------

Every flip-flop is on a scan chain, and chains keep to one clock domain. In
shift mode both clocks run at 10 ns with ``scan_en`` at 1. The chains are
stitched by the flow after placement, by location, and split into chains of
equal length. The lengths below were stitched in runs P4 and T18, from the
slice's 13,164 flip-flops and, at six slices, the top's 11,019.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - Chains
     - Count
     - Length
     - Scan ports
   * - Slice
     - 2
     - 6,582
     - ``scan_in[1:0]``, ``scan_out[1:0]`` of the slice
   * - Top, core domain
     - 3
     - 3,535
     - ``scan_in[18:16]``, ``scan_out[18:16]``
   * - Top, fabric domain
     - 1
     - 414
     - ``scan_in[19]``, ``scan_out[19]``

Before synthesis we estimated the slice at about 9,000 flip-flops: the
header queue (8 entries of 347 bits, 2,800), the buffer table (16 entries of
122 bits, 1,950), the egress queue and alignment registers (1,500), the
update's pipeline registers and the lookup (1,300), the pin registers (900),
the context flip-flops (256) and the rest (300). Synthesis found about half as
many again. For the top we estimated about 12,000 in the core domain, many of
them in the egress nodes (each an output register and a skid slot of
294 bits) and the ingress stages, and about 500 in the fabric domain
(registers, statistics copies and the AHB-Lite interface), close to the
12,162 that run T4 found at eight slices. The scan shift check of the project's first check runs shifted
through every chain of the placed slice and tile. The longest chain sets the
shift time, 6,582 cycles at 100 MHz or 66 us per load.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells inside ``lro_clock_gate``, with
the test enable on ``scan_en``, so every gated flip-flop is clocked while
shifting.

Power grid and IR drop
----------------------

The slice has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its
power pins. The top has a mesh on M8 and M9. Its M8 straps lie over the
slices' M6 straps and join them through M7 via stacks. The strap pitch inside
the slice is symmetric about its middle, so the top's pattern lands on both
R0 and MX placements. The top is fed from a bump array on M9, which sign-off
takes as the power sources.

The specification allows 3% static drop per rail. Drops of the two levels
add, so we give 1.0% to the slice, from its M6 pins to its cells, and 2.0% to
the top, from the bumps to the slice pins. Sign-off analyses static drop at
the typical corner, 0.70 V, so the shares are 7 mV and 14 mV. The macros take
2 x 4 + 2 x 3 + 4 x 6 = 38 mW per slice, about 54 mA at 0.70 V, and 228 mW
for the six slices of the tile. The standard-cell power comes from the workload run and is not
measured yet.

Floorplan
---------

The die is the bounding box of the L. The host DMA engine owns the upper-right
quadrant, so that quadrant is a placement and routing blockage on every
layer, and the tile is the other three quadrants.

* With ``NUM_SLICES`` = N, slices 0 to N - 3 sit in a row along the south
  edge at orientation R0, numbered from west to east. Slices N - 2 and N - 1
  sit in the upper-left quadrant at orientation MX, west to east.
* The rest of the upper-left quadrant, (N - 6)/2 slice widths at the inner
  corner, holds the egress root, the AXI master, the completion and buffer
  logic and the registers. That is a full slice width for eight slices, half
  for seven, and none for six. At six slices the root, the AXI master, the
  completion unit and the buffer router are left unfenced and gather on both
  sides of the inner corner by their pins, and the registers are fenced in
  the spine just west of the corner, between the corner's height and the
  upper row. A fence of all of them in the spine
  stood in the way of every wire passing the corner (runs T9 to T17).
* A horizontal spine runs between the two rows. It holds the ingress, hash
  and station at the west end, an egress node beside each slice's pins, and
  the repeaters. It is twice as tall in the west half, where the upper slices
  face it from above.
* Slice pins are on the slice's north edge only, on vertical layers, so one
  pin set serves R0 and MX. The slice height is an even number of rows so
  that MX keeps the rail order.
* Segments enter on the west edge at the spine. The ``m_axi_`` pins sit on
  the notch's lower inner edge beside the corner, and the ``cpl_`` and
  ``buf_`` pins on its vertical inner edge. The ``ahb_`` pins sit on the
  south edge under the channel in the middle of the bottom row, and their
  wires reach the registers through that channel.
* Plain channels between slices are under 12 um.
* Slices route on M1 to M6. The top routes on M1 to M7 in its own regions and
  on M7 only above the slices. M8 and M9 carry power.

Slice outline
~~~~~~~~~~~~~

Utilization is standard-cell area over the core area less the macros and
their halos, and it must be 54% at RTL freeze. The macros take 9,198 um\
:sup:`2` (2 x 1,556.1 + 2 x 234.1 + 4 x 1,404.5), and with 1.5 um halos
11,177 um\ :sup:`2`.

The width is set by the payload row, whose four macros stand in two
back-to-back pairs, each pair facing a 20 um channel for its bank's registers:
4 x 16.72 + 2 x 20 + 4 x 1.5 = 112.88 um, or 112.914 um on the site grid. The
north edge then has room for its 966 signal pins, which take 93 um at one pin
every 0.096 um (M5 and M3 in turn). The floorplan description gives the macro
and pin placement.

The height follows from the cell area. Before synthesis we took a mix of
9,000 scan flip-flops (``SDFHx1``, 0.3645 um\ :sup:`2`) and 17,000 other cells
averaging 0.0825 um\ :sup:`2`. That average is the kit's areas of a typical
synthesized mix, weighted 12% INVx1, 10% BUFx2, 12% NAND2xp5, 10% NOR2xp33,
10% each AOI21xp5 and OAI21xp5, 6% each AOI22xp5, AND2x2 and AO22x1, 4%
OR2x2, 8% XOR2xp5, 4% FAx1 and 2% MAJIxp5. The average cell is then 0.180
um\ :sup:`2`. The floorplan adds 4% for the buffers that timing-driven
placement inserts.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Term
     - Estimate, 26,000 cells
     - Run P3
   * - Standard cells (um\ :sup:`2`)
     - 4,680
     - 8,558
   * - Row area, x 1.04 / 0.54 (um\ :sup:`2`)
     - 9,013
     - 16,483
   * - Macros and halos (um\ :sup:`2`)
     - 11,177
     - 11,177
   * - Core height at 112.914 um, even rows (um)
     - 179.28
     - 245.16

The synthesized slice of run P3 has 83% more cell area than the estimate, and
the scripts size the slice from the netlist, so the outline is the run's. The
slice is more than twice as tall as wide, as DR-14 asks, and its die with
1.08 um margins is 115.074 um by 247.32 um.

Die width
~~~~~~~~~

The longest one-cycle path is the broadcast from the station at the west end
to the farthest slice pin. Its budget at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ps
   * - Clock period
     - 1,000
   * - Setup uncertainty
     - -30
   * - Skew between the levels, estimate
     - -40
   * - Setup of the slice's pin register (``SDFHx1``, SS)
     - -40
   * - Left for clock-to-output and wire, with 5% OCV
     - 890 / 1.05 = 848
   * - Station clock-to-output (``SDFHx2``, SS, 40 ps clock slew)
     - -120
   * - Left for the wire
     - 728

The clock-to-output and setup figures are read from the kit's slow Liberty
tables. At about 45 ps per 80 um of repeated wire, 728 ps reach about 1,290
um. The first architecture figures (760 ps, 1,350 um) took a little less
off. We keep the die under 1,000 um wide, which leaves at least 290 um of
reach, about 160 ps.

The tile's floorplan script builds the width from the bottom row: N - 2
slices, plain channels of 6 um, a 10 um channel under the AHB-Lite pins in the
middle of the row, and 5 um at each edge. With six slices and the slice
abstract of run P3 (115.074 um by 247.32 um) that is 4 x 115.074 + 2 x 6 + 10
+ 10 = 492.296 um, or 492.48 um on the script's 0.432 um placement grid, well
inside the broadcast's reach. The upper-left quadrant, 246.24 um wide, holds
slices 4 and 5 above slices 0 and 1, and the corner units sit at the inner
corner as described above. At eight slices the same rule gives 734.832
um and leaves about 120 um of the upper-left quadrant for the corner units.

Spine height
~~~~~~~~~~~~

The spine is the only place the top can route horizontally, because M7 is
vertical and M8 and M9 carry power. Horizontal tracks in it are M4 (0.048 um
pitch) and M6 (0.064 um), 36.5 tracks per um of height. M2 serves the cells'
pins. We plan on 60% of those tracks for long wires, 21.9 per um, and leave
the rest to via stacks of the power grid and to the pins of the nodes and
repeaters.

The east half of the spine is the narrowest and carries, just east of the
corner, the wires of the bottom slices there (3, 4 and 5 of eight, or 2 and
3 of six):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Wires
     - Eight slices
     - Six slices
   * - Broadcast bus (256 data, 32 keep, 128 user, last, one valid a slice)
     - 420
     - 419
   * - East egress chain (357-bit item, valid, ready)
     - 359
     - 359
   * - Settings
     - 35
     - 35
   * - Buffer responses (shared bus of 101 bits, one valid a slice)
     - 104
     - 103
   * - Buffer requests, 39 a slice
     - 117
     - 78
   * - Credits and statistics, 9 a slice
     - 27
     - 18
   * - Scan, scan enable and reset
     - 14
     - 10
   * - Total
     - 1,076
     - 1,022

1,076 wires at 21.9 per um need 49 um, so the east spine must be at least
50 um tall for any count, and the west spine, between the two rows, 100 um.
The script rounds the spine up so that the middles of the two rows lie a
whole number of M8 pitches (21.6 um) apart, which lets one M8 pattern land on
the M6 straps of both rows. With the slice of run P3 that is 17 pitches, an
east spine of (17 x 21.6 - 247.32) / 2 = 59.94 um and a die
2 x (5 + 247.32 + 59.94) = 624.52 um tall, whatever the count. At six slices
each quadrant is 246.24 um by 312.26 um. A global-routing trial on the placed
tile of run T4 (eight slices) found no area above capacity, and its tightest
place in the east spine, where the wires turn down into slice 4's pins.

Port budgets
------------

A slice has one pin set and one set of budgets for all of its placements, so
each budget is taken from the placement where it is worst. Delays are from the
clock at the slice's pin, with 5% OCV on cells and wires, a station or node
clock-to-output of 120 ps and a setup of 40 ps at the far register.

The budgets were derived on an earlier planning outline of eight slices, 760
um wide with 171 um slices, and with each far pin at the slice's far corner.
At six slices (492.48 um by 624.52 um) and with the pin order of the
floorplan description (station pins west of the slice's middle, egress and
buffer pins east of it), the far end is slice 3 and the long paths are much
shorter. The same derivation then gives the last column. We keep the
budgets, which hold for any count from six to eight and leave the top about
100 to 190 ps of margin at six slices.

.. list-table::
   :header-rows: 1
   :widths: 22 24 22 16 16

   * - Pins
     - Far end
     - Derivation
     - Budget (ps)
     - Six slices (ps)
   * - ``bc_*``, ``cfg_*``, reset, scan in
     - Station to slice 5 of eight, 795 um
     - 1.05 x (120 + 447)
     - input 595
     - 403 (470 um)
   * - ``credit_*``, scan out
     - Slice 5 of eight to the station, 795 um
     - 1.05 x 447 + 40
     - output 510
     - 317 (470 um)
   * - ``brsp_*``, ``breq_ready``
     - Corner to slice 0, 475 um
     - 1.05 x (120 + 267)
     - input 406
     - 306 (304 um)
   * - ``breq_*``, ``stat_event``
     - Slice 0 to the corner, 475 um
     - 1.05 x 267 + 40
     - output 320
     - 220 (304 um)
   * - ``eg_ready``
     - Own node, 85 um
     - 1.05 x (120 + 48)
     - input 176
     - 176
   * - ``eg_*``
     - Own node, 85 um
     - 1.05 x 48 + 40
     - output 90
     - 90

Every output of the slice comes from a register, and every input goes
straight to one except ``eg_ready`` and ``breq_ready``, which come from
registers of the top and only steer two-entry output buffers. A slice path at
a pin therefore needs about 100 to 150 ps, and each budget leaves the slice
at least 330 ps for it. Flat timing of both levels with extracted parasitics
confirms the budgets in every placement.

Placed timing bears this out so far. Run T4 (eight slices, no timing repair)
missed by 205.4 ps into slice 5 on long top wires buffered for slew only.
With setup repair at placement and the units fenced, run T8 met at eight
slices with 57.6 ps and run T9 at six with 96.0 ps. Run T21, at six slices
with the slice's views from its routed layout and 60 ps of margin in the
placement repair, met at placement with 108.6 ps, the broadcast reaching
slice 3 with 138.8 ps to spare and the buffer responses with 149.3 ps. With
the parasitics of a global-routing trial every path still met, by 24.6 ps,
though the trial left 9,111 tracks of overflow, at most 141% at the ingress.
These figures use ideal clocks, so they are estimates until the top's clock
tree and detailed routing are built.

Throughput
----------

A slice takes one segment per 8-cycle slot and writes 32 bytes a cycle into
its staging ring. Eight slices together take one segment a cycle, and
64-byte frames (two beats) need only four slices busy to reach line rate.
With six slices the tile takes three segments every four cycles. Each slice
buffers 512 beats and 8 headers, enough for several long segments, so a
short burst of segments to one slice does not stop the others. The staging
read of the egress gives way to the write in the same bank, about once per
segment, which the line-rate figure includes.
