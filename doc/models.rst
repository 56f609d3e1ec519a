Protocol models
===============

Two parts of the tile exist mainly to keep an order: the context engine of a
slice, which reads a context in one phase of its slot and writes it back in a
later one while other agents touch the same context, and the egress, which
must never show a used element before the B responses of its data. Each has a
small Murphi model in ``formal/``, written before the RTL of its units and
checked with Rumur. ``make model`` builds and runs both, and
``make -C formal faults`` runs every planted fault and prints its
counterexample. The models are not part of CI.

The models are kept at the smallest size at which requests collide. Payload
is a segment number, beats are counted but carry nothing, and every check is
an assertion or an invariant in the model itself.

Context update slot
-------------------

``formal/ctx_slot.m`` follows one context index of one slice, cycle by cycle,
through the 8-cycle slot. Two flows hash to the index. Each segment is looked
up as its header arrives, which records hit and generation and makes the
context busy, and its checksum verdict comes after a gap of any length. The
engine takes the header queue's head in arrival order once its verdict is
known, reads the state, decides, and writes back three cycles later. A
buffer-arrival event and the timeout scanner each have their own read and
write phase. Flush-all, buffer responses with status none and a full buffer
table are included.

The slot table that the model runs is this one. Lookups read the key RAM in
phase 2, inside the engine's read-to-write window, and in phase 6, in the
cycle of the scanner's close.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Phase
     - State access
     - Constant in the model
   * - 0
     - engine read and decision
     - ``PH_UPD_READ``
   * - 2
     - buffer-arrival read
     - ``PH_ARV_READ``
   * - 3
     - engine write-back
     - ``PH_UPD_WRITE``
   * - 4
     - scanner read
     - ``PH_SCAN_READ``
   * - 5
     - buffer-arrival write
     - ``PH_ARV_WRITE``
   * - 6
     - scanner close
     - ``PH_SCAN_WRITE``

The model checks that every segment leaves exactly once (merged into a
packet, delivered alone, or dropped and counted), that every buffer is
reported or released exactly once, that no write-back lands on a context that
changed after its read (which is how a late write-back would reopen a closed
context), that nothing merges before its verdict, and that a segment is never
taken as a hit on a closed context. For deadlock it checks that every wait
has a cause the environment removes: a write waiting for a buffer has its
request out, and a stalled engine has a table entry to wait for. Rumur's own
liveness pass would prove this directly, but at this size it proved about a
thousand states a second against 314,000, so it is left off.

Egress ordering
---------------

``formal/egress_order.m`` is a message model of the egress. Two slices send
write bursts and used elements in their own order. The root takes a whole
burst at a time, issues its AW with AWID equal to the slice and then its W
beats, and passes each used element to the completion unit, tagged with the
number of that slice's bursts that entered the root before it. The
completion unit counts B responses per slice and releases the element when
the count reaches the tag. The write slave answers each ID in order and
different IDs in any order. A core reset can come at any step. It clears
every valid and ready, the slices, the root and the completion unit, and the
slave is reset with it.

The model checks that a used element is never visible before the B responses
of the writes it covers, that the elements of a slice arrive in order, that
no B response from before a reset is counted, that B responses match an
outstanding write of their ID in order, and that WLAST comes on the last
beat. Rumur's liveness pass proves that from every state the slices can
finish all their writes and elements.

Size and run time
-----------------

Both runs use Rumur 2025.02.02 with the verifier compiled at ``-O2 -mcx16``
on 15 threads.

.. list-table::
   :header-rows: 1
   :widths: 18 50 14 18

   * - Model
     - Size
     - States
     - Run time
   * - ctx_slot
     - 2 flows of 2 segments, 3 segments a run, 2 header entries, 2 table
       entries, 2 segments a buffer, 2-bit generation, one flush
     - 332,554
     - 4.4 s
   * - egress_order
     - 2 slices, 2 bursts of 2 beats and their elements per slice, FIFOs of
       2, one reset
     - 63,522
     - 2.0 s

The slot model was first run at 3 segments a flow, 4 segments a run and 3
header entries. That run had explored 21.6 million states after 417 s without
finishing, so it was cut down to the size above.

Decisions for the engine
------------------------

These choices were made to get a model that passes. The engine should follow
them or run the model again with its own table.

1. The engine takes a segment only once its verdict is known, in arrival
   order, and a stalled head holds the slice.
2. A read of the state word that comes between another agent's read and its
   write-back takes that agent's pending result. With the table above this
   means the arrival read takes the engine's result and the scanner read
   takes the arrival's. The engine's own next read comes after its previous
   write-back, so it needs no forwarding.
3. A stalled engine drops its decision and reads the context again in the
   next slot, so that a buffer arrival in between is seen.
4. The generation steps at every write that opens or closes a context, and a
   close with a reopen in one write steps it once. It must not wrap while a
   segment waits between its lookup and its update. Each segment ahead of a
   waiting one can step it twice (its own write-back and a status-none close
   of the context it opened), so with 8 header entries and one segment in
   the engine it needs at least 5 bits.
5. A context opens without waiting for its first buffer. Its first segment's
   write waits in the state word, and the arrival event issues it. A second
   in-order segment that needs a buffer that has not arrived stalls the
   engine.
6. A close by the engine of a context with a waiting write stalls until the
   buffer arrives, and the scanner skips such a context. A status-none
   response closes the context at what it has delivered and drops the
   waiting write, counted.
7. The engine stalls when it must request a buffer and the table is full.
8. Flush-all closes every idle open context when the scanner reaches it. A
   busy one gets a flush mark, and the engine's write-back closes it after
   applying its segment, or the scanner does on a later visit.

