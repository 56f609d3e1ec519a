Context engine of the slice
===========================

The context engine is the part of the slice that turns looked-up, checked
segments into guest writes. It is two modules. ``lro_ctx_update`` takes the
header queue's head, reads the context's three words, decides what the
segment does to its context, writes the words back and queues commands for
the egress. ``lro_timeout`` lives inside it and picks one context per slot to
close when its time has run out or a flush asked for it. The engine owns the
context flip-flops (valid and generation of all 64 contexts) that the lookup
reads.

Everything runs on the slice's 8-cycle slot, counted by ``slot_phase``. One
segment is handled per slot, and every RAM access has a fixed phase, so two
agents never meet on a port.

Context words
-------------

Each context has a key word and a state word of 256 bits, and four ranges in
the two range register files. The key word is written when the context opens
and again when its first buffer arrives. The state and range words are
written at the end of every slot that touches the context. No RAM row is
trusted before the open writes it in full.

All 512 bits of the two 256-bit words are used. The fields that change with
every segment sit in the state word, the flow's constants in the key word.
Two choices keep the budget. The ECN code point and PSH are the only header
bits that can differ between mergeable segments (every other flag makes a
segment unmergeable), so three bits carry what the later ECN and flags
change will compare. The ahead buffer's table entry is not stored at all,
since the engine keeps the owner of each of the 16 table entries in
flip-flops and finds a context's ahead buffer by its index.

.. list-table:: Key word
   :header-rows: 1
   :widths: 16 12 72

   * - Bits
     - Width
     - Field
   * - [31:0]
     - 32
     - Source address
   * - [63:32]
     - 32
     - Destination address
   * - [79:64]
     - 16
     - Source port
   * - [95:80]
     - 16
     - Destination port
   * - [111:96]
     - 16
     - Virtqueue. Bits [111:0] are the flow key in the order of the
       broadcast user word, so the lookup compares them directly.
   * - [169:112]
     - 58
     - First buffer address [63:6]
   * - [185:170]
     - 16
     - First buffer id
   * - [217:186]
     - 32
     - ACK number of the context
   * - [233:218]
     - 16
     - Window of the context
   * - [235:234]
     - 2
     - ECN of the first segment
   * - [236]
     - 1
     - PSH of the first segment
   * - [247:237]
     - 11
     - Payload length of the first segment (``gso_size``)
   * - [255:248]
     - 8
     - Open time, in units of 512 cycles

After the ECO the context also keeps AE, bit 0 of TCP byte 12, which rule 1
does not check and which can therefore differ between mergeable segments
(design review DR-35). Every bit of the key RAM is taken, so this bit 256 of
the key word is kept in 64 flip-flops of the context engine, one per context,
beside the valid bits and indexed by the same copy of the segment's context.
They are written whenever the key word is written, from the same queue head.
The segment's own key read (phase 1 of its slot) also loads one read
register, and phase 2 compares it with the head's AE together with ECN and
PSH in the window's register. Reads by the lookup and by the timeout scan
leave that register alone, since phase 2 never compares what they read.

The broadcast user word does not carry AE, so the input stage takes it from
the data. TCP byte 12 is frame byte ``l3_offset`` + 32. With the l3 code
(``l3_offset`` - 14) / 2, that is byte 14 + 2 x l3 code of beat 1 for every
keyed header shape, and each of the 8 header queue entries keeps the bit it
found there. In a frame without VLAN tags, for example, the IPv4 header
starts at byte 14 (l3 code 0) and AE is bit 112 of beat 1.

.. list-table:: State word
   :header-rows: 1
   :widths: 16 12 72

   * - Bits
     - Width
     - Field
   * - [31:0]
     - 32
     - Base sequence, the first segment's sequence number
   * - [47:32]
     - 16
     - Next payload offset: in-order payload bytes so far
   * - [55:48]
     - 8
     - Segments taken, held ones included
   * - [71:56]
     - 16
     - Checksum partial sum, ~HC + ~m of the first segment
   * - [74:72]
     - 3
     - l3 code of the first segment
   * - [75]
     - 1
     - Timestamp option present
   * - [133:76]
     - 58
     - Current buffer address [63:6]
   * - [149:134]
     - 16
     - Current buffer id
   * - [165:150]
     - 16
     - Bytes used in the current buffer, up to the last in-order byte
   * - [181:166]
     - 16
     - Room left in the current buffer after the last in-order byte
   * - [191:182]
     - 10
     - Buffers taken by the packet
   * - [223:192]
     - 32
     - TSval of the context
   * - [255:224]
     - 32
     - TSecr of the context

