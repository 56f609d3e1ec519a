Verification
============

The tile is verified at its ports by one self-checking testbench,
``tb/lro_tile_tb.sv``, which plays the host: it feeds segments, serves buffer
requests, keeps guest memory from the AXI writes, answers with B responses and
takes the used elements. What the guest should see comes from a reference
model in Python, ``model/lro_model.py``, written from the specification
alone. The slice is tested where it stands, inside the tile.

Reference model
---------------

The model takes frames in ingress order, sends each to its slice by the flow
hash, and applies the merge rules of the specification to that slice's 64
contexts. For every packet the guest will see it gives the segments it
carries, the first segment's header with the IPv4 total length and checksum
rewritten, the payload, the virtio-net header and the used elements for a
given buffer length. For every slice it gives the buffers used, the packets
and the buffer requests (one per buffer used, plus the buffer held ahead for
every context).

Merge decisions do not depend on timing, with four exceptions: timeouts,
flush-all, settings changes and refused buffers. The model knows nothing of
time, so the stimulus marks the point where the testbench guarantees that such
an event has acted, and the model applies it there:

* a timeout or flush closes every open context at its marker. The stimulus
  waits long enough first (``TIMEOUT`` + 2,048 cycles for a timeout, the
  crossing plus 512 cycles for a flush). A flush is written 300 cycles after
  the last frame, because a context that opens while the flush passes may
  stay open.
* a refused buffer drops its context's data. The runs refuse only every
  buffer of a virtqueue, the first buffer or the buffer held ahead of a new
  context, or a later buffer of a frame delivered alone, so what is dropped
  does not depend on when the answer comes. A frame cut short that way may
  keep its IPv4 length or get the shorter one, and both are accepted.
* a settings change takes effect at its marker. Frames that are not keyed
  are sent at line rate while the update crosses, so no keyed frame can see
  either value, and the testbench checks that ``STATUS[0]`` has cleared before
  the first keyed frame after them.
* a core reset drops every open context and starts a new epoch.

Flows whose contexts may time out at any moment (the runs of timeouts during
long segments and the busy flows of the single-slice workload) are marked
timing-free. For them the model still gives every segment, but a packet
boundary is only fixed where the rules force one regardless of timing (a flow
change on the index, an ACK or window change, a segment delivered alone).

Case files
----------

``model/gen_cases.py`` builds every run from Python descriptions of its
traffic and writes two files per run into ``tests/cases/``: ``NAME.stim.hex``,
the testbench's script (frames, idle time, register accesses, host settings,
resets, scan shifts, measurement windows) and ``NAME.expect.hex``, the model's segments per
flow in delivery order and the per-slice counts. Both are read with
``$readmemh``. Frames are stored as their header bytes plus a payload seed,
and the payload byte at sequence number *s* is
(157 *s* + 59 *seed* + 23 (*s* >> 8)) mod 256 in both the model and the
testbench. After a change to the model or a run, the files are written again
with ``python3 model/gen_cases.py`` and committed with it.

The host
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Host behaviour
   * - Segment ingress
     - Frames back to back, ``tuser`` on the first beat and noise on the
       others. After a core reset the next frame is offered in the first cycle
       after the reset ends.
   * - Buffer requests
     - Answered from per-virtqueue settings: buffer length, latency range,
       in order or shuffled, status none, or a misaligned address. Every
       buffer gets its own 64 KB slot, placed at a varying offset inside a
       4 KB page so that bursts meet page boundaries. Ids follow the slot or
       are scrambled. With ``HOST_REPOST`` set, a released buffer is handed
       out again before any other, as a host that recycles its buffers at
       once would do. A virtqueue's chosen request (for example its second,
       the buffer held ahead of a new context) can be held back until the
       stimulus lets go, and the held answers then go out back to back. A
       refusal can be given as status none or as a misaligned buffer. On
       request, the host answers the request it holds at the pin before it
       takes it, or in the cycle it takes it, with a buffer it never handed
       out.
   * - Guest writes
     - ``awready`` and ``wready`` random at a set percentage. Each W byte is
       stored in guest memory. B responses come after a random latency, in
       order per AWID and in any order across IDs, with SLVERR on every
       *n*-th burst when asked.
   * - Used elements
     - ``cpl_ready`` random at a set percentage. Elements are gathered per
       packet by virtqueue and first buffer id, and the packet is checked when
       the last one arrives.
   * - Registers
     - AHB-Lite accesses on the fabric clock. A settings write is followed by
       reads of ``STATUS``, the first of which must show the update in
       flight, until the update has crossed. During a fabric reset a write
       of ``MAX_LEN`` must be ignored and a read of ``VERSION`` return 0. The
       reset is followed by an access on the first edge after it, and the
       next checked access comes on the fourth edge, as the specification
       allows.

How results are compared
------------------------

On the last element of a packet the testbench rebuilds the packet from the
buffers in element order, from byte 12 of the first buffer, and finds its flow
from the virtqueue and the addresses and ports in its header. It then takes
the flow's next expected segments from the model and checks:

* the header against the first segment's, with the IPv4 total length set to
  the packet's and the header checksum updated as RFC 1624 does it (so a
  checksum that was wrong on arrival stays wrong)
* the payload byte by byte, segment by segment, and that the packet ends
  exactly at a segment's end
* that the packet starts where the model starts one and ends where the model
  ends one (for timing-free flows, only where a boundary is forced, and the
  merged IPv4 length and the 255-segment limit instead)
* the virtio-net header: flags, GSO type and size, header length, segment
  count and ``num_buffers``
* that every buffer of the packet was requested by the flow's slice, and that
  nothing was written beyond the packet's bytes in its last buffer when the
  model drops no held bytes
* that bytes 0 to 11 of the first buffer were never written

