Ports and registers
===================

Lampeter-LRO takes decapsulated TCP segments on a 256-bit AXI4-Stream, merges
the segments of each flow into large receives, and writes them into guest
buffers through a 256-bit AXI4 write master. Buffers are asked for and given
back on a request/response pair, and every buffer a packet fills is reported
as a used element on a 192-bit completion stream. Registers sit on an
AHB-Lite slave in the fabric clock domain. This document gives everything the
tile shows at those ports, so that a testbench can be written from it alone.

Inside, the tile hashes each segment's flow key and hands the segment to one
of ``NUM_SLICES`` reassembly slices (six in this tile, 6 to 8 legal). Each
slice keeps 64 direct-mapped contexts. The design plan describes the units behind the
ports.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Signal
     - Period
     - Use
   * - ``core_clk``
     - 1.0 ns
     - Every port except AHB-Lite
   * - ``fabric_clk``
     - 2.5 ns
     - AHB-Lite only, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 
     - Active low, asynchronous at the pin. Both edges pass a two-stage
       synchronizer in the core domain and act two cycles late.
   * - ``fabric_rst_n``
     - 
     - The same for the fabric domain

A reset must be held low for at least four cycles of its own clock, so that
the synchronizer sees it. Inside the tile it is used as a synchronous reset,
because the kit's scan flip-flops have no asynchronous reset.
``core_rst_n`` is also the reset of the segment, write, completion and buffer
interfaces, so the partners on those interfaces must be reset with it, as AXI
requires. Every functional input is registered
at the tile's boundary and every functional output comes from a register, so
no combinational path runs from an input to an output. The one exception is
``core_rst_n`` itself, which also gates the valids and readies of the core
ports (see `Resets of one domain`_). On the input side, ``s_axis_tvalid`` and
``s_axis_tlast`` pass a few gates before they reach registers, because they
decide the next value of ``s_axis_tready`` (see `Flow control`_).

Segment ingress
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s_axis_tdata``
     - in
     - 256
     - Frame bytes
   * - ``s_axis_tkeep``
     - in
     - 32
     - Byte enables, contiguous from byte 0, all ones except on the last beat
   * - ``s_axis_tuser``
     - in
     - 128
     - Side-band word, sampled on the first beat only
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of the frame
   * - ``s_axis_tvalid``
     - in
     - 1
     -
   * - ``s_axis_tready``
     - out
     - 1
     -

A frame is an Ethernet frame from its destination address on. Byte *i* of the
frame travels in bits [8(i mod 32)+7 : 8(i mod 32)] of beat i/32 (integer
division), so byte 0 is in bits [7:0] of the first beat. Multi-byte protocol
fields keep their network byte order in the frame.

.. list-table:: ``s_axis_tuser``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [6:0]
     - ``l3_offset``
     - Byte offset of the IPv4 header
   * - [13:7]
     - ``l4_offset``
     - Byte offset of the TCP header
   * - [29:14]
     - ``virtqueue``
     - Receive virtqueue of the frame
   * - [30]
     - ``tcp_ipv4``
     - The decapsulation pipeline found IPv4 carrying TCP
   * - [127:31]
     - reserved
     - 0

Keyed frames
~~~~~~~~~~~~

A frame is keyed when all of these hold:

* ``tcp_ipv4`` is 1
* ``l3_offset`` is even and between 14 and 26
* ``l4_offset`` equals ``l3_offset`` + 20
* the IPv4 header has version 4, IHL 5, the MF flag clear and fragment
  offset 0
* the frame is at least ``l3_offset`` + 36 bytes long, so that it reaches the
  end of the TCP window field

Only keyed frames are merged. A keyed frame has a flow key (source address,
destination address, source port, destination port, virtqueue), a slice and a
context index. A frame that is not keyed is written whole, every byte its
``tkeep`` marks, by slice (virtqueue mod ``NUM_SLICES``) as a packet of its
own, and never touches a context. Its TCP checksum is not checked.

For a keyed frame the source must guarantee that the frame holds the complete
IPv4 and TCP headers and at least ``l3_offset`` plus the IPv4 total length
bytes. Bytes beyond that are Ethernet padding and are never written. The
IPv4 header checksum is not checked.

Flow hash and placement
~~~~~~~~~~~~~~~~~~~~~~~

The hash *h* is CRC-32C (reflected polynomial 0x82F63B78, initial value
0xFFFFFFFF, no final inversion) over 14 key bytes in this order: source
address (4 bytes as in the frame), destination address (4), source port (2),
destination port (2) and virtqueue (2, most significant byte first). It is
the standard CRC-32C before its final inversion, so the string ``123456789``
gives 0x1CF96D7C.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Result
     - Rule
   * - Slice
     - (h[15:0] x ``NUM_SLICES``) >> 16
   * - Context index
     - h[21:16]

For example, the flow 10.0.0.1:5000 to 10.0.0.2:80 on virtqueue 3 has the key
bytes 0a000001 0a000002 1388 0050 0003 and *h* = 0xE377CA3A. With six slices
it goes to slice 4 (slice 6 with eight), at context index 55. These figures
were computed from the definition above.

Oversize frames
~~~~~~~~~~~~~~~

A frame longer than 2,048 bytes (more than 64 beats) is accepted in full at
the port, discarded and counted in ``STAT_8``. It gives no write, buffer
request or used element, and it touches no context. A frame of exactly 2,048
bytes is handled normally.

Flow control
~~~~~~~~~~~~

``s_axis_tready`` goes low only between frames. Once the first beat of a
frame is accepted, every later beat is accepted in the cycle it is offered,
up to and including the beat with ``s_axis_tlast``. The ingress holds a frame
back only at its first beat, and only for these reasons:

* the core is in reset, or has not yet received its copy of the settings
  (see `Settings updates`_)
* some slice has no room for the frame

A core reset is the one case in which ``s_axis_tready`` falls inside a frame.
It falls with ``core_rst_n`` (see `Resets of one domain`_), the beats not yet
taken are never taken, and the part of the frame already inside the tile is
dropped. The source is reset with the core and starts again with a new frame.

``s_axis_tready`` is a register, and the room it needs is prepared from
registers too. The station derives two flags from its credit counters, room
for one more frame and room for two, and the beat offered at the port only
selects between them. While a frame is in progress the next value is 1. When a last beat is taken, the next
beat is a first beat, which needs room for one frame, or for two when that
last beat was also the frame's first, because the frame just taken counts
against the room only from the next cycle. When no beat is taken between
frames, the next value is the room for one frame. The live ``s_axis_tvalid``
and ``s_axis_tlast`` therefore reach the ready register through a two-way
select and a few gates, which is the exception to the rule that every input
is registered first.