Buffers are at least 128 bytes and a packet is at most 12 + 26 + 65,535
bytes, so a packet takes at most 513 buffers, which the 10-bit count holds.
The header length follows from the l3 code and the timestamp bit, so it is
not stored.

.. list-table:: Range words
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - range RAM 0 [15:0], [31:16]
     - Range 0 start and end
   * - range RAM 0 [47:32], [63:48]
     - Range 1 start and end
   * - range RAM 1 [15:0], [31:16]
     - Range 2 start and end
   * - range RAM 1 [47:32], [63:48]
     - Range 3 start and end

Range offsets are payload offsets from the base sequence, and a range covers
start up to end, exclusive. A range with start equal to end is free. Both
words are written as zero when a context opens.

A packet's ``csum_start`` counts the segments whose payload it carries, so
segments still held in a range at close must be taken off the count. The RAM
words have no room for a count per range, so the engine keeps a hold table of
eight entries in flip-flops. An entry belongs to one context and holds the
segment count of each of its four ranges. It is taken when the context holds
its first segment and freed when the context has no range left or closes.
When all eight entries are in use, a further context cannot hold a segment,
and that segment closes its context and is delivered alone, as for a fifth
range.

Offsets and addresses
~~~~~~~~~~~~~~~~~~~~~

We count a packet's bytes three ways. The sequence number places a segment
in the flow. The payload offset is the sequence number less the base
sequence. The buffer byte is where a byte sits in the packet's current
buffer. The first buffer starts with 12 bytes for the virtio-net header and
the first segment's headers, so payload offset 0 is buffer byte
12 + ``hdr_len`` of the first buffer. When a context opens, the next payload
offset is set to minus the header length (modulo 2\ :sup:`16`) so that
writing the first frame from byte 0 brings it to the first segment's payload
length. From then on the in-order end advances by the same amount in both
counts, and the current buffer's in-order end in payload offset is
next + room.

A byte at payload offset p inside the current buffer is written at
current address + used + (p - next). A byte past the current buffer lands in
the ahead buffer at ahead address + (p - next - room).

IPv4 length and checksum
~~~~~~~~~~~~~~~~~~~~~~~~