Elements of one packet are gathered by virtqueue and first buffer id, since
the element of a full buffer leaves before the packet closes. Each element must
name a buffer that is handed out and not yet used. The specification holds an
element back until every earlier write of its slice has its B response, but
the testbench checks only the writes into the packet's own buffers. An
element must come after the B responses of every burst into its buffer,
and the last one after those of every buffer of the packet. The element of a
packet's first buffer is the exception, because the header rewrite at close
goes into that buffer again and may be issued after its element, so only the
last element waits for it. Writes of the same slice into other packets'
buffers are not checked against the element (see `What is not checked`_).

A release must name a handed-out buffer once, and it fails while any write
into that buffer still has no B response. No byte may be written into the
buffer afterwards. At the end of the run every buffer handed out must have been used or released exactly once, every
packet of the model delivered, and each slice's buffers used, packets and
buffer requests must equal the model's (slices with a timing-free flow or a
virtqueue without buffers are left out of the counts).

A write error must be reported only on an element of a slice that has had a
failing B response, and the last failing response of each slice must be
followed by a flagged element. Where the model can count every event, the
statistics registers are read at the end of the run, 1,200 cycles after the
last packet so that the last copy has crossed. The counters of refused buffer
responses and of failing B responses are compared with the host's own
counts.

Checks in every cycle
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - When
   * - Every valid and ready of the core ports low
     - Every cycle in which ``core_rst_n`` is low, from the cycle it falls,
       and the two cycles after it rises
   * - No unknown valid, ready or ``m_axi_wlast``, and no unknown payload
       with its valid
     - Out of core reset (four-state simulation only)
   * - AW, W, element and buffer request held stable until taken
     - Out of core reset
   * - ``m_axi_awsize`` 5, ``m_axi_awburst`` 1, at most 16 beats, 32-byte
       aligned, no 4 KB crossing, inside one handed-out buffer, AWID equal to
       the slice that asked for the buffer
     - Every AW transfer
   * - Every byte written lies in a handed-out buffer, WLAST on the last beat
     - Every W transfer
   * - A byte written again keeps its value, except at buffer offsets 28 to
       49, where the IPv4 length and checksum of any ``l3_offset`` lie
     - Every W transfer
   * - ``m_axi_bready`` and ``buf_rsp_ready`` high
     - From 16 cycles after the core reset ends
   * - ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0
     - Every fabric edge, fabric reset included
   * - Reserved element bits 0, request id and tag fields as specified, at
       most 16 requests outstanding per slice, a write error only after a
       failing B response of the same slice
     - Every element and buffer request

Runs
----