A slice has room when it has a free header entry for the new frame and for
every accepted frame not yet sent to a slice, and at least 70 of its 512
staging beats are free (64 for the longest frame that the ingress passes,
and 6 for beats that can still be on their way to it). Each slice holds 8
header entries, and at most five accepted frames are on their way to the
slices at any time.

We check every slice because the slice of a frame is known only once its
second beat has been hashed, four cycles after its first beat is accepted.
An accepted frame then never waits inside the tile, so it reaches its slice
a fixed number of cycles after its first beat and the lookup bound under
`Throughput and latency`_ holds at any load.

The price is head-of-line blocking: while one slice is short of room, frames
for every slice wait at the source. With 64-byte frames sent back to back,
about three frames are on their way at any time, so the ingress stops when
one slice has five or six frames that it has not yet handled. The hash
spreads flows evenly over time, but a slice also fills up when a run of
frames lands on it, and when it is slowed, for example while it waits for a
buffer or for the write channel. We accept this
because a tile that took such frames would have to hold them, and a held
frame misses the lookup bound. The testbench's workload run gives 1,000, 500
and 125 for its three throughput figures with this rule (commit bb4fad3),
against 1,000, 404 and 121 when each frame waited for its own slice at the
station (commit dc6e506).

Admission also sets how soon a slice sees the next frame once it frees a
header entry. The freed credit takes three cycles to reach the ingress and
one more to raise ``s_axis_tready``, and the admitted frame is looked up at
most 10 cycles later, so 12 to 14 cycles pass between a segment's write-back
and the lookup of the frame that takes its entry. When every flow maps to one
slice, that frame is often the same flow's next segment. The timeout scanner
therefore counts a context as busy for one slot after its write-back (see
`Closing a context`_), or else it would close a streaming flow in that gap
and its next segment would wait for a new first buffer. In the single-slice
part of the workload run such closes cost 20 of 372 slots, and the figure
was 118 at commit 5633d1c, before the slot of grace was added.

Merging
-------

Every keyed frame is a TCP segment. Its payload starts at ``l4_offset`` plus
four times the TCP data offset and its length is the IPv4 total length less
the IPv4 and TCP header lengths. A segment is mergeable when all of these
hold:

* ``CTRL.enable`` was 1 for the segment (the value it carried through the
  tile, see `Settings updates`_)
* its TCP checksum passed
* its TCP flags are exactly ACK, or ACK and PSH
* its payload is not empty
* its TCP data offset is 5, or 8 with the options NOP, NOP, timestamp
  (kind 8, length 10) at ``l4_offset`` + 20

A context holds one flow's packet under construction. It remembers the first
segment's headers, the next expected sequence number, the ACK number, window,
timestamp option presence and both timestamp values of its segments, and up
to four ranges of bytes received ahead of the expected sequence number. A
range is a run of contiguous bytes, so a segment that starts where a range
ends extends that range. A segment that ends where a range starts takes a
range of its own, and adjacent ranges stay apart until they join the in-order
data.

Segments of one slice are taken in the order their first beats were accepted
at the ingress. For each keyed segment the first rule that applies decides:

1. A segment that is not mergeable closes its own flow's open context, if
   there is one at its index, and is then delivered alone. It never opens a
   context and never closes another flow's context.
2. A mergeable segment on an index with no open context opens a context.
3. A mergeable segment on an index whose open context belongs to another
   flow closes that context and opens a new one.
4. A segment behind the expected sequence number, or one that overlaps bytes
   already held, closes the context and is delivered alone.
5. A segment whose ACK number, window, timestamp option presence, TSval or
   TSecr differs from the context's closes the context and opens a new one,
   so every ACK and window update reaches the guest as it was sent.
6. An in-order segment (its sequence number equals the expected one) is
   merged, unless its merged IPv4 total length would exceed ``MAX_LEN`` or
   the context already holds 255 segments. Then it closes the context and
   opens a new one. When a merged segment ends where a held range starts, the
   range joins the in-order data, and so does any range that then follows
   without a gap. Held ranges join even when that takes the packet past a
   ``MAX_LEN`` lowered since they were held.
7. A segment ahead of the expected sequence number is held when it lies
   wholly inside the window, it either extends a range or finds one of the
   four ranges free, and the context holds fewer than 255 segments. A slice
   keeps the held segment counts of at most eight contexts at a time, so a
   ninth context of the slice cannot start holding. A context keeps its place
   until its last range joins the in-order data or it closes. Otherwise the
   segment closes the context and is delivered alone.

A segment is ahead when its sequence number less the expected one, modulo
2\ :sup:`32`, lies between 1 and 2\ :sup:`31` - 1, and behind for any other
nonzero difference. The window runs from the expected sequence number to the
end of the buffer that follows the one holding the last in-order byte, as laid
out in `Guest packet layout`_. It ends with the current buffer while the
following one has not arrived, and it never reaches a byte that would take the
merged IPv4 total length past ``MAX_LEN``. Held segments count toward the 255.

Held bytes are written into the guest buffers at once, at their place in the
packet. In-order bytes wait in the slice until the buffer that takes them has
arrived. The context update stalls for that buffer rather than closing the
context, so merge decisions never depend on buffer latency.

Closing a context
~~~~~~~~~~~~~~~~~

A context closes by one of the rules above, by timeout, by flush-all, or when
a buffer response for it has status none. At close:

* the packet ends at the first hole, that is at the expected sequence number,
  and held bytes beyond it are dropped and counted in ``STAT_5``
* the IPv4 total length and header checksum of the packet are rewritten in
  its first buffer
* one used element is sent for every buffer holding packet bytes
* every buffer the context holds that carries none of the packet's bytes is
  released

The scanner closes a context once it has been open for more than
``TIMEOUT`` cycles. Open time is kept in units of 512 cycles and each context
is visited once every 512 cycles, so the close comes between ``TIMEOUT`` - 512
and ``TIMEOUT`` + 2,048 cycles after the last beat of the context's first
segment was accepted, as long as the slice is not stalled waiting for a
buffer and has room for the close commands at the scanner's visits. A
testbench must accept any time in that window. A context is busy from a
segment's lookup to the end of the slot after that segment's write-back. A
context that is busy when the scanner reaches it, or whose slice has no room
for the close commands at that moment, is closed on a later pass. A slice
whose writes or completions leave slower than its segments arrive seldom has
that room, and its timeout closes then wait, without bound, until it has.
Timeout counts from the opening, not from the last segment, so a busy flow is
also closed when its time runs out. A ``TIMEOUT`` above 130,048 acts as 130,048.