The partial sum t = ~HC + ~m (16-bit ones' complement addition, HC and m the
first segment's header checksum and total length) is stored at open. At
close the total length is m' = 20 + TCP header length + next and the
checksum is ~(t + m'), again with end-around carry. This is equation 3 of
RFC 1624, evaluated in that order. A one-segment packet gets the same patch,
which writes back the values the frame already had.

Commands to the egress
----------------------

Commands leave on ``cmd_valid`` / ``cmd_ready`` in the order the engine
makes them. ``cmd_kind`` selects the layout of ``cmd_data``. Unlisted bits
are 0.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Kind
     - Code
     - ``cmd_data``
   * - WRITE
     - 0
     - [63:0] guest byte address, [75:64] length in bytes (1 to 2,048),
       [86:76] first frame byte, [95:87] ring index of the frame's beat 0,
       [102:96] beats of the frame to free after this write, 0 when more
       writes of the frame follow
   * - DROP
     - 1
     - [95:87] ring index of beat 0, [102:96] beats to free
   * - PATCH
     - 2
     - [63:0] guest address of the IPv4 header, [79:64] total length,
       [95:80] header checksum
   * - ELEMENT
     - 3
     - [191:0] the used element, laid out as on ``cpl_data``, with the write
       error bit 0

A WRITE never crosses the end of a guest buffer. Every frame's staging is
freed exactly once, by its last WRITE or by a DROP, and frames are freed in
the order they arrived, which is the ring order the egress needs. The
PATCH address is first buffer address + 12 + l3 offset. It needs no adder,
because the first buffer is 64-byte aligned and 12 + 26 fits in six bits.

The command queue holds eight commands behind one output register. A slot's
segment makes at most three, so a slot starts only when five or fewer are
waiting. The scanner's close makes two and goes ahead in phase 5 only when
three or fewer are waiting, which leaves room behind the segment's three.
The queue entries each push writes are decoded in the phase before the push,
so the select feeds the queue through a payload mux only. PATCH carries the
total length and checksum as numbers, which the egress writes most
significant byte first.

Egress
------

The egress (``lro_egress``) turns each command into items on ``eg_*``, at
most one a cycle. A planner expands a WRITE into tokens, one for each guest
beat, and every such token becomes one item. A burst's address costs no
token. The first beat of each burst leaves with ``eg_kind`` = 0 and carries
the burst's address bits [63:5] on ``eg_address`` and its beats less one on
``eg_length``, and the later beats have ``eg_kind`` = 1. The sideband is
valid only with kind 0. A token takes one of four slots as it issues, and a
slot that leaves in the same cycle can be taken again at once. A token's
ring read goes to its staging bank as the token issues. When the input
stage writes that bank in the same cycle, or older reads still wait, the
read joins a queue of four and goes out in token order once its bank is
free. The data lands in the slot two cycles after the grant, rotated onto
its guest lanes, and a slot leaves only with its data in. The tokens run a
cycle ahead of the stream, so a read that waits a cycle leaves no gap on
``eg_*``.

The addresses of bursts whose first beat sits in the slots wait in a queue
of two beside them. A third burst start therefore waits for the oldest to
leave, which can only happen when bursts of one or two beats follow each
other. A one-beat
burst that ends at a 4 KB line makes the planner wait a cycle before the
next burst of the same write, because the burst length and the upper
address bits are registered and take a cycle to follow.

When a write starts on a guest lane below its first frame lane, its first
guest beat needs two ring beats. The planner reads the first of them in a
token that sends nothing, so such a write costs one cycle more than it has
beats. With every flow on one slice, these extra cycles take most of the
margin that a 256-byte frame has in its 8-cycle slot. The specification
gives the figures under Throughput and latency.

Slot schedule
-------------

The lookup owns the key RAM on even phases. The engine uses the odd ones.

.. list-table::
   :header-rows: 1
   :widths: 8 22 22 24 24

   * - Phase
     - Key RAM
     - State RAM
     - Range RAMs
     - Engine
   * - 0
     - lookup
     -
     -
     - take the head or resume a waiting segment, look for a none buffer
   * - 1
     - segment read
     - segment read
     - segment read
     - copy the header fields, search the buffer and hold tables
   * - 2
     - lookup
     -
     -
     - register the words, header terms, key compare, pick the lane's context
   * - 3
     - lane read
     - lane read
     - lane read
     - offsets from the base, flow compares, buffer table read
   * - 4
     - lookup
     -
     -
     - the five sequence compares, range chains, register the lane's words
   * - 5
     -
     -
     -
     - rule and candidates, queue slots planned, the lane decides
   * - 6
     - lookup
     -
     -
     - select, queue the segment's commands
   * - 7
     - segment write
     - segment write
     - segment write
     - flip-flops updated, queue the lane's close, fetch ahead

The segment's read in phase 1 comes two cycles after the previous slot's
write in phase 7, so the RAM already holds the previous result when the next
segment of the same context reads it. We therefore need no forwarding path.
A segment that waits for a buffer keeps its working copy in the engine's
registers across slots, and nothing else can touch its context meanwhile.

The decision is split over phases 2 to 6 so that each cycle holds about one
32-bit operation:

* phase 2: the 112-bit key, ACK and window compares in 14-bit groups straight
  off the macro, and the header's own terms (payload length, header length,
  frame bytes to write, mergeable) from the copied header fields
* phase 3: payload offsets of the segment start and end from the base (two
  32-bit subtractions), the timestamp compare, the merged-length sum, the
  in-order end of the current buffer (next + room) and which range follows
  which without a gap
* phase 4: the sequence difference from the expected offset, and for each
  range the segment end against its start, the segment start against its
  end, and the overlap; for each range the chain of ranges that would join
  after it and where that chain ends
* phase 5: the rule that applies, the new used and room counts, the write
  lengths and addresses, and which of the three queue slots are filled
* phase 6: a mux picks the new words, the commands and the buffer requests

The queue head's fields come through the header queue's own mux, so the
engine copies the fields it computes with in phase 1 and takes no arithmetic
straight off the head. Trial synthesis of the slice put the engine's worst
path about 60 ps short of the 1 ns clock before placement, on the 16-bit
room and used updates, and layout is expected to close that by sizing.

Short and long segments
~~~~~~~~~~~~~~~~~~~~~~~

The slot does not depend on the segment's length. What differs is when the
segment reaches the head. For a 2-beat segment of 64 bytes the checksum
verdict comes a few cycles after the last beat, so the segment usually waits
for the slot in which it is taken. Its RAM traffic is one read of each word in
phase 1, one WRITE command, and one write of each word in phase 7. A 48-beat
segment is presented only after its 48th beat has been checked, about 50
cycles after its first beat, and six slots pass meanwhile. The slots go to
the segments ahead of it, and the context it will update is marked busy the
whole time. Once at the head it uses the same eight phases, and its WRITE
covers up to 1,536 bytes.

In the worked example of the specification's merge rules (1,000-byte
segments, 4,096-byte buffers), the third segment is in order. Phase 1 reads
the words, phase 4 finds sequence 3000 equal to base 1000 plus next 2000,
phase 6 queues one WRITE of 1,000 bytes at buffer byte 2,078 and phase 7
writes next = 3,000, used = 3,078 and room = 1,018. The fourth segment (sequence 5000) is ahead:
phase 5 splits it at the in-order window end (payload offset 3,018), phase 6
queues 18 bytes at the end of the current buffer and 982 at the start of the
ahead buffer, and phase 7 writes range 0 as 4,000 to 5,000.