Each run is one ``+test=NAME`` of the testbench and has a watchdog of 100,000
cycles, and a run also stops when the ingress has taken no beat for 8,000
cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Traffic and checks
     - Findings
   * - ``workload``
     - Mixed sizes over 16 flows spread evenly over the slices with the
       outputs always ready, with enable cleared and set again and a flush,
       all at line rate. Then 64-byte frames over every slice, then 64-byte
       frames on one slice while a quiet flow there must close by timeout
       within one scan pass. Last, twelve flows on one slice, each on its own
       context index, send 256-, 240- and 224-byte frames and then
       1,500-byte frames back to back, with buffers of 65,535 bytes answered
       in the next cycle. Prints the seven throughput figures, each with
       the payload bytes its window accepted and wrote, and applies the
       specification's rule for a window whose queues are still filling
       (Throughput and latency).
     - DR-3, DR-7, DR-13, SP-1, SP-2
   * - ``core_reset``
     - A 3,000-byte ``MAX_LEN``, then a core reset with bursts half sent, B
       responses and buffer requests outstanding, a frame offered as the
       reset ends, and the flow resent from its first byte. The new packets
       must still follow the 3,000-byte limit. A second reset, four cycles
       long (the shortest allowed), comes while the write channel is slow.
       Last, with contexts open and the ports idle, a scan shift of 1,000
       cycles with both clocks at 10 ns and random ``scan_in``, then both
       resets together. The same flows must then come out right on the
       registers' reset values, and no assertion may stop the shift.
     - DR-1, DR-2, DR-4, DR-20
   * - ``fabric_reset``
     - Register reset values, clamps and read-only registers. A fabric reset
       in mid-traffic, after which the core keeps the 3,000-byte limit. A
       fabric reset during a settings update, after which the handshake must
       serve a new update. Then twelve core resets, each with a fabric reset
       from one of the first 12 fabric edges after the core reset starts, so
       that they meet every step of the core's settings fetch. With no
       register write, ``s_axis_tready`` must rise within 32 core
       cycles after the later of the two resets ends, and traffic then
       runs under the registers' reset values.
     - SP-4, DR-20, DR-21
   * - ``collide_ooo``
     - Two and three flows on one index, a segment not merged on another
       flow's index, holes filled late, a lost segment followed by later
       ones and one far ahead, a fifth range, ranges that grow, segments
       behind or overlapping held bytes, a sequence number that wraps, a held
       segment past ``MAX_LEN``, a ninth context of a slice trying to hold
       while eight hold. On every slice, four ranges that end up back to back
       are joined by one segment, in each of the 24 orders of range numbers,
       a quarter of them across 512-byte buffers, and a segment overlaps each
       range number in turn. On every slice and range number, one range is
       joined while three stay held, and a FIN then closes the packet at the
       next hole, so its segment count leaves out only the held pieces. A
       buffer held ahead that takes only bytes past a hole and is released at
       close, while the B responses of its slice
       (AWID 1) take 400 to 500 cycles and ``HOST_REPOST`` hands released
       buffers out again at once. Statistics checked at the end.
     - DR-8, DR-16, DR-22
   * - ``timeouts``
     - Four flows of long segments on two slices with a 300-cycle and then a
       0-cycle timeout, and flushes in mid-traffic. Timing-free, so every
       byte must arrive once and in order, whatever the split. Then, after a
       core reset, one flow of slice 3 whose twelfth segment is in flight
       from ring entry 11 while the scanner visits its expired context. That
       flow is not timing-free, so its context must not close before the
       segment.
     - DR-6
   * - ``limits``
     - A packet of exactly 65,535 bytes over 4 KB and over 16 KB buffers,
       ``MAX_LEN`` and its clamps, an
       oversize frame inside a flow, 256 small segments, a corrupt segment in
       mid-flow, ACK, window and timestamp changes, every flag and option
       that stops a merge, a wrong IPv4 checksum, frames that are not keyed,
       and eight oversize frames in a row on every slice inside a flow. On
       every slice, twice, a corrupt segment whose verdict lands while the
       good segments ahead of it wait in the header queue for a slow first
       buffer. Statistics checked at the end.
     - DR-9, DR-10, DR-17
   * - ``buffers``
     - One virtqueue answering none and one answering misaligned addresses
       while the others run at line rate. A late response for a closed
       context, in-order segments before a slow first buffer, two flows
       sharing a virtqueue over 512-byte buffers with scrambled ids,
       128-byte buffers, and a frame delivered alone whose second buffer is
       refused, which must end at the bytes written with DATA_VALID clear.
       Twenty refused first buffers on every slice, more than its request
       table has entries, while eight contexts per slice stay open with their
       buffers held ahead and must merge their next segment afterwards. Then
       every slice's staging is filled while ``m_axi_wready`` is high in only
       10% of cycles, after the releases of misaligned buffers, so a staging
       beat freed twice would be overwritten. A buffer held ahead refused,
       with status none and misaligned, at nine delays from 0 to 24 cycles
       after the last beat of an in-order segment that spills into it, where
       the segment must open a context or end the packet cut short and never
       be lost. Stray responses, with status 1 and 0, for a request held at
       the pin, which must be ignored. A first buffer arriving in entry 5 of
       slice 0's request table for the second time in one round of the
       arrival pick, while the buffer held ahead in entry 0 has not arrived
       and the segment that spills into it must wait. ``STAT_1`` to
       ``STAT_3`` and ``STAT_6`` checked at the end.
     - DR-5, DR-15, DR-18, DR-19
   * - ``mixed``
     - Random traffic over 24 flows and two rivals on their indices: segments
       of random size, out-of-order pairs inside the current buffer, ACK and
       window changes, every kind of segment that is not merged, retransmits,
       frames that are not keyed and oversize frames, with buffer lengths of
       256 to 4,096 bytes, scrambled ids and random backpressure everywhere.
       Statistics checked at the end.
     - DR-10, DR-17, DR-19
   * - ``counterexamples``
     - The counterexamples of the two protocol models, replayed at the ports
       (listed below).
     - DR-2, DR-6, DR-10, DR-20, SP-3
   * - ``backpressure``
     - Slow ``awready`` and ``wready``, B responses up to 300 cycles late with
       SLVERR on every seventh burst, ``cpl_ready`` low for a long stretch,
       a slow buffer request port, and a flush of every context while the
       request port takes nothing, so the releases queue up. Before the flush,
       fifteen contexts are open on every slice with late, shuffled buffer
       responses and a slow request port, so every entry of each request
       table is used. After it, fifteen contexts per slice on virtqueues of
       their own, with the request port ready in 10% of cycles, have their
       buffers held ahead answered in one burst per slice once all have been
       asked for, and a second segment on each then spills into that buffer.
       Last, the B responses of slice 2 come 2,000 cycles late while it
       closes two packets, and a packet and a frame delivered alone on each
       other slice must get their used elements within 1,500 cycles, while
       slice 2's wait for its B responses.
     - DR-2, DR-23, DR-24

Counterexamples of the protocol models
--------------------------------------

Each counterexample of the Murphi models (``make -C formal faults`` prints
them) is replayed in the ``counterexamples`` run. The models work on one
context or two slices at the cycle level and slot phases can't be aimed at
from the ports, so we recreate the same order of events with traffic that
makes it likely, and move the deciding event one cycle at a time across a slot
where the order hangs on a single cycle. The outcome is checked exactly, since
it does not depend on the cycle the events meet in.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Counterexample
     - Replayed as
   * - The lookup's hit used on a context that a refused buffer has closed
       (``FAULT_USE_LOOKUP_HIT``)
     - Two back-to-back 64-byte segments of a new flow whose first buffer is
       refused just after the second segment's lookup, with the answer moved
       from 1 to 8 cycles after the request. The first segment must vanish
       and the second come out alone in a context of its own. Also two rival
       flows alternating on one index with 64-byte frames, so every lookup is
       stale by its update, and a flush between a long segment's lookup and
       its update followed by a corrupt segment, on a normal virtqueue and on
       one whose buffers are refused.
   * - A context closed by a refused buffer held ahead (the none lane of
       the slot model)
     - A new context whose second request, for the buffer held ahead, is
       refused. It must close with its first segment, and the flow's next
       segments open a new context.
   * - The scanner closing a busy context (``FAULT_SCAN_IGNORES_BUSY``,
       ``FAULT_BUSY_FROM_TAKE``)
     - A flow whose first buffer is held for 1,200 cycles under a 512-cycle
       timeout, and then another under a flush. Each must give exactly one
       element with its segment, and a segment after the flush a packet of
       its own. Also a flush between a rival's updates of one context, and on
       every slice a flush while one flow streams 24 segments of 47 and 48
       beats at line rate, first on a context index below 32 and then on its
       complement. That context always has a segment between lookup and
       write-back, so the whole stream must come out as one packet.
   * - Update before the checksum verdict (``FAULT_MERGE_BEFORE_VERDICT``)
     - A corrupt 1,448-byte segment inside a run of long segments. It must
       come out alone with DATA_VALID clear and split the run in two.
   * - Used element visible before the B response of its data
       (``FAULT_EARLY_RELEASE``, ``FAULT_COUNT_AT_HANDSHAKE``)
     - One slice's B responses delayed by 300 cycles while another slice's
       return at once. A packet of two bursts whose second B response is
       held for 200 cycles after the first came back. A one-burst packet sent
       while ``m_axi_awready`` stays low for 100 cycles and ``m_axi_wready``
       high. The testbench checks every element against the B responses of
       its buffers and every packet byte against what was written.
   * - B response from before the reset counted (``FAULT_B_REGISTER_KEPT``,
       and ``PARTNER_RESET`` false)
     - A core reset right after an edge that took a B response, then new
       writes of the same slice whose responses take 250 cycles. A core reset
       once 3 beats of a burst of 8 or more have been sent, with bursts of the
       same slice awaiting their B responses, then a packet of that slice. An
       old response counted again would release the new elements early, and
       the cut burst must not lend its beats to the next one. The testbench,
       as the partner, drops every outstanding response at the reset, which
       is the behaviour the tile relies on.