Delivered alone
~~~~~~~~~~~~~~~

A segment delivered alone is written unchanged as a packet of its own, with
one used element per buffer, and its header's flags carry DATA_VALID only when
its checksum passed. A frame that is not keyed is delivered the same way with
an all-zero virtio-net header apart from ``num_buffers``.

Worked example
~~~~~~~~~~~~~~

The flow of the hash example uses an IPv4 header of 20 bytes at offset 14 and
a TCP header of 32 bytes with timestamps, so its header length is 66 bytes.
Every segment carries 1,000 payload bytes and the same ACK, window and
timestamps. The guest posts 4,096-byte buffers on virtqueue 3, and
``MAX_LEN`` is 65,535.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Step
     - Sequence
     - Outcome
   * - 1
     - 1000
     - Miss, so the segment opens context 55 of slice 4. The slice requests
       a buffer and the segment waits for it. Buffer 7 arrives, header and
       payload are written at bytes 12 to 1,077, and the slice requests the
       next buffer, which arrives as buffer 8.
   * - 2
     - 2000
     - In order, merged at bytes 1,078 to 2,077.
   * - 3
     - 3000
     - In order, merged at bytes 2,078 to 3,077. The expected sequence
       number is now 4000.
   * - 4
     - 5000
     - Ahead by 1,000 bytes. It belongs at bytes 4,078 to 5,077 counted from
       the start of buffer 7, inside the window that ends with buffer 8, so
       it is held as range 5000 to 6000 and written at once: 18 bytes at the
       end of buffer 7 and 982 at the start of buffer 8.
   * - 5
     - 
     - The timeout passes. The packet ends at the hole at 4000, the held
       1,000 bytes are dropped and counted, and the sender will retransmit
       them.

At close the IPv4 total length becomes 3,052 (20 + 32 + 3,000) in place of
1,052. With identification 0x1234, DF set and a TTL of 64, the first
segment's header checksum is 0x10A6, and the incremental update gives 0x08D6,
the same as a full recomputation. The packet fills bytes
12 to 3,077 of buffer 7, so one used element is sent:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Value
   * - buffer id, first buffer id
     - 7, 7
   * - bytes written
     - 3,078
   * - virtqueue, last
     - 3, 1
   * - flags, gso_type
     - 0x06 (DATA_VALID and RSC_INFO), 1
   * - hdr_len, gso_size
     - 66, 1,000
   * - csum_start (segments), num_buffers
     - 3, 1

Buffer 8 holds only dropped bytes, so it is released with ``buf_req_op`` = 1.
If segment 4000 had arrived before the timeout, it would have merged, joined
the range, and the packet would have carried 5,000 payload bytes in two
buffers.

ECO revision of the merging rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules above describe the tile as built and signed off. The specification
(ECO and hand-off) then asks for one change, made as an ECO in the slice. A
segment whose ECN or TCP flags differ from its context's flushes that context
instead of joining it. The tile after the ECO follows the rules above with
rule 5 widened as below. Nothing else changes at the ports, and no AHB
register is added. Inside each slice the ECO adds 73 flip-flops to carry AE,
one in each of the 8 header queue entries, one for each of the 64 contexts
and one that reads the context's bit (see Context engine of the slice).

After the ECO, rule 5 reads:

   5. A segment whose ACK number, window, timestamp option presence, TSval
      or TSecr differs from the context's, or whose ECN code point, PSH flag
      or AE flag differs from the context's first segment's, closes the
      context and opens a new one.

Three things are compared:

* the ECN code point, bits [1:0] of the IPv4 TOS byte (byte 1 of the IPv4
  header), with its four values Not-ECT (0), ECT(1) (1), ECT(0) (2) and
  CE (3)
* the PSH flag. The TCP flags are the eight bits of byte 13 of the TCP
  header (CWR, ECE, URG, ACK, PSH, RST, SYN and FIN). Rule 1 makes a
  segment with any of them set other than ACK and PSH not mergeable, and
  every mergeable segment carries ACK, so PSH is the only flag of byte 13
  that can differ. PSH flushes a context opened without it, and its absence
  flushes a context opened with it.
* the AE flag, bit 0 (value 0x01) of byte 12 of the TCP header, defined by
  More Accurate Explicit Congestion Notification (AccECN) Feedback in TCP
  (its section on the AE flag). The high four bits of byte 12 are the data
  offset and bits 3:1 are reserved. Rule 1 does not check AE, so it can
  differ between mergeable segments. AE flushes a context opened without
  it, and its absence flushes a context opened with it.

For example, a flow's first segment has AE clear and its next segment is in
order, with every field equal except that AE is set. The second segment
closes the context and opens a new one, and the segments after it that also
carry AE join that context.

The three reserved bits of byte 12 are still not read. Rule 1 does not check
them, rule 5 does not compare them, and a merged packet carries its first
segment's. We leave them out for three reasons:

* The TCP specification (Transmission Control Protocol (TCP), section 3.1,
  the Rsrvd field of the header format) says that they must be zero in
  generated segments and must be ignored in received segments unless the
  host implements a feature that uses them. A difference in them means
  nothing to the guest today.
* A future feature that takes one of them will also define how a receiver
  coalesces it, as AccECN did for AE, and would reach the tile as a revision
  like this one.
* Comparing them would cost three more bits per context, 192 flip-flops per
  slice, beside a key word that has no spare bit.

The alternative we did not take is that of the Linux receive offload, which
compares the whole flag word of the TCP header, reserved bits included, and
splits a packet on any difference there.

The context's ECN code point, PSH and AE are those of its first segment.
Every segment merged or held after it carries the same ones, so there is
nothing else to compare against.

The widened rule keeps the place of rule 5, and the first rule that applies
still decides:

* Rule 1 comes first. A segment that is not mergeable closes its own flow's
  context and is delivered alone, whatever its ECN and flags. A CE-marked
  segment that fails its checksum or carries CWR or ECE therefore opens no
  context.
* Rules 2 and 3 compare nothing. A segment that finds no context opens one,
  and a segment of another flow closes the context and opens its own.
* Rule 4 comes before the comparison. A segment behind the expected sequence
  number, or one that overlaps held bytes, closes the context and is
  delivered alone, even when its ECN, PSH or AE differs.
* A difference in ACK, window or timestamps and a difference in ECN, PSH or
  AE have the same outcome, so their order does not matter.
* The comparison comes before rules 6 and 7 and every limit in them. A
  segment that differs is never merged, even when it would bring the packet
  to exactly ``MAX_LEN``, and never held. It closes the context and opens a
  new one at its own sequence number wherever it lies ahead, also where
  rule 7 would deliver it alone: beyond the window, when it would need a
  fifth range, or when eight other contexts of its slice are holding.