Busy contexts and generations
-----------------------------

A context is busy from its lookup to its write-back. The lookup reports each
keyed frame (``lk_valid``, ``lk_ctx``) and the engine keeps these contexts in
a 16-entry ring in arrival order, popping one when a keyed frame's last slot
ends. The scanner asks whether its context is in the ring or was the last
one popped (see `Timeout scanner`_). At most nine
frames are between lookup and write-back (eight in the header queue and one
in the engine).

A context's generation steps when the context opens, in the same cycle its
new key word is written. The lookup samples valid and generation in the
cycle of its key read, so a lookup that read the old key reports the old
generation. The engine compares the stored key with the segment's own key in
every slot, which repeats the lookup, and uses this result. The generation is
2 bits wide and comes round after four opens, so the busy ring also notes
for each entry whether its context opened again after the lookup. When the
context is still valid and did not reopen, the lookup's hit must agree with
the engine's, and an assertion checks that.

Segments
--------

For each segment the engine applies the specification's merge rules (Ports
and registers, Merging). The outcomes are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Outcome
     - Action
   * - merge
     - Write the payload at the in-order end. Join a range that starts where
       the segment ends, and every range that follows it without a gap.
   * - hold
     - Write the payload at once at its place in the held buffers, and
       extend the range that ends where it starts, or take a free one. A
       segment that ends where a range starts takes a range of its own, and
       the two join when the hole before them fills.
   * - open
     - Write the new key, state and range words, step the generation, and
       request the first buffer. The segment waits for it. The request leaves
       in phase 4 of the slot, as soon as the miss is known.
   * - close and open
     - Close the old context, then open as above.
   * - close and alone
     - Close the flow's context, then deliver the segment alone.
   * - alone
     - Request a buffer and deliver the frame as a packet of its own.
   * - drop
     - DROP the frame (aborted frames).

Writing into buffers
~~~~~~~~~~~~~~~~~~~~

In-order bytes fill the current buffer. When they reach its end, the ahead
buffer becomes the current one: the engine emits the ELEMENT of the retired
buffer (its full length, not last), frees the ahead entry from the table and
requests the next ahead buffer. A segment that crosses the end therefore gives
WRITE, ELEMENT and WRITE. A segment larger than the room and the ahead buffer
together keeps its place at the head. It waits for the next buffer, and
later slots place the rest, one buffer per slot.