Running
-------

Every run is built and run as the sign-off does it, from the project's root::

    verilator --binary --timing --top-module lro_tile_tb -Irtl \
        <RTL files of designs/lro_tile.json> rtl/models/*.sv tb/lro_tile_tb.sv
    obj_dir/Vlro_tile_tb +test=workload +period_ns=1

The runs end with ``BENCH PASS`` or ``BENCH FAIL``, and every error line names
the cycle, the flow and the byte or field that differed. Adding ``+verbose``
prints every register step, AW transfer, buffer response, release and used
element, and ``+seed=N`` changes the host's random choices (latencies,
response order, backpressure) without changing the traffic. Before the runs
grew the request tables, range chains, overlaps, cut frames and the stream
flush, seeds 1 to 8 on every run, and 9 to 25 on ``backpressure``,
``buffers``, ``core_reset``, ``counterexamples`` and ``mixed``, passed in the
two-state build, and every run passed in four-state simulation. The grown runs
have passed with seed 0 on every run, seeds 2 and 3 on ``backpressure`` and
``buffers``, seeds 2, 3 and 5 on ``collide_ooo`` and seeds 3 and 7 on
``counterexamples``, in the two-state build only. The runs of commit
29e0db9 pass with seed 0 on every run through the sign-off bench, and with
seeds 2 and 3 on ``backpressure``, ``buffers``, ``collide_ooo``,
``counterexamples`` and ``limits``, in the two-state build. Together they
take 28 seconds and reach 99.4% of the RTL's lines and 98.7% of its
branches.

The reset and release checks were each seen to fail on the RTL before the
fix they cover. With the core ports not yet gated by ``core_rst_n``,
``core_reset``, ``fabric_reset`` and ``counterexamples`` found 8, 48 and 8
cycles with a valid or ready high in reset.
With releases still sent straight from the slice's buffer table (commit
621cf7b), ``collide_ooo`` found a buffer released with 3 writes unanswered
and then 980 errors as the buffer was used again. The fabric resets during
the settings fetch passed on the RTL unchanged, and failed at the first
fabric edge on a copy whose fabric side kept the core's request as a pulse
that its reset clears. We have no record yet of the whole set of runs on the
merged RTL of commit 69f26cc.

The check that a byte keeps its value failed on the RTL with the IPv4
rewrite moved 10 bytes earlier (``core_reset``: byte 18 of buffer 16 written
as 02 and then as 07), and the model stops with an error when a run holds a
segment on a slice with more than 15 open contexts, where the buffers held
ahead depend on timing. Each comparison was seen to fail on a case
file altered by hand: a changed
payload seed, a packet boundary moved, a header byte changed, a checksum-valid
flag inverted and a per-slice buffer count raised each stopped the
``collide_ooo`` run with the matching error. Four changes made by hand to a
copy of the RTL were also caught: a write-error bit that is never set and a
write-error counter that never counts (both by ``backpressure``), the
DATA_VALID and RSC_INFO flags swapped (by six runs), and a ``MAX_LEN`` floor
of 1,400 (by ``fabric_reset``).

Mutants
-------

The sign-off check draws its mutants from the slice and from the tile, and
the slice's draw lands in slice 0 of the tile. Most survivors of the first
draws sat in the buffer table, the range chains, the abort flag of a header
entry and the busy ring. They only showed when a slice had every request
entry in use, when slice 0 held out-of-order data, or when the scanner met a
busy context, and the runs above now reach those cases. A slice holds at
most 15 buffers ahead and keeps one request entry back for a first buffer,
so which contexts hold a buffer ahead depends on timing once more than 15
are open. The model then gives the slice's request count as a range, and
``limits`` opens all 64 contexts of one slice and reopens them at random
with no stall.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 44

   * - Draw
     - Caught
     - Survivors
     - Source of the figure
   * - Tile, all modules
     - 28 of 30
     - 5, 18 (13 set aside)
     - sign-off mutant check of commit 532dd73
   * - Tile, control logic
     - 18 of 20
     - 105, 109 (90 read as equivalent)
     - sign-off mutant check of commit 532dd73
   * - Slice, all modules
     - 28 of 30
     - 7, 30 (3, 18 and 23 read as equivalent)
     - sign-off mutant check of commit 532dd73
   * - Slice, control logic
     - 19 of 20
     - 101 (97 read as equivalent)
     - sign-off mutant check of commit 532dd73

The checks ran as ``signoff run signoff/NAME.toml --only
bench,coverage,mutants`` on commit 532dd73, whose RTL is that of release 1.2
(c1352a0). Survivors are read as equivalent, not proved, where the check
says so. The release runs drew the same mutants and, before the cases of
``buffers`` and ``timeouts`` that catch the slice's 28 and the tile's 25,
counted 27 of 30 in both draws of all modules.

Each added case was seen to fail on the mutant it was written for:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Mutant and failure
   * - ``counterexamples``: stream on a context index and on its complement
     - Tile 15, the lookup's context bit 2 stuck at 1 in slice 1, so the busy
       ring records another context. The scanner closed the stream's context
       under update: "packet closed before segment 15, where the model
       merges".
   * - ``backpressure``: buffers held ahead answered in one burst, request
       port ready in 10% of cycles
     - Tile 29, entry 15's arrival event in slice 5 dropped when it is not
       taken in the cycle it is raised: "not drained after 4000 cycles" and
       two buffers neither used nor released. Tile 28, the request slot of
       slice 0 taking the tag of the slice's next request: "buffer request
       tag 00 reused while outstanding".
   * - ``buffers``: contexts held open across twenty refused first buffers
     - Tile 103, entry 5 of slice 5 taking the refusal of another entry. A
       context with its buffer held ahead in that entry was closed: "packet
       closed before segment 1, where the model merges".
   * - ``buffers``: staging filled under a slow write channel
     - Tile 104, a release that keeps the free count of the write before it,
       so beats are freed twice: "ingress has not taken a beat for 8000
       cycles".
   * - ``collide_ooo``: one range joined while three stay held
     - Tile 98, the joined range's segment count not cleared: virtio-net
       header with ``csum_start`` 2 where 3 segments were merged. Slice 15,
       the chain-end table written at another entry: "payload byte 0 is 00,
       expected cf".
   * - ``limits``: failed verdict while good segments wait in the header queue
     - Slice 104, one header entry's checksum flag following every verdict:
       "packet closed before segment 5, where the model merges".
   * - ``buffers``: entry 5 of slice 0's request table arriving twice in one
       round of the arrival pick, while the buffer held ahead in entry 0 has
       not arrived
     - Slice 28, bit 4 of one step of the lowest-bit search inverted in the
       arrival-event pick. Once every pending event has been served in the
       round, the search over all of them finds no entry when the lowest is
       entry 5 or 13, and two entries when the lowest is among entries 1 to
       4 and entry 5 is pending too (or entry 13 with none of 5 to 12). Here
       it found none, and the table presented an arrival for entry 0 (the
       encoding of an empty pick). The context whose buffer ahead waited in
       entry 0 took it before its answer and wrote its next segment over its
       first buffer: "byte 12 of buffer 25342 written as 02 and then as d5".
   * - ``timeouts``: after a core reset, a segment in flight from entry 11
       of slice 3's busy ring while the scanner visits its expired context
     - Tile 25, entry 11 of slice 3's busy ring never marked. The scanner
       closed the context under update, and the segment opened a new one:
       "packet closed before segment 11, where the model merges".

The tile's survivors are left for these reasons:

* 5 inverts the unit start of slice 4's egress node, so its round robin
  charges credits in cycles in which no unit starts. That only changes which
  of two waiting units goes first. In ``backpressure`` between cycles 1,000
  and 4,000 the six slices wrote 257, 256, 274, 259, 252 and 242 beats with
  the RTL as written, and 254, 246, 277, 259, 257 and 227 with the mutant (a
  run of each on the mutant build), which is within the spread of the RTL
  itself. The order between slices is free.
* 18 holds a range RAM's read enable high. Its data are only taken in the
  cycle after a read that the RTL also makes (after a segment's read and
  after the scanner's), so no output changes. The proof did not finish on
  the tile.
* 105 marks a header entry ended from its second beat. The entry is still
  presented only once its checksum verdict is known, and the verdict comes
  after the last beat, so the ended flag adds nothing at the ports.
* 109 toggles bit 3 of the scan position in every cycle of a slot. The
  scanner then steps from context *x* to (*x* xor 8) + 1, which still visits
  all 64 contexts once per pass, with the flush marks and the time base in
  step. Only the order of closes within a pass changes, and it is free.

The slice's other survivors change nothing at the ports as we read the RTL:

* 7 inverts the parity copy that steers the key RAM port, which then stays
  with the context update. The early lookup's hit and generation feed only
  an assertion, because the update compares the key itself, so the ports
  cannot tell the difference. The lookup's latency script sees it.
* 30 holds ``action[1]`` at 1 in the compare for the close-and-open label of
  the case that forms the slot's three queue commands. In the check's
  mutated netlist that compare feeds only the kind of the third command,
  which becomes a write instead of a drop after a close-and-open. A
  close-and-open fills only the first two queue slots (its ``slot_plan`` is
  011), so that command is never written into the queue.
* 101 loads the current buffer's limit (``a_cur_lim``) in every cycle
  instead of in phase 3 of the slot only. The limit is read only in phases 4
  and 5, by the sequence compares and the rule's candidates. Its inputs
  (``w_next``, ``w_room``) change only at the state load at the end of phase
  2 and at the commit at the end of phase 6, so in phases 4 and 5 the mutant
  holds the value that the RTL loaded in phase 3.

For 30 and 101 the check's proof found no difference within 8 cycles of its
start and stopped there. With the case files of commit bad47aa, every run of
the mutant bench of the release run of c1352a0 ends with the same verdict
and the same cycle count with 7, 30 or 101 as with no mutant. We read 30
and 101 as equivalent in effect, but neither has been proved.

The ECO
-------

The ECO's tests run on a copy of the sources. ``make eco-src`` copies the
frozen RTL and testbench to ``build/eco/src/``, applies ``eco/rtl.patch`` and
``eco/tests.patch`` there, and writes every run's case files again with
``python3 model/gen_cases.py --eco``, so that the model follows the ECO
revision of the merging rules. The committed case files and the frozen
sources stay as they are. ``make eco-test`` then runs the twelve runs of the
patched testbench on the patched RTL, and ``make eco-test ECO_RTL=frozen``
runs the same testbench and case files on the frozen RTL. Two of the twelve
runs belong to the ECO alone. ``eco_marks`` holds the plain differences and
``eco_corners`` the differences that meet the other rules, a limit or a
buffer. Each directed case in them is also written as a run of its own,
``eco_case_NAME``, and ``make eco-case-test`` runs all of them alone, with
``ECO_RTL=frozen`` on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 14 52 18

   * - Case
     - Run
     - Traffic
     - Findings
   * - ``ecn_mid_flow``
     - ``eco_marks``
     - One segment of another code point in mid-flow, for each bit of the
       code point alone and both together, on every slice
     -
   * - ``ecn_after_run``
     - ``eco_marks``
     - Runs of one code point after another, each merging among itself
     -
   * - ``psh_last``
     - ``eco_marks``
     - Bursts whose last segment carries PSH, left open until the next
       burst or the flush
     - DR-30
   * - ``psh_first``
     - ``eco_marks``
     - PSH on a context's first segment only, then a run that all carries
       PSH
     -
   * - ``both_differ``
     - ``eco_marks``
     - ECN and PSH differing together, both ways
     -
   * - ``rules``
     - ``eco_marks``
     - A differing segment of a rival flow on the index, a marked
       retransmit behind the expected sequence number, a marked segment
       over a held range, and an ACK change together with a code point
       change. Each flow then goes on with a difference.
     -
   * - ``flags``
     - ``eco_marks``
     - CWR, ECE and URG on CE and ECT(0) segments, reserved bits of TCP
       byte 12 set and cleared in mid-flow, which merge, with AE clear and
       set, and AE and PSH differing
     - DR-28, DR-35
   * - ``ae_set``
     - ``eco_marks``
     - Three in-order segments with AE clear, then three with AE set and
       every other field equal, on one flow per slice with 0 to 3 VLAN tags
     - DR-35
   * - ``ae_clear``
     - ``eco_marks``
     - The same with AE set first and then clear
     - DR-35
   * - ``example``
     - ``eco_marks``
     - The worked example of the revision, on its flow, sequence numbers and
       buffers
     - DR-34
   * - ``held``
     - ``eco_corners``
     - A difference on the in-order segment that fills the hole in front of
       held ranges, on one ahead of a gap and on one that would extend a
       range
     - DR-31, DR-32
   * - ``limit``
     - ``eco_corners``
     - The segment that would bring a packet to 65,535 bytes differs, and a
       segment past the limit differs
     -
   * - ``settings``
     - ``eco_corners``
     - Differences around a lower ``MAX_LEN`` and an enable clear at line
       rate
     -
   * - ``checksum``
     - ``eco_corners``
     - A differing segment that fails its checksum, and a corrupt PSH
       segment in a run without it
     -
   * - ``waiting``
     - ``eco_corners``
     - Differences behind a slow first buffer on every slice and behind a
       slow buffer held ahead
     -
   * - ``beyond``
     - ``eco_corners``
     - A differing segment beyond the window, one that would need a fifth
       range, one 100,000 bytes ahead, and one on a ninth context of a slice
       while eight hold
     - DR-29
   * - ``refused``
     - ``eco_corners``
     - The first buffer of a differing segment's new context refused, a
       context's first buffer refused with a differing segment behind it,
       and a buffer held ahead refused with a differing segment right
       after it. ``STAT_6`` is read against the model's three refusals.
     - DR-27
   * - ``enable_order``
     - ``eco_corners``
     - A differing segment just before an enable clear, the flow's next
       segments while enable is 0, and the flow again after enable is set
     - DR-33

Both ECO runs read the statistics at the end, ``STAT_5`` and ``STAT_6``
included. Under the ECO the ``mixed`` run also sets AE on 6% of its plain
segments and one reserved bit of byte 12 on 3%, about as many as carry PSH.
These draws come from a generator of their own, so the rest of its traffic
is the same as on the frozen design. The rules as built still give the
committed case files byte for byte, since the model's new field (the low bits
of TCP byte 12), its AE compare under the ECO and its count of refusals leave
every other run unchanged. We check that by writing the case files without
``--eco`` and comparing them with the committed ones.

At commit 0bbe907, ``make eco-test`` passed all twelve runs on the patched
RTL. The workload run printed the same throughput figures as the frozen
design:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Bound
     - Patched RTL
   * - ``line_rate_beats_per_kcycle``
     - 1,000
     - 1,000
   * - ``min_size_segments_per_kcycle``
     - 500
     - 500
   * - ``single_slice_segments_per_kcycle``
     - 125
     - 125

On the frozen RTL four runs failed and eight passed. The failing ones were
the two ECO runs and two older runs whose traffic changes marks in mid-flow,
each on a segment merged where the revision closes:

* ``eco_marks``: "flow 202 ... segment 3 (seq 0000076c) merged where the
  model closes", the first of 20 error lines
* ``eco_corners``: "flow 208 ... segment 1 (seq 00000514) merged where the
  model closes", the first of 20 error lines
* ``limits``: "flow 65 ... segment 2 (seq 00000640) merged where the model
  closes", and ``STAT_2`` read 0x4b where the model gives 0x4d
* ``mixed``: "flow 126 ... segment 2 (seq 00000a86) merged where the model
  closes", the first of 14 error lines

``make eco-case-test`` at the same commit passed all sixteen cases alone on
the patched RTL, and with ``ECO_RTL=frozen`` every one of them failed. The
new cases failed on the frozen RTL as follows:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - First error on the frozen RTL
   * - ``rules``
     - The rival flow's third segment, of another code point, merged where
       the model closes (9 error lines)
   * - ``flags``
     - The PSH segment after the reserved-bit and AE segments merged where
       the model closes, and ``STAT_2`` read 6 against 7 (3 error lines)
   * - ``example``
     - Segments 3000, 5000 and 6000 merged where the model closes (8 error
       lines)
   * - ``beyond``
     - Each of the four differing segments ahead was delivered alone where
       the model opens a context, "packet closed before segment 2, where the
       model merges" (15 error lines)
   * - ``refused``
     - The CE segment that follows a first segment whose buffer held ahead
       is refused merged where the model closes (13 error lines)
   * - ``enable_order``
     - The CE segment before the enable clear merged where the model closes
       (4 error lines)
   * - ``held``
     - The CE segment that fills the hole merged and joined the held range
       (19 error lines)

With the AE compare in the patch and the model (DR-35), on top of commit
5251bd0, we ran the same commands again on three RTLs. Release 1.0's ECO is
the patch of commit 5251bd0, built in a second working copy with the new case
files.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Runs
     - Frozen RTL
     - Release 1.0's ECO
     - Patched RTL
   * - ``make eco-test``, twelve runs
     - ``limits``, ``mixed``, ``eco_marks`` and ``eco_corners`` fail
     - ``mixed`` and ``eco_marks`` fail
     - all pass, figures 1,000, 500 and 125
   * - ``make eco-case-test``, eighteen cases
     - all fail
     - ``flags``, ``ae_set`` and ``ae_clear`` fail, the other fifteen pass
     - all pass
   * - ``eco_case_ae_set``, ``eco_case_ae_clear``
     - fail, 13 error lines each
     - fail, 13 error lines each
     - pass

On both older RTLs the two new cases fail in the same way. On each of the
six flows the segment where AE changes (the testbench's segment 3, sequence
0x898) "merged where the model closes", ``STAT_2`` reads 6 against the
model's 12, and every slice reports one packet where the model has two. In
``flags`` the segments where AE changes (segments 2, 9 and 11) merge. Its
reserved-bit segments merge on all three RTLs, as the model expects. On
release 1.0's ECO the first error of ``mixed`` is "flow 140 ... segment 5
(seq 00000ba6) merged where the model closes", on an AE segment.

We also built the patched RTL once with the AE lane fixed at byte 14 of beat
1, as if the l3 code were ignored. Both new cases then failed, with errors on
the four flows that carry VLAN tags and none on the two without, so the cases
tell the lanes apart.

The ECO runs add to the bench's time. At commit 0bbe907 ``eco_marks`` takes
15,870 cycles and ``eco_corners`` 26,098, against 16,325 for the workload
run. With the AE cases ``eco_marks`` takes 19,030 cycles. In the sign-off
check's own build the twelve runs took 34.5 seconds of processor time and 46
seconds on a machine loaded by other jobs, against the 40 seconds that the
bench is meant to stay under.

At commit 5319dba, whose sources are those of commit 0bbe907, we ran the
sign-off check's bench, coverage and mutant checks alone on both ECO
configurations (``--only bench,coverage,mutants``). Both ended SIGNOFF
PARTIAL, as a partial run does, with all three checks passed:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 36

   * - Level
     - Bench
     - Lines, branches
     - Mutants (all, control)
     - Survivors
   * - Tile
     - 12 of 12 runs
     - 99.4%, 98.8%
     - 27 of 30, 18 of 20
     - 5, 18, 25, 105, 109
   * - Slice
     - 12 of 12 runs
     - 99.3%, 98.6%
     - 27 of 30, 18 of 20
     - 7, 26, 30, 99, 100

The survivors are those of the frozen design, discussed under `Mutants`_.
Neither draw placed a mutant on the ECO's compare, so the mutant check says
nothing about it, and the failures on the frozen RTL stand in for that.

Not run or weak:

* A segment that differs only in a reserved bit of TCP byte 12 is merged,
  and the packet shows the first segment's bits. The ``flags`` case and the
  ``mixed`` run show it, but pass on every RTL for that part, since none
  reads those bits.
* AE is taken from bytes 14, 18, 22 and 26 of beat 1 in the runs (l3 codes
  0, 2, 4 and 6). The model's frames place the IPv4 header at 14 plus 4 per
  VLAN tag, so the odd codes (offsets 16, 20 and 24) are not run.
* The sign-off check's bench time was not measured again with the AE cases.
* A refused buffer held ahead while a spilling segment waits for it, with a
  differing segment behind, is specified (DR-27) but not run. The model
  closes a context whose buffer held ahead is refused right after its first
  segment and can't follow a packet cut inside a segment.
* A differing segment on a context that already holds 255 segments is not
  run. Rule 6 closes it the same way with or without the ECO.
* How long a PSH segment waits is checked only against the flush that ends
  each case, not against the timeout.
* The ECO runs were made with seed 0 only, in the two-state build.

Unit testbenches
----------------

Beside the testbench of the tile, ``tb/unit/`` holds nine small benches
that each drive one unit, or a few units wired as the tile wires them, from
their own ports. They were written while the RTL was being developed. They
are quick to run and point at the unit that broke, but they prove nothing
at the ports of the tile and add nothing to the coverage or mutant counts
of the sign-off check. Each bench has its file list, ``tb/unit/NAME.f``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bench
     - Unit
     - What it checks
   * - ``buf_mgr``
     - ``lro_buf_mgr``
     - 3,000 random requests, first buffers and tries ahead, against a host
       that answers out of order with status none, misaligned addresses and
       stray tags. Every grant follows the rule for buffers ahead (DR-39),
       arrivals and entry reads carry the request's fields, no entry is
       handed out while its release waits, every release leaves once on the
       release port and the request port carries requests only.
   * - ``csum``
     - ``lro_csum``
     - 400 random frames of 2 to 64 beats, each verdict against a reference
       TCP checksum
   * - ``ctx_update``
     - ``lro_ctx_update`` with ``lro_timeout``, ``lro_buf_mgr`` and the RAM
       wrappers
     - 17 directed cases, from the worked example of the merge rules to a
       fifth range, range chains, buffers of 128 bytes, a none response for
       a first and for an ahead buffer, a slow ahead buffer and a slow
       egress. Each checks the commands (address, length and source of every
       WRITE, the PATCH, every ELEMENT with its virtio-net header), the
       releases, the statistics pulses and that every frame's staging is
       freed once.
   * - ``egress``
     - ``lro_egress``
     - Commands against a staging ring with random bank conflicts and stream
       stalls: every guest byte, bursts of at most 16 beats that stay inside
       a 4 KB line, the address and length beside each burst's first beat,
       patches at every lane, elements and releases in command order, ring
       beats freed once and in order, a reset in mid-burst, and one beat a
       cycle at full rate
   * - ``slice_smoke``
     - ``lro_slice``
     - Three frames: staging writes, lookup hit and generation, the lookup
       at most 3 cycles after the pin register, the checksum verdict 8
       cycles after the last beat, the header queue fields, no unknown
       control output after reset, and ``breq_op`` and ``breq_id`` at 0
   * - ``tile_buf``
     - ``lro_buf_router``
     - Eight slices' requests and the completion unit's releases onto the
       pins in order with their tags, responses passed to a slice only while
       their tag is outstanding (DR-38), stray responses dropped, and equal
       shares when every slice asks
   * - ``tile_egress``
     - ``lro_egress_node`` chains, ``lro_axi_wr``, ``lro_cpl``
     - Eight slices' bursts, elements and releases: AW and W order and data,
       AWID, at most one burst of W data ahead of its address and three
       addresses ahead of their data, elements and releases never before
       their slice's B responses, the write error bit, other slices served
       while one slice's responses are held (DR-40), equal shares, and at
       least 1,980 beats in 2,000 cycles from all slices, from single-beat
       bursts and from one slice alone (DR-41)
   * - ``tile_ingress``
     - ``lro_ingress``, ``lro_bcast``
     - Mixed frames: flow key, hash, slice, context and the user words on
       the bus, oversize frames, settings stamped between frames, credits,
       ``s_axis_tready`` never low inside a frame and low between frames
       only while some slice lacks room, and line rate
   * - ``tile_regs``
     - ``lro_ahb_regs`` with the reset synchronizers
     - Reset values, clamps, ignored writes, a read right behind a write,
       flush-all carried once, the settings handshake across core and
       fabric resets, and the statistics crossing

Neither CI nor sign-off runs these benches. They are run by hand with::

    make unit-test

The target builds and runs each bench twice, one simulation at a time: in
the two-state build, with two build threads, and in four-state simulation.
It prints pass or FAIL for each bench and run and fails if any run fails.
Logs are kept in ``build/unit/NAME/`` (``run.log`` and
``four_state.log``). A run passes only when it exits with status 0 and the
last line of its log is the bench's pass line, for example ``PASS
buf_mgr_tb`` or ``tile_buf_tb: 8832 passed, 0 failed``. The exit status is
needed because four-state simulation goes on past a failed RTL assertion,
so a bench can still print its pass line at the end. We saw the target fail
on a copy of the checkout in which one expected write length of
``ctx_update`` was changed from 1,000 to 1,001, and on a copy whose buffer
table has an assertion that always fails.

Checks that follow the mends of DR-37 to DR-42 (the spare entry of the
request table, the completion unit's per-slice hold, the burst address beside
the first beat, stray buffer responses and the admission rule) were each seen
to fail on a copy of the RTL with a fault put in by hand, for example a
buffer table without the spare entry, a completion unit that lets one
waiting slice hold the others, or an ingress that asks room for two frames
at every frame. No bench found a difference between the RTL and the
documents.

``make unit-test`` on commit 5148394 passed all nine benches in both runs,
in 5.9 seconds of wall time from empty bench folders, with a sign-off run
using 11 of the machine's 15 cores beside it. The two-state runs also passed
with seeds 0 to 10 (``SIM_SEED``, see ``tools/``), and ``tile_ingress`` with
seeds 0 to 19, on the same bench sources.

Not run or weak:

* ``ctx_update`` has no case for a buffer ahead refused while the flow's
  next segment is under decision (DR-37) or for a try ahead that the table
  refuses (DR-39). The ``buffers`` and ``limits`` runs of the tile
  exercise both.
* The admission check of ``tile_ingress`` counts room from the bench's own
  credit counts with the credits of the last four cycles left out, and
  accepts a hold up to eight cycles after the last cycle without room, so
  an ingress that holds a frame back a few cycles too long passes.
* ``buf_mgr`` counts an entry that the done port frees as open for a try
  ahead even while the entry's misaligned release still waits, as the table
  does. The context engine description (Writing into buffers) does not say
  which is meant. The entry is free again once its release leaves, so a
  first buffer then waits a few cycles at most.
* Each four-state run uses seed 1 only.

What is not checked
-------------------

The order of elements between slices, the split of writes into bursts and the
bytes of a buffer beyond its element's length are free in the specification
and are not checked. An element or release is checked only against the
writes into its own buffers, not against every earlier write of its slice.
That wider order is checked only in the egress model. No run reaches the
limit of 1,001 outstanding bursts of one AWID. The exact cycle of a timeout
or flush is not checked, only that it falls inside the time the
specification gives. The statistics registers are read only where the model
can count every event (no timeouts, no virtqueue without buffers).