The arriving segment opens a new context, as under a changed ACK number,
because it is mergeable in every other respect. Delivering it alone would
cost one more packet for every change of marks, since the next segment with
the same marks would find no context and open one anyway. The price is
latency. The differing segment is not sent at once but waits, like any open
context, for its flow's next segment, the timeout or a flush. A PSH segment
after a run without PSH, for example, opens a context of its own, and when
the sender then pauses it is sent only at the timeout (see `Closing a
context`_). If the next segment carries no PSH, it closes that context as a
packet of one segment.

The flushed context closes as on any close by rule 5 (see `Closing a
context`_). The packet ends at the expected sequence number, its IPv4 total
length and header checksum are rewritten, and one used element is sent for
every buffer holding packet bytes. Every other buffer the context holds is
released, the buffer held ahead included. The last element's virtio-net
header has DATA_VALID set, since every segment of the packet passed its
checksum. With two or more segments it also has RSC_INFO, ``gso_type`` 1,
the first segment's payload length as ``gso_size`` and the segment count in
``csum_start``. A packet of one segment has ``gso_type``, ``gso_size`` and
``csum_start`` at 0. The packet counts in ``STAT_2``, the arriving segment
in ``STAT_1``, and nothing counts in ``STAT_3``. When the context holds
ranges, their bytes are dropped and the close counts once in ``STAT_5``,
whether the arriving segment is in order or ahead.

Note that held bytes are dropped even when the differing segment is the one
that fills the hole in front of them. Suppose a context expects sequence
number 1300 and holds 1600 to 2200, and a CE segment from 1300 to 1600
arrives. Under the rules as built it would merge and join the range. After
the ECO the packet ends at 1300, the 600 held bytes are dropped and counted
in ``STAT_5``, and the CE segment opens a context that expects 1600. The
held bytes carry the old marks, so they can't join that context, and the
guest gets them only when the sender retransmits. We accept this because it
takes a loss and a change of marks within one window, and it costs one
retransmission.

The merged packet's IPv4 and TCP headers are still its first segment's (see
`Guest packet layout`_). With the revision, the ECN code point in the TOS
byte and the PSH and AE flags in those headers hold for every segment the
packet carries, held segments that joined included. The guest therefore sees
CE on a merged packet exactly when every one of its segments was marked, and
PSH or AE exactly when every one carried it. The other header fields are the
first segment's, as before, the reserved bits of byte 12 among them.

A buffer response with status none is handled as under `Buffers`_, and the
comparison does not change its outcome. It can meet a difference in three
ways:

* The new context that a differing segment opens is refused its first
  buffer. That context closes having delivered nothing, so the differing
  segment is dropped. The flushed packet was closed before the request and
  is complete.
* The first buffer or the buffer held ahead of a context is refused while
  a differing segment waits in the slice. The context closes at what it has
  delivered, and the differing segment then finds no context and opens one
  by rule 2.
* A differing segment is decided while the refusal of the buffer held
  ahead is still on its way, or has arrived but not yet closed the context.
  Rule 5 closes the context and the segment opens a new one, the same
  outcome as in the second case.

Each refusal counts once in ``STAT_6``. A segment with the same marks meets
a refusal as given under `Buffers`_.

Enable still travels with each segment. Only a segment that carried
``CTRL.enable`` = 1 through the tile is compared, because rule 1 comes first.
Clearing enable closes no context, so a context that a differing segment
opened just before the clear stays open until the flow's next segment, the
timeout or a flush. That next segment carried 0, so it closes the context
and is delivered alone, whatever its marks.

The comparison has no setting. It applies whatever ``MAX_LEN`` and
``TIMEOUT`` hold, and a segment that waits while its context waits for a
buffer is decided by the same rules once the buffer has arrived, so the
outcome does not depend on buffer latency.

The flow of the worked example above, with 1,000-byte segments, the same ACK,
window and timestamps, and 4,096-byte buffers, now sends segments with
different marks:

.. list-table::
   :header-rows: 1
   :widths: 8 12 20 60

   * - Step
     - Sequence
     - ECN, flags
     - Outcome
   * - 1
     - 1000
     - ECT(0), ACK
     - Opens context 55 of slice 4
   * - 2
     - 2000
     - ECT(0), ACK
     - In order, merged
   * - 3
     - 3000
     - CE, ACK
     - ECN differs. The context closes with segments 1000 and 2000, and
       segment 3000 opens a new one.
   * - 4
     - 4000
     - CE, ACK
     - In order, merged
   * - 5
     - 5000
     - CE, ACK and PSH
     - PSH differs. The context closes with segments 3000 and 4000, and
       segment 5000 opens a new one.
   * - 6
     - 6000
     - ECT(0), ACK
     - ECN and PSH differ. The context closes with segment 5000 alone, and
       segment 6000 opens a new one.
   * - 7
     - 8000
     - ECT(0), ACK
     - Ahead by 1,000 bytes, held as range 8000 to 9000
   * - 8
     - 9000
     - CE, ACK
     - Ahead, and ECN differs, so it is not held. The context closes at the
       hole at 7000 with segment 6000 alone, the held 1,000 bytes are dropped
       and counted in ``STAT_5``, and segment 9000 opens a new context.

The four closed packets give one used element each, with ``hdr_len`` 66 and
``num_buffers`` 1. An element's length is the number of bytes written into
its buffer, which for these packets is the 12 bytes left for the virtio-net
header, the 66 header bytes and the payload (2,078 = 12 + 66 + 2,000).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 10 12 10 12 12

   * - Segments
     - IPv4 total length
     - Element length
     - flags
     - gso_type
     - gso_size
     - csum_start
     - Marks in the headers
   * - 1000, 2000
     - 2,052
     - 2,078
     - 0x06
     - 1
     - 1,000
     - 2
     - ECT(0), ACK
   * - 3000, 4000
     - 2,052
     - 2,078
     - 0x06
     - 1
     - 1,000
     - 2
     - CE, ACK
   * - 5000
     - 1,052
     - 1,078
     - 0x02
     - 0
     - 0
     - 0
     - CE, ACK and PSH
   * - 6000
     - 1,052
     - 1,078
     - 0x02
     - 0
     - 0
     - 0
     - ECT(0), ACK

Segment 9000's context stays open until the flow's next segment, the timeout
or a flush closes it. Under the rules as built, segments 1000 to 6000 would
have merged into one packet of 6,000 payload bytes that showed ECT(0) and no
PSH, and segment 9000 would have been held.