When the ahead buffer has not arrived, in-order bytes that need it wait.
The segment's bytes that fit are written, and the segment stays in the
engine until the buffer arrives. When the context holds no ahead buffer,
because the table refused it, the engine requests the buffer now. This stall
holds the whole slice, as the specification states under Throughput and
latency.

The table keeps its last free entry for such a request and for first
buffers. A request ahead (``bm_req_ahead``) is granted only while a second
entry is free, so at most 15 entries hold ahead buffers. An open then waits
at most for a released entry to leave the table, never for another context
to use its ahead buffer or to time out. The engine tries ahead once, in
phase 7, which is also the cycle in which the done port gives back the
buffer that the slot has just taken (a first buffer, or an ahead buffer that
became the current one). The table counts that entry as free for the test,
or else every such try would miss by one cycle on a busy table. A context
with no ahead buffer asks again at the end of each later slot that merges or
holds one of its segments, and gives up for that slot when the table has no
entry to spare. With 64 flows on one slice, 15 of them hold ahead buffers at
most, and the others wait for a buffer each time they fill one.

Each wait costs the slice whole slots. A new packet's first buffer takes one
round trip to the buffer port, about 20 to 40 cycles with a short host
latency, and a segment longer than its buffers fetches the rest one buffer
at a time. With 256-byte buffers a 1,448-byte segment therefore holds the
slice for several round trips. The single-slice rate of one segment every 8
cycles holds only while flows stay open, since every reopened context waits
for its first buffer.

Delivered alone
~~~~~~~~~~~~~~~

A frame delivered alone is written like a context's first segment, from byte
0 of the frame at byte 12 of its first buffer. It takes one buffer at a time.
The element of a full buffer is sent when the next one is taken, and the last
element carries the virtio-net header. A keyed frame writes ``l3`` offset +
IPv4 total length bytes, a frame that is not keyed its whole length.

Buffer arrivals
~~~~~~~~~~~~~~~

The engine accepts arrival events from the buffer table in phases 0 to 5 and
records arrived and none for the entry. It releases an entry at once when the
entry is neither an open context's ahead buffer nor the one the engine waits
for. This covers late responses for closed or reopened contexts.

A response with status none ends the context:

* for the first buffer of a new context, the frame is dropped and the context
  is left closed, with no element
* for a buffer the engine waits for, the context closes at what it has
  delivered and the frame's remaining bytes are dropped
* for an ahead buffer nobody waits for yet, the close lane closes the
  context in the next slot in which it is not busy, in place of the scan

Close
-----

A close, from a segment or from the scanner, does this:

1. PATCH the IPv4 total length and checksum in the first buffer.
2. ELEMENT for the current buffer with ``last`` set, bytes used so far and the
   virtio-net header. With two or more segments carried, gso_type is 1,
   flags are 0x06, ``gso_size`` is the first payload length and
   ``csum_start`` the number of segments carried. With one, gso_type,
   ``gso_size`` and ``csum_start`` are 0 and flags are 0x02.
3. Release the ahead buffer, at once when it has arrived and when it arrives
   otherwise (see `Buffer releases`_).
4. Count a hole drop when any range still holds bytes. Those bytes were
   written but lie beyond the element's length.
5. Clear the context's valid bit.

A context that took no buffer (its first buffer came back none) sends
nothing.

Buffer releases
~~~~~~~~~~~~~~~

A buffer that the engine gives back can still have writes of the slice on
their way into it. The usual case is a buffer held ahead that took bytes
past the hole at which its packet closed. Those writes may sit in the egress
or wait for their B responses, and the host can post the buffer again as
soon as it sees the release. Releases therefore travel the same path as used
elements and never leave on the slice's request port.

The engine marks a table entry for release with ``bm_done_release``, and the
table also marks an entry whose response had a misaligned address. The table
picks the marked entries in turn and loads one release at a time into a
register of its own (``rel_out_valid``, ``rel_out_vq``, ``rel_out_id``),
which feeds the egress. The egress takes a release into its decode stage
only when that stage is empty and the engine offers no command in the same
cycle, so the release's ready comes from registers. The command queue never
leaves its output idle while it holds a command, so every write the engine
queued before the release is already in the egress, ahead of it.