Decisions for the egress
------------------------

1. The completion unit tags each element with the count of its slice's
   bursts that entered the root ahead of it, and releases it when the B count
   of that slice reaches the tag. Because AWID is the slice number, B
   responses of one slice come back in order and a count is enough.
2. The root sends a burst's W beats after its AW handshake.
3. The valid of the B input register at the pins is reset with the core.
4. The write slave must be reset with the core. The tile cannot tell an old
   B response from a new one, so this is a requirement on the integration.

Findings and planted faults
---------------------------

The first run of the slot model, at 3 header entries and a 2-bit generation,
failed. A segment of flow 0 was looked up as a hit, waited for its verdict
while the segments ahead of it closed and reopened the context four times,
and then found the generation equal to the one it had recorded, because it
had stepped four times. This gave
decision 4. With the generation wide enough the model passes.

Making the scanner ignore busy (``FAULT_SCAN_IGNORES_BUSY``) gave no
counterexample. With the table above the scanner's read and close never fall
inside the engine's read-to-write window, and a segment that was looked up
before a scanner close sees the generation change and looks up again. Busy
still keeps a flow with a segment in flight from being timed out, and it is
what keeps the scanner safe in a table where its accesses straddle the
engine's write-back.

Each planted fault below is a constant in the model and gives a
counterexample in ``make -C formal faults``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Constant
     - Counterexample
   * - ``FAULT_NO_FORWARD``
     - A buffer response with status none closes the context in the arrival
       write. The flush scan in the same slot reads the old word, marks it
       for flush and writes it back, which reopens the closed context.
   * - ``FAULT_NO_GEN_CHECK``
     - A segment looked up as a hit is taken after the segments ahead of it
       closed the context, and merges into a closed context.
   * - ``FAULT_MERGE_BEFORE_VERDICT``
     - The engine takes the head before its verdict.
   * - ``GEN_MOD`` = 2
     - The generation wraps while a segment waits. The segment merges into
       the other flow's context, and its close reports a segment that flow
       never sent.
   * - ``FAULT_EARLY_RELEASE``
     - An element is released with one B response still missing and is seen
       before its data's B response.
   * - ``FAULT_B_REGISTER_KEPT``
     - Slice 0's first burst gets its B response into the input register,
       the core resets, and the B is then counted against the new epoch.
   * - ``PARTNER_RESET`` = false
     - The slave answers a write from before the reset, and the B is counted
       against a write issued after it.

Bench tests
-----------

Each counterexample becomes a directed test of the tile's testbench. Slot
phases can't be aimed at from the ports, so where a test needs two events in
one slot it repeats with the second event moved one cycle at a time across
eight cycles. Every test compares with the reference model and also checks
the statement given.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Test
     - Stimulus
     - Expected
   * - none response during flush
     - Open a context with one 64-byte segment. Answer its buffer request with
       status none, and write FLUSH so that the scan reaches the context in
       the slot of the arrival, moving the response over eight cycles.
     - The segment is counted as buffer none, no used element is sent for
       it, and the next segment of the flow opens a new context and is
       delivered normally.
   * - arrival during a merge
     - Send three in-order segments of one flow with buffers that hold two
       of them, and return the ahead buffer in the slot of the second
       segment's update, moving it over eight cycles.
     - All three payloads arrive in order, and every buffer is reported
       exactly once.
   * - flows colliding in the queue
     - Open flow A on a context index, then send B1 (flow B, same index) and
       A3 back to back, so that A3 is looked up before B1's update.
     - Three packets: A's first segments, B1 alone in its packet, and A3 in
       a new context. Nothing of A merges into B's context.
   * - generation wrap
     - Fill the header queue with eight short segments alternating between
       two flows on one index, answering every first buffer with status
       none, and follow with a long segment of the first flow.
     - The long segment opens its own context and is delivered once. No
       segment of one flow appears in the other's packet.
   * - bad checksum at the head
     - Send a long segment with a wrong checksum in the middle of a flow.
     - The earlier packet closes, the bad segment is delivered alone with
       checksum-valid clear, and later segments open a new context.
   * - late B response
     - Send a packet of two bursts from one slice and hold the B of the
       second burst for 200 cycles.
     - ``cpl_valid`` stays low until that B response, then the elements
       come in buffer order.
   * - reset with a B response pending
     - Reset the core in the cycle after the slave drives ``m_axi_bvalid``
       for an outstanding burst, then send one packet.
     - The packet's element waits for its own B response, and no write error
       or early element is seen.
   * - reset with writes outstanding
     - Reset the core with two bursts waiting for their B responses, with the
       slave reset too, then send one packet from the same slice.
     - The slave sees no B response of the old bursts, and the new element
       waits for its own B response.

What the models leave out
-------------------------

The slot model has one context index, so it says nothing about two indices
meeting on a port, which the fixed phase table rules out. Lengths and byte
offsets are gone, so a segment fills half a buffer and never spans two, and
the four-range limit, the maximum length, the 255-segment limit and the ACK,
window and timestamp compares are folded into one pass or fail verdict. It
leaves out the egress command queue, staging credits, settings changes and
the core reset. Timeout expiry is a free choice at each scanner visit, and
flush-all comes at most once.

The egress model sends at most two bursts of two beats a slice and resets
once. It leaves out W beats ahead of their AW, the weighted round-robin of
the egress chains (it lets either slice go first), BRESP errors and the
write-error bit, and the wrap of the burst and B counters.