Guest writes
------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``m_axi_awaddr``
     - out
     - 64
     - Address of the burst's first beat, always a multiple of 32
   * - ``m_axi_awlen``
     - out
     - 8
     - Beats less one, at most 15
   * - ``m_axi_awsize``
     - out
     - 3
     - Always 5 (32 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - Always 1 (INCR)
   * - ``m_axi_awid``
     - out
     - 4
     - Number of the slice that issued the burst
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     -
   * - ``m_axi_wdata``
     - out
     - 256
     - Byte at address *a* on lane *a* mod 32
   * - ``m_axi_wstrb``
     - out
     - 32
     - Marks exactly the bytes written
   * - ``m_axi_wlast``, ``m_axi_wvalid``, ``m_axi_wready``
     - out, out, in
     - 1
     -
   * - ``m_axi_bid``
     - in
     - 4
     -
   * - ``m_axi_bresp``
     - in
     - 2
     - OKAY (0) is success, any other value is a write error
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     -

A burst has at most 16 beats and never crosses a 4 KB boundary. The strobes
of its first and last beats mark where the written bytes start and end, and
no strobe is set outside the guest buffer being written, which the tile holds
at that moment. A burst's strobes can skip bytes. The IPv4 rewrite marks only
the total length and the checksum. W beats follow the order of their AW transfers, with no
interleaving. The two channels run independently. A burst's AW usually goes
out while the W beats of an earlier burst are still streaming, and a slave
may be offered up to three AW transfers ahead of W. W beats can also come
before their own AW, but never before the AW of an earlier burst, so at most
one burst of data runs ahead of its address. ``m_axi_bready`` is high
whenever the core is out of reset.

At most 1,001 bursts of one AWID wait for their B responses. A burst counts
from the cycle its AW is first offered. Once one slice has 1,000 bursts
outstanding, the tile offers no further AW of any slice until B responses
bring that slice below 1,000 again, and W beats of bursts already offered go
on. No count is lost. A slave that holds the B responses of one AWID back
usually stops that slice long before this limit, because the slice's
elements and releases wait for them, and the stopped slice then stops the
ingress (see `Where requests meet`_).

A testbench should check the bytes that reach guest memory, not how they are
split into bursts, because the split depends on alignment and on which bytes
are held. Bytes of a buffer beyond the length its used element reports are
not specified, because held bytes dropped at close may have been written
there.

Guest packet layout
~~~~~~~~~~~~~~~~~~~

A packet starts at byte 12 of its first buffer. Bytes 0 to 11 are left for
the virtio-net header, which the host writes from the used element. The
packet is the first segment's frame from byte 0 up to the end of its TCP
header (``hdr_len`` bytes, Ethernet header included), followed by the merged
payload in sequence order. When a buffer is full the packet continues at byte
0 of the next buffer.

At close the slice rewrites the IPv4 total length and header checksum in the
first buffer. The checksum is updated incrementally (RFC 1624) from the first
segment's value, so an IPv4 header checksum that was wrong on arrival stays
wrong. The TCP header, its flags and its checksum are the first segment's and
are not rewritten. DATA_VALID tells the guest the payload was checked. The
rewrite is a later write, with the same AWID, of bytes already written, so
the guest memory ends with the rewritten values. A packet of one segment
gets the same rewrite, which writes back the values it already had, except
that a header checksum of 0xFFFF becomes 0x0000, the same value in ones'
complement.

Used elements
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cpl_data``
     - out
     - 192
     - One used element
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1
     -

One used element is sent for every guest buffer that holds packet bytes.

.. list-table:: ``cpl_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - Buffer id
   * - [31:16]
     - Bytes written into this buffer. The first buffer's count includes the
       12 bytes left for the virtio-net header.
   * - [47:32]
     - Virtqueue
   * - [63:48]
     - Id of the packet's first buffer
   * - [64]
     - Last element of the packet. The virtio-net header is valid only here.
   * - [65]
     - Write error (see below)
   * - [79:66]
     - Reserved, 0
   * - [175:80]
     - Virtio-net header, 12 bytes, byte 0 in bits [87:80]
   * - [191:176]
     - Reserved, 0

The virtio-net header fields are little-endian.

.. list-table:: Virtio-net header
   :header-rows: 1
   :widths: 12 18 70

   * - Bytes
     - Field
     - Value
   * - 0
     - flags
     - Bit 1 DATA_VALID when every segment of the packet passed its checksum.
       Bit 2 RSC_INFO when ``gso_type`` is 1.
   * - 1
     - gso_type
     - 1 (TCPV4) when two or more segments were merged, else 0
   * - 2, 3
     - hdr_len
     - Ethernet, IPv4 and TCP header bytes of the first segment, 0 for a
       frame that is not keyed
   * - 4, 5
     - gso_size
     - Payload bytes of the first segment when merged, else 0
   * - 6, 7
     - csum_start
     - With RSC_INFO, the number of segments whose payload the packet
       carries, else 0
   * - 8, 9
     - csum_offset
     - 0
   * - 10, 11
     - num_buffers
     - Number of used elements of the packet

Elements of one packet come in buffer order, the last one last. The element
of a full buffer is sent as soon as the packet moves on to its next buffer,
before the packet closes. Elements of different packets can therefore
interleave, within one slice as well as between slices, and a consumer groups
them by the first buffer id, with ``last`` closing the group. The last
elements of one slice's packets come in the order the packets closed. A used
element is never sent before every earlier write of its slice has its B
response, so the guest never sees an element before its data. The element
waits for writes of other packets of its slice too, because the write error
bit below depends on them.

The write error bit of an element is set when a write of the same slice
issued after that slice's previous element, and before this one, got a B
response other than OKAY. One slice interleaves the writes of its open
contexts, so the flagged element can belong to a different packet of that
slice from the one the failing write served. Every failing B response is also counted in
``STAT_7``.

Buffers
-------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``buf_req_op``
     - out
     - 1
     - 0 requests a buffer, 1 releases one
   * - ``buf_req_virtqueue``
     - out
     - 16
     -
   * - ``buf_req_id``
     - out
     - 16
     - Buffer id for a release, 0 for a request
   * - ``buf_req_tag``
     - out
     - 8
     - Request: [7:5] slice, [4] 0, [3:0] entry of the slice's request
       table. Release: 0.
   * - ``buf_req_valid``, ``buf_req_ready``
     - out, in
     - 1
     -
   * - ``buf_rsp_address``
     - in
     - 64
     - Guest address of the buffer, 64-byte aligned
   * - ``buf_rsp_length``
     - in
     - 16
     - Buffer length in bytes, at least 128
   * - ``buf_rsp_id``
     - in
     - 16
     -
   * - ``buf_rsp_status``
     - in
     - 1
     - 1 a buffer, 0 none (the virtqueue has no buffer)
   * - ``buf_rsp_tag``
     - in
     - 8
     - The tag of the request answered
   * - ``buf_rsp_valid``, ``buf_rsp_ready``
     - in, out
     - 1
     -

The partner answers every request exactly once, in any order, and sends
nothing for a release. ``buf_rsp_ready`` is high whenever the core is out of
reset. Each slice has a table of 16 entries, so at most 16 requests of one
slice, and 16 times ``NUM_SLICES`` for the tile, are outstanding. The entry
records the context, its generation and the virtqueue of the request.

A context requests its first buffer when it opens and a buffer ahead as soon
as the current one is first written. A frame delivered alone requests the
buffers it needs, one at a time.

A slice grants a buffer ahead only while another entry of its table stays
free, so it holds at most 15 buffers ahead and keeps one entry for first
buffers and for buffers that in-order data waits for. Every context therefore
gets its first buffer when it opens, with all 64 contexts of a slice open. A
context that was refused a buffer ahead asks again after each later segment
that it merges or holds, until it holds one. With 15 or fewer contexts open
on a slice, a refusal comes only while the entry of a buffer just released is
still in use, and the context's next segment asks again. With more, some
contexts hold no buffer ahead, and which ones depends on timing. Such a
context holds segments only inside its current buffer (the window of rule 7
ends there), and when its in-order data reaches the end of that buffer, the
data waits for the next one (see `Throughput and latency`_). A context holds
at most one buffer ahead and releases it at close, so a slice makes at least
one request for every buffer reported in a used element and at most one more
for every packet its contexts closed.

A response is handled as follows:

* status 1 for a context that is still open with the same generation: the
  buffer joins the context
* status 1 for a context that has closed or been reused since the request:
  the buffer is released at once, so a late response never writes into
  another flow's packet
* status 1 with an address not 64-byte aligned: the buffer is released and
  the response is handled as status none
* status 0: the context closes at what it has delivered, its bytes that have
  not been written are dropped, and the event is counted in ``STAT_6``. A
  context that has delivered nothing sends no element. A context's packet
  cut this way keeps DATA_VALID, and its segment count includes the segment
  that was cut. A frame delivered alone ends the same way at the bytes
  already written, and its last element then has DATA_VALID clear.
* a tag that names no outstanding request: ignored

A request is outstanding from the cycle after the one in which
``buf_req_valid`` and ``buf_req_ready`` are both high until its response is
taken. A response taken earlier, in that same cycle included, is therefore
ignored, and so is one whose tag has bit 4 set or names a slice beyond
``NUM_SLICES``. A release never makes a tag outstanding. An ignored response
gives no buffer to any context, releases nothing and is not counted in
``STAT_6``.

A refusal (status 0, or a misaligned buffer) of the buffer held ahead closes
the context once it reaches the slice, a few cycles after the response is
taken at the pin. The flow's next segment meets it in one of two ways:

* The segment is decided after the refusal reached the slice. It finds the
  context closed at what it has delivered, so a mergeable segment opens a
  context of its own by rule 2 and one that is not mergeable is delivered
  alone. This holds even when the context was still busy with the segment,
  because the segment then closes the context and opens its own itself.
* The segment is decided before. It is merged or held by the rules as usual.
  If part of it needs the refused buffer, that part waits for it, and the
  refusal then closes the context with the segment's bytes that fit the
  current buffer. The rest of the segment is dropped.

The decision comes several cycles after the segment's last beat, so for a
segment whose last beat is accepted shortly before the response, either
outcome can happen and a testbench must accept both. The counters are the
same in both cases. The segment counts once in ``STAT_1`` (opened, merged or
held), each packet once in ``STAT_2``, the refusal once in ``STAT_6``, and
nothing counts in ``STAT_3``.

For example, take 256-byte buffers and 54-byte headers. A context holds a
first segment of 100 bytes, which fills bytes 12 to 165 of its first buffer,
and its buffer held ahead is refused as an in-order segment of 150 bytes
arrives. If the refusal reaches the slice first, the context closes as a
packet of the first segment alone (IPv4 total length 140, one element of 166
bytes) and the 150-byte segment opens a context. Otherwise the packet carries
both segments, the second cut at the 90 bytes that fit (IPv4 total length
230, one element of 256 bytes), and the flow's next segment opens a context.

A refused first buffer is met only by the segment that opened the context,
because the update waits for that buffer before it takes the flow's next
segment. The context closes having delivered nothing, so the opening segment
is dropped, and every later segment of the flow finds no context and opens
one by rule 2.

A release carries the virtqueue and id of the buffer and a tag of 0. Buffers
are released at close (the buffer held ahead, and any buffer holding only
dropped bytes), for late responses and for misaligned ones.

A release goes out only after every earlier write of its slice has its B
response, the same rule as for a used element, so the tile never writes into
a buffer it has returned. This matters for held bytes. In the worked example
above, buffer 8 carries 982 held bytes when the timeout drops them, and those
writes may still be on their way to memory. The host can post the buffer again
as soon as it sees the release. A release therefore waits as long as the
slowest B response of its slice, and requests of the same slice can overtake
it.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     -
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address in the 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     -
   * - ``ahb_hsize``
     - in
     - 3
     - Only 32-bit accesses (2) are supported. A write of another size is
       ignored.
   * - ``ahb_hwdata``
     - in
     - 32
     -
   * - ``ahb_hreadyout``
     - out
     - 1
     - Always 1, zero wait states
   * - ``ahb_hrdata``
     - out
     - 32
     -
   * - ``ahb_hresp``
     - out
     - 1
     - Always 0 (OKAY)

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 12 8 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - [0] enable coalescing
   * - 0x004
     - FLUSH
     - WO
     - 
     - Writing 1 to [0] closes every open context. Reads return 0.
   * - 0x008
     - TIMEOUT
     - RW
     - 16,384
     - [16:0] context timeout in core cycles
   * - 0x00C
     - MAX_LEN
     - RW
     - 65,535
     - [15:0] maximum merged IPv4 total length. A written value above 65,535
       reads back as 65,535, one below 1,500 as 1,500.
   * - 0x010
     - STATUS
     - RO
     - 0
     - [0] settings update in flight
   * - 0x014
     - SLICES
     - RO
     - ``NUM_SLICES``
     - Number of slices
   * - 0x018
     - VERSION
     - RO
     - 0x0001_0000
     -
   * - 0x020 + 4k
     - STAT_k
     - RO
     - 0
     - Statistics counter k, k = 0 to 8

Bits not listed read 0. Unmapped addresses read 0, and writes to read-only or
unmapped addresses are ignored.

.. list-table:: Statistics counters
   :header-rows: 1
   :widths: 10 90

   * - k
     - Counts
   * - 0
     - Frames accepted at the ingress, oversize frames included, counted at
       their first beat
   * - 1
     - Keyed segments taken into a context (opened, merged or held)
   * - 2
     - Packets written (closed contexts and frames delivered alone)
   * - 3
     - Frames delivered alone
   * - 4
     - Keyed segments whose TCP checksum failed
   * - 5
     - Closes that dropped held bytes beyond a hole
   * - 6
     - Buffer responses with status none, misaligned ones included
   * - 7
     - B responses other than OKAY
   * - 8
     - Oversize frames

A context or frame that a refusal leaves with no bytes written counts in
neither ``STAT_2`` nor ``STAT_3``.

The counters are 32 bits wide and wrap. Events are counted in the core
domain, and every 1,024 core cycles the counts since the last copy cross to
the fabric domain and are added to the registers, so a register may lag the
events by that much plus the crossing.

Settings updates
~~~~~~~~~~~~~~~~

A write to CTRL, TIMEOUT, MAX_LEN or FLUSH sets ``STATUS[0]`` and sends the
whole set to the core through a request/acknowledge handshake. The core
applies it at the next frame boundary in the tile, then acknowledges, and
``STATUS[0]`` clears. A write made while an update is in flight is kept and
sent by the next update, so the core always ends with the last values
written. Line rate holds during updates. An update can take effect while a
frame waits at the port between its beats, and that frame carries either the
old or the new values.

Every frame carries the enable value in force when it passed the boundary.
A frame whose first beat is accepted after ``STATUS[0]`` has been read as 0
uses the new enable, ``MAX_LEN`` and ``TIMEOUT``. ``MAX_LEN`` and ``TIMEOUT``
are read when a segment reaches its context update, so frames accepted before
that read may see either value.

Clearing enable closes no context. Each open context then closes when its
flow's next segment arrives, by timeout or by flush-all. A flush closes,
within 512 core cycles, every context that is open when the flush reaches the
slices. A context opened during those 512 cycles may stay open, and a busy
context is closed on a later pass, as for a timeout.

Resets of one domain
--------------------

A reset of the core domain alone drops every context, every frame inside the
tile, every outstanding write and buffer request, and every element not yet
sent. The registers keep their values. The statistics counters keep their
values too, and events counted in the core since its last copy are lost.

Every valid and ready of the segment, write, completion and buffer ports is
low while ``core_rst_n`` is low, and stays low until the synchronized reset
has been released, which is two to three cycles after ``core_rst_n`` rises.
The port registers only reset once the synchronizer has passed the reset on,
so each of these ports is gated at the pin by ``core_rst_n`` and by the
synchronized reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Interface
   * - ``s_axis_tready``
     - Segment ingress
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``
     - AXI4 write master
   * - ``cpl_valid``
     - Used elements
   * - ``buf_req_valid``, ``buf_rsp_ready``
     - Buffer requests and responses

These outputs fall combinationally with ``core_rst_n``. The tile's
constraints make this path false. The second gate
keeps them low after a reset of the shortest allowed width until the port
registers have been cleared, even when the synchronizer misses the first edge
of the reset. A transfer offered to the tile while ``core_rst_n`` is low is
never taken.

After the reset the core asks the fabric domain for a full copy of the
settings and keeps ``s_axis_tready`` low until the copy has arrived. The core
holds its request until it is answered, so a fabric reset during the fetch
only delays it. The copy then arrives within 32 core cycles after the later
of the two resets ends, with the registers' reset values unless software has
written them since.

A reset of the fabric domain alone returns the registers to their reset
values and leaves the core running with the last settings it received, until
software writes a register. During the reset ``ahb_hreadyout`` stays 1,
writes are ignored and reads return 0. Like every other effect of
``fabric_rst_n``, this begins two fabric cycles after the pin falls. The
AHB-Lite slave drives no valid, and AHB-Lite wants ``ahb_hreadyout`` high in
reset, so none of its outputs is gated by the pin. The statistics counters
restart at 0 and count the copies that arrive from the core after the reset.
A reset of either domain during a settings update returns the handshake to
idle and leaves the other domain's copy unchanged.

The first transfer after a reset ends is served normally. For the core
domain that is the first cycle in which ``s_axis_tready`` or another ready is
high. The AHB-Lite registers serve an access whose address phase comes on the
fourth rising edge of ``fabric_clk`` after ``fabric_rst_n`` rises, or later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two flows on one context index of one slice
     - Handled in arrival order by the merge rules. A mergeable segment of
       the other flow closes the open context and opens its own. A segment
       that is not mergeable leaves the other flow's context open. Flows that
       alternate therefore give packets of one segment each.
   * - Settings update against segments in flight
     - Enable is exact per frame. ``MAX_LEN`` and ``TIMEOUT`` may apply to
       frames accepted before the update finished, as given in
       `Settings updates`_.
   * - Payload read and write in one staging bank
     - Inside a slice the write goes first and the read waits a cycle. The
       egress issues its reads ahead of its stream, so this is not visible
       at the ports.
   * - Egress between slices
     - Burst-granular round-robin, weighted so that every slice gets an equal
       share of the write channel under load. The order between slices is
       free; the order of one slice's bursts and elements is kept. The next
       burst's AW goes out while the current burst's W beats stream, and
       when no earlier burst has beats left, a burst's AW and its first W
       beat are offered in the same cycle. The write channel can therefore
       carry a beat every cycle, from one slice or from several.
   * - B responses against used elements and releases
     - An element or a release waits until every earlier write of its slice
       has its B response. Writes of other slices do not hold it, and
       ready elements and releases of different slices leave in round-robin
       order. The completion unit counts at most two elements and releases
       of one slice at a time, from the cycle one enters the slice's egress
       stream until it leaves the unit's queue for the output register of
       its port. While a slice has two counted, its egress stream stops,
       write bursts included, until one of them leaves. Elements and
       releases that wait in those output registers for ``cpl_ready`` or
       ``buf_req_ready`` are not counted. A
       slice whose B responses are held back therefore soon stops writing.
       The slice then decides segments only until its command queue is full,
       a few segments later, and makes no buffer request after that, so a
       context that opens then waits for the B responses too. Further
       segments for it wait in its header entries, and once it has no room
       the ingress stops for every slice (see `Flow control`_).
   * - Several buffer requests outstanding
     - Responses may come in any order. Each is matched by its tag.
   * - Late response for a closed or reused context
     - The buffer is released and nothing is written into it.
   * - Buffer response against the handshake of its request
     - A response taken in the cycle of the handshake or before it is
       ignored. The request stays outstanding and needs a response of its
       own.
   * - Refusal of the buffer held ahead against the flow's next segment
     - A segment decided after the refusal reached the slice opens a context
       of its own. One decided before is merged or held, and loses the bytes
       that needed the refused buffer. Either can happen, as given under
       `Buffers`_.
   * - Releases against requests and elements
     - A slice's releases and used elements pass the B responses in the
       slice's order, but they go out on different ports, so the order seen
       between the two ports is free. Requests can overtake a slice's
       releases. A release that cannot yet enter its slice's egress stream
       keeps its request-table entry, except the one that waits in the
       slice's release register. Between slices the order is free.
   * - Timeout or flush against a segment under update
     - The scanner skips a context from its lookup to the slot after its
       write-back. The segment is merged first, and the close follows on a
       later pass.
   * - Rewrite of the IPv4 header against the first write of those bytes
     - The rewrite is issued later with the same AWID, so it wins.

Throughput and latency
----------------------

With flows spread evenly over the slices, frames that take the slices in
turn and the outputs always ready, the ingress accepts one beat every cycle
(32 bytes a cycle). With 64-byte frames it accepts one segment every two
cycles. These figures assume frames that take the slices in turn, which is
how the workload run sends them. With eight flows a slice and each frame's
flow drawn at random, as hashed traffic arrives, a run of frames can fill one
slice's eight header entries, and the admission rule then stops every slice.
Six slices then take at least 445 and eight slices at least 485 64-byte
segments per 1,000 cycles (446 to 460 and 490 to 495 in 18 draws each), and
six take 1,000 beats per 1,000 cycles of 1,502-byte frames.

When every flow maps to one slice, that slice takes at most one segment
every 8 cycles. Each close and reopen of a context costs the slice the round
trip of its new first buffer, so 64-byte frames over four flows, whose
contexts reach 255 segments and close by rule 6, give 123.

A slice alone is also limited by its egress, which sends one write beat a
cycle. A burst's address travels beside its first beat and costs no cycle of
its own. A write of *p* bytes that starts on lane *w* needs
floor((*w* + *p* - 1) / 32) + 1 beats. When *w* is below the lane on which
the payload starts in the frame, the first beat needs two staged beats and
the write costs one cycle more. Because a segment's payload starts where the
previous segment of its flow ended, the lanes spread evenly. For example,
with 54-byte headers the payload starts on lane 22, and 22 of the 32 start
lanes lie below it. A 256-byte frame then costs about 7.28 beats and 0.69
extra cycles, 7.97 cycles in all, so the slice keeps the 8-cycle slot. A
1,500-byte frame costs about 46.8 cycles against the 47 cycles its beats
take at the ingress, so the slice keeps up with line rate. The margin is
small for frames whose length is a multiple of 32 bytes (0.03 cycles a
frame with these headers), and a packet close, which adds the header
rewrite and the used element, is paid out of it.

The testbench's workload run prints these figures, the last four with
twelve flows on one slice, each on its own context index, buffers of 65,535
bytes answered in the next cycle, and ``TIMEOUT`` at 130,048:

.. list-table::
   :header-rows: 1
   :widths: 44 20 18 18

   * - Figure
     - Traffic
     - Bound
     - Measured
   * - ``line_rate_beats_per_kcycle``
     - mixed sizes, every slice
     - at least 1,000
     - 1,000
   * - ``min_size_segments_per_kcycle``
     - 64-byte frames, every slice
     - at least 500
     - 500
   * - ``single_slice_segments_per_kcycle``
     - 64-byte frames, one slice
     - at least 125
     - 125
   * - ``single_slice_256_segments_per_kcycle``
     - 256-byte frames, one slice
     - at least 125
     - 125
   * - ``single_slice_240_segments_per_kcycle``
     - 240-byte frames, one slice
     - at least 125
     - 125
   * - ``single_slice_224_segments_per_kcycle``
     - 224-byte frames, one slice
     - at least 125
     - 125
   * - ``single_slice_long_beats_per_kcycle``
     - 1,500-byte frames, one slice
     - at least 1,000
     - 1,000

Each figure is taken over a window in which the tile keeps up, not one in
which its queues are still filling. A window must see at least 97% of the
payload bytes it accepted written on the W channel, or else it counts only
the written share of its segments or beats. For example, a 64-byte window
that accepts 640 segments in 1,280 cycles but writes 90% of their payload
counts 576 segments, which is 450 per 1,000 cycles.

The ingress takes a new frame only while every slice has room for it (see
`Flow control`_), so one slow slice stalls the ingress. A slice also stalls
while its oldest in-order data waits for a buffer: a new context's first
buffer, or the next buffer of a context that holds none ahead. It also
stalls while two of its elements and releases wait for B responses (see
`Where requests meet`_). Holding a buffer ahead hides the buffer latency
while a slice has 15 or fewer open contexts. With more, a context without a
buffer ahead costs its slice one buffer round trip each time its in-order
data reaches the end of a buffer. For example, with 64 flows on one slice
and 8 KB buffers, a flow that sends 1,448-byte segments waits for a buffer
about every sixth segment.

The lookup result of a keyed frame is ready in its slice at most 10 cycles
after the frame's first beat is accepted, at any load. The count assumes
that the second beat follows the first without a gap, because the flow key
is complete only with the second beat. Each idle cycle of the source between
them adds a cycle. No other latency at the outputs is bounded, because writes
wait for buffers and elements wait for B responses.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - 0 in functional mode, 1 while shifting
   * - ``scan_in``
     - in
     - 20
     - Bits [2k+1:2k] to slice k, [18:16] top core-domain chains, [19]
       fabric-domain chain
   * - ``scan_out``
     - out
     - 20
     - The same assignment. Bits of absent slices are tied low.

In shift mode both clocks run at 10 ns with ``scan_en`` at 1. Chain lengths
are given in the design plan.

A shift leaves every register with an arbitrary value, so the outputs mean
nothing from the first shift edge until both resets have been applied with
``scan_en`` back at 0. The tile then works as after power-up, with its AHB
registers at their reset values. Valids and readies of the core ports are
low while ``core_rst_n`` is low, as in any core reset.

The RTL has no chains, because they are stitched after synthesis. A shift in
an RTL simulation clocks the functional logic with every clock gate open,
which scrambles the state just as a real shift does. The RTL's assertions on
functional state are therefore off while ``scan_en`` is 1 and stay off until
their unit has seen its reset again. Checks that hold in any mode, such as
quiet outputs in reset, stay on.