The release leaves the slice on ``eg_*`` with ``eg_kind`` = 3. Its
``eg_data`` carries the buffer id in bits [15:0] and the virtqueue in bits
[47:32], where a used element has them, and every other bit is 0. At the top
the completion unit tags it with the slice's burst count and holds it like a
used element until every earlier write of the slice has its B response. It
then goes to the buffer router and out on ``buf_req_*`` with ``buf_req_op``
= 1. A release carries no write error and leaves the slice's pending write
error for its next element.

The slice's ``breq_*`` port carries requests only. Its ``breq_op`` and
``breq_id`` pins stay 0 and are kept so that the pin set does not change.

Timeout scanner
---------------

The scanner steps through the 64 contexts, one per slot, so a pass takes 512
cycles at any load. The close lane reads the scanned context's words in
phase 3, the scanner decides in phase 5, and in phase 7 the close commands
are queued and the valid bit cleared. Busy and valid are taken in phases 3
and 4, together with a lookup that enters the ring in phase 4. A lookup that
reads the key in phase 4 ends in phase 5 and counts as busy in the decision
itself. Valid bits change only in phase 7, so the decision sees both as they
are in phase 5.

A lookup that reads the key in phase 6 comes after the decision but before
the valid bit is cleared. The engine shows that lookup the context under
close as closed already, and its segment opens a new context. No context is
ever closed behind a lookup that found it open, and an assertion checks this
in phase 7.

We need this for throughput rather than for function, because the engine
repeats the lookup anyway. Under a steady single-slice load every flow has a
segment between lookup and write-back nearly all the time. Its next segment
enters the tile only when the header entry freed by the write-back has
reached the ingress as a credit, so that segment's lookup comes 12 to 14
cycles after the write-back, in the slot after next. A close in that gap
would make the flow's next segment reopen the context and hold the slice for
a first-buffer round trip, which cost 20 of 372 slots in the single-slice
part of the workload run. The context written back in phase 7 is therefore
kept in a register and counts as busy in the next slot's decision too, and a
busy flow's context is closed only when the flow pauses for longer than that
gap.

A context is closed when it is valid, not busy, and either its open time is
more than ``cfg_timeout`` / 512 units ago, rounded up, or a flush is pending
for it. Open time is kept in 8 bits, so a timeout above 130,048
cycles acts as 130,048.

A flush marks all 64 contexts. A mark is cleared when the scanner closes or
finds the context closed, and when a context opens. A busy context keeps its
mark and is closed on a later pass. The scan also skips a close when the
command queue lacks room, and keeps the mark. The mark is read in phase 4
for the decision in phase 5, so a flush that lands in phase 4 of the slot
that scans a context reaches that context on the next pass. Every context
that was open and idle when the flush reached the slice is therefore closed
within 520 cycles.

When a none response has ended a context that nobody waits on, that context
takes the lane for one slot. The scan position moves on regardless, so the
context the scan would have read in that slot is next seen one pass later.

The enable setting is not used here. Every frame carries its own enable, and
clearing it closes no context.

Statistics
----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bit
     - Pulse
   * - 0
     - a keyed segment was taken into a context (opened, merged or held)
   * - 1
     - a packet was written (a close that sent elements, or a frame alone)
   * - 2
     - a frame was delivered alone
   * - 3
     - a keyed segment failed its checksum
   * - 4
     - a close dropped held bytes
   * - 5
     - a buffer response had status none
   * - 6
     - 0

Checks in the RTL
-----------------

The engine asserts that its phase copy follows ``slot_phase``, that a
segment is taken only in phase 0 and leaves only from a valid head, that the
busy ring never overflows or pops empty, that a context is written only
while it is busy, that the close lane never closes a context in the ring, that
the queue never overflows, that the lookup's hit agrees with the repeated
one as described above, that the buffer table's done port carries one entry
per cycle, and that an awaited or ahead buffer belongs to the context and
generation that asked for it.
