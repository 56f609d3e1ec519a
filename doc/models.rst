Protocol models
===============

Two parts of the tile exist mainly to keep an order: the context engine of a
slice, which reads a context in one phase of its slot and writes it back in a
later one while other agents touch the same context, and the egress, which
must never show a used element or give a buffer back before the B responses
of the slice's earlier writes. Each has a
small Murphi model in ``formal/``, checked with Rumur. ``make model`` builds
and runs both, and ``make -C formal faults`` runs every planted fault and
prints its counterexample. The models are not part of CI.

The models are kept at the smallest size at which requests collide. Payload
is a segment number, beats are counted but carry nothing, and every check is
an assertion or an invariant in the model itself.

Context update slot
-------------------

``formal/ctx_slot.m`` follows one context index of one slice, cycle by cycle,
through the engine's 8-cycle slot as the slice's specification gives it. Two
flows hash to the index. Each segment is looked up as its header arrives,
which records hit and generation and puts the context into the busy ring,
and its checksum verdict comes after a gap of any length. The engine takes
the header queue's head in arrival order once its verdict is known, and a
segment that waits for a buffer stays in the engine, with its working copy of
the context, until the buffer's answer is in. Buffer answers only set flags
in the buffer table. The timeout scanner, the lane that closes a context
whose ahead buffer came back none, and the flush mark are included.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Phase
     - Engine
     - Scanner
   * - 0
     - take the head, or resume a waiting segment
     -
   * - 1
     - read the key, state and range words and the valid flop, repeat the
       lookup
     -
   * - 3
     -
     - read the scanned context, take busy
   * - 5
     -
     - decide, with the lookups of phase 4 counted as busy
   * - 7
     - write the words, update the valid and generation flops
     - close (valid cleared, buffers reported or released)

The model offers a lookup in phases 2, 4 and 6, because a lookup in phase 0
sees the same flops and busy ring as one in phase 2. A lookup in phase 6 of a
slot whose scanner closes the context sees it closed. Buffer answers come in
phase 1 or phase 4, verdicts just before phase 0, and scanner visits and the
flush command in phase 3.

The model checks that every segment leaves exactly once (merged into a
packet, delivered alone, or dropped and counted), that every buffer is
reported or released exactly once, that a closed context keeps no ahead
buffer, that neither the engine's write-back nor the scanner's close lands on
a context that changed after its read, that the scanner never closes a
context behind a lookup that found it open, that no segment is taken before
its verdict or as a hit on a closed context, and that a context open at a
flush keeps its mark until it closes. For deadlock it checks that a waiting
segment always has an outstanding buffer answer, or a table entry that is
free or will be freed by its answer. The environment always answers in the
end and the scanner visits every context, so no wait lasts forever. Rumur's
own liveness pass would prove this directly, but it is far too slow at this
size. Cover properties confirm that the run reaches a segment held out of
order, an engine waiting for an ahead buffer, the scanner skipping a busy
context, a close on a flush mark, a close by the none lane and a lookup in
phase 6 of a slot whose scanner closes the context.

Egress ordering
---------------

``formal/egress_order.m`` is a message model of the egress. Two slices send
write bursts and used elements in their own order. The root takes a slice's
burst address whenever its AW register is free and that slice has no W beats
still due, issues it with AWID equal to the slice, and queues the slice. W
beats leave only for the oldest queued burst, so one slice's address can go
out while the other slice's beats are due. A slice's element, like its next
address, waits until its own beats have gone. W beats may go ahead of the AW
handshake, as the root lets them, and the slave keeps them until the AW
comes. Each used element passes to the completion unit, tagged with the
number of that slice's bursts that entered the root before it. The
completion unit counts B responses per slice and releases the element when
the count reaches the tag. Slice 0 also gives one buffer back. Its release
enters the slice's stream behind the bursts sent before it, is tagged and
held in the completion unit like a used element, and then goes to the host.
The write slave answers each ID in order and different IDs in any order. A core reset can come at any step. It clears
every valid and ready, the slices, the root and the completion unit, and the
slave is reset with it.

The model checks that a used element is never visible before the B responses
of the writes it covers, that the host never takes a release before the B
responses of every write its slice sent before it, that the elements of a
slice arrive in order, that
no B response from before a reset is counted, that B responses match an
outstanding write of their ID in order, that every W beat belongs to the
burst the slave matches it to, and that WLAST comes on the last beat. Rumur's liveness pass proves that from every state the slices can
finish all their writes, elements and releases. Cover properties confirm that the run
reaches an element waiting for a B response, a release waiting for a B
response, W beats ahead of their AW, an
address going out while the other slice's beats are due, writes of both
slices at the slave together, and a reset in the middle of a
burst and with writes awaiting their B responses.

Size and run time
-----------------

Both runs use Rumur 2025.02.02 with the verifier compiled at ``-O2 -mcx16``,
while other jobs shared the machine. The slot model ran on one thread and
the egress model on four.

.. list-table::
   :header-rows: 1
   :widths: 18 50 14 18

   * - Model
     - Size
     - States
     - Run time
   * - ctx_slot
     - flow 0 with 3 segments and flow 1 with one, 3 segments a run, 2 header
       entries, 2 table entries, 2 segments a buffer, 2-bit generation, one
       flush
     - 3,815,545
     - 387 s on one thread
   * - egress_order
     - 2 slices, 2 bursts of 2 beats and their elements per slice, one buffer
       release of slice 0, FIFOs of 2, one reset
     - 1,983,135
     - 61 s on four threads

The release multiplied the egress model's states by seven. Before it, the
model with the root's address lookahead took 279,485 states in 8 s. Only
slice 0 gives a buffer back, to keep the run under five minutes.

An earlier slot model, with lookups in phases 2 and 6 only, took 3,995,014
states and between 48 s and 110 s on 15 threads, as the machine's load
changed.

At 2 segments for each flow the slot model took 3.7 million states, but its
covers showed that no segment was ever held out of order and the engine never
waited for an ahead buffer, because a flow of two segments has no gap to
hold. With 3 segments for both flows it took 17 to 19 million states and 215
to 296 s, too close to five minutes, so flow 1, which only has to collide,
sends one segment. A slot model of 3 segments a flow, 4 segments a run and 3
header entries took 22.8 million states and 407 s in an earlier version with
fewer inputs.

Decisions for the engine
------------------------

The engine's table as the slice's specification describes it passes the
model. These
are the rules it relies on, and a change to any of them needs the model run
again.

1. The engine takes a segment only once its verdict is known, in arrival
   order, and a waiting segment holds the slice.
2. A context stays busy from its lookup to the segment's last write-back,
   through every slot in which the segment waits for a buffer. The scanner
   takes busy in phase 3, after the ring has taken the lookups of phase 2,
   adds the lookups of phase 4 in its decision, and never closes a busy
   context. A lookup in phase 6 sees a context under close as closed.
3. The engine repeats the lookup in every slot and uses that result. A close
   keeps the generation, so an unchanged generation does not mean the
   lookup's hit still holds, and a check of one against the other only
   applies while the context is valid.
4. A waiting segment keeps its working copy of the context. Busy keeps every
   other writer away, and the next segment's read in phase 1 follows the
   previous write in phase 7, so no forwarding path is needed.
5. Buffer answers only set flags in the table. A close turns the context's
   ahead entry into one that is released as soon as its answer is in.
6. The lane for an ahead buffer that came back none closes the context only
   when it is not busy and no segment waits for that buffer.
7. The flush mark is a flip-flop outside the state word, set for every
   context by the command and cleared when the context opens or when the
   scanner closes it or finds it closed. A busy context keeps its mark.
8. The buffer table has more entries than there can be busy contexts (the 8
   header entries and the engine's segment). A segment waiting for an entry
   is then sure that some entry is free, is being released, or belongs to an
   idle context that the scanner will close. With 16 entries this holds.

An earlier version of the model ran a table that we had proposed before the
engine's, in which buffer arrivals read and wrote the state word and the
generation also stepped at every close. It needed forwarding from the
engine's write-back to the arrival read and from the arrival to the scanner,
and its first run, with 3 header entries, failed because a 2-bit generation
came round to the same value while a segment waited for its verdict. The
engine's table avoids all three by keeping arrivals in the buffer table and
repeating the lookup in every slot.

One case lies outside the model, which has a single index. A context holds
a table entry for its buffer ahead until it uses it or closes, so the table
grants a buffer ahead only while another entry stays free. A first buffer,
or the buffer that a context's in-order data waits for, then always finds an
entry, and all 64 contexts of a slice can be open at once.

Decisions for the egress
------------------------

1. The completion unit tags each element with the count of its slice's
   bursts that entered the root ahead of it, and releases it when the B count
   of that slice reaches the tag. Because AWID is the slice number, B
   responses of one slice come back in order and a count is enough.
2. A burst is counted when it enters the root, not at its AW handshake. W
   beats may run ahead of a stalled AW, so the element behind them can reach
   the completion unit before the handshake.
3. The root serves W beats in address order from a queue of slices. A
   slice joins it when its address is taken and leaves with its last beat,
   so it holds each slice at most once.
4. The valid of the B input register at the pins is reset with the core.
5. The write slave must be reset with the core. The tile cannot tell an old
   B response from a new one, so this is a requirement on the integration.
6. A buffer release goes through the slice's stream and the completion unit
   like a used element, tagged with its slice's burst count, and reaches the
   buffer port only when the B count reaches the tag. Sent straight to the
   buffer port, it can overtake the writes into that buffer.

Findings and planted faults
---------------------------

With the engine's table the slot model passes, and the egress model passed
from its first run. The failures of the earlier slot table are described
above.

Each planted fault below is a constant in the model and gives a
counterexample in ``make -C formal faults``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Constant
     - Counterexample
   * - ``FAULT_USE_LOOKUP_HIT``
     - Flow 0 opens the context and its second segment is looked up as a
       hit. The first buffer comes back none, which closes the context and
       keeps the generation. The second segment, using the lookup's hit,
       is taken as a hit on the closed context.
   * - ``FAULT_SCAN_IGNORES_BUSY``
     - The scanner reads the context in phase 3 while the engine holds it,
       and closes it in phase 7 over the engine's write-back.
   * - ``FAULT_BUSY_FROM_TAKE``
     - Busy ends when the engine takes the segment. A new context waits for
       its first buffer, the scanner finds it idle and expired, and closes it
       in the phase 7 in which the engine writes the segment.
   * - ``FAULT_MERGE_BEFORE_VERDICT``
     - The engine takes the head before its verdict.
   * - ``FAULT_SCAN_MISSES_LATE_LOOKUP``
     - The scanner decides on the busy state of phase 3 alone, and a lookup
       in phase 6 sees the valid flop. Flow 0 opens the context and a flush
       marks it. The scanner reads it idle in phase 3, the flow's next
       segment is looked up as a hit in phase 6, and the scanner closes the
       context in phase 7 behind that lookup.
   * - ``TABLE`` = 1
     - Flow 0 opens the context and its ahead buffer takes the only entry.
       A failing segment of flow 1 on the same index must be delivered
       alone and waits for an entry, but the entry's context is busy with
       that very segment and can't close.
   * - ``FAULT_EARLY_RELEASE``
     - An element is released with one B response still missing and is seen
       before its data's B response.
   * - ``FAULT_RELEASE_UNHELD``
     - The release goes straight to the buffer port, as the slice's buffer
       table once sent it. Slice 0 sends a burst and then its release, and
       the host takes the release before the burst has its B response.
   * - ``FAULT_COUNT_AT_HANDSHAKE``
     - A burst's AW waits at the slave while its W beats and the element
       behind them pass. The element is tagged without that burst and is
       seen before its B response.
   * - ``FAULT_B_REGISTER_KEPT``
     - Slice 0's first burst gets its B response into the input register,
       the core resets, and the B is then counted against the new epoch.
   * - ``FAULT_W_ANY_ORDER``
     - Both slices have an address out and beats due. A beat of the younger
       burst leaves first and the slave matches it to the older burst of
       the other slice.
   * - ``PARTNER_RESET`` = false
     - The slave keeps what it had before the reset. Depending on the run,
       the search first finds beats of a burst that the reset cut short
       mixed with the first beats after it (WLAST on the wrong beat, or the
       beats of two bursts ahead of their AW), or a B response from before
       the reset counted against a write issued after it.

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
   * - none answer after a lookup
     - Send two back-to-back 64-byte segments of one new flow. Answer the
       first buffer request with status none after the second segment's
       lookup, moving the answer over eight cycles.
     - The first segment is dropped and counted as buffer none, with no used
       element. The second opens a new context, gets its own buffer and is
       delivered.
   * - timeout while waiting for a buffer
     - Set ``TIMEOUT`` to 512, open a flow with one segment and hold its first
       buffer answer for 2,048 cycles.
     - The context is not closed while the segment waits. After the answer
       the segment is written, the context times out later, and exactly one
       used element carries the segment.
   * - flush while waiting for a buffer
     - As above, but write FLUSH while the answer is held.
     - The context closes after the segment is written, with one used
       element, and a segment of the flow after that opens a new context.
   * - bad checksum at the head
     - Send a long segment with a wrong checksum in the middle of a flow.
     - The earlier packet closes, the bad segment is delivered alone with
       checksum-valid clear, and later segments open a new context.
   * - late B response
     - Send a packet of two bursts from one slice and hold the B of the
       second burst for 200 cycles.
     - ``cpl_valid`` stays low until that B response, then the elements
       come in buffer order.
   * - AW held back
     - Hold ``m_axi_awready`` low for 100 cycles while ``m_axi_wready`` stays
       high, during a one-burst packet.
     - The packet's element comes only after the burst's AW handshake and
       its B response.
   * - reset with a B response pending
     - Reset the core in the cycle after the slave drives ``m_axi_bvalid``
       for an outstanding burst, then send one packet.
     - The packet's element waits for its own B response, and no write error
       or early element is seen.
   * - reset with writes outstanding
     - Reset the core with 3 of a burst's 8 W beats sent and two bursts
       waiting for their B responses, with the slave reset too, then send one
       packet from the same slice.
     - The slave sees the new burst's AW before any W beat, WLAST on that
       burst's own last beat and no B response of the old bursts, and the new
       element waits for its own B response.

What the models leave out
-------------------------

The slot model has one context index, so it says nothing about two indices
meeting on a port, which the fixed phase table rules out, nor about a table
filled by other contexts. Lengths and byte offsets are gone, so a segment
fills half a buffer and never spans two, and the four-range limit, the
maximum length, the 255-segment limit and the ACK, window and timestamp
compares are folded into one pass or fail verdict. It leaves out frames that
are not keyed, aborted frames, the command queue and its room check,
staging credits, settings changes and the core reset. Timeout expiry is a
free choice at each scanner visit, and flush-all comes at most once.

The egress model sends at most two bursts of two beats a slice, one release
of slice 0, and resets once. It leaves out the weighted round-robin of
the egress chains (it lets either slice go first), BRESP errors and the
write-error bit, and the wrap of the burst and B counters. Inside the slice
a release enters the stream only when the update offers no command, and
the model takes that order as given.

Runs against the last RTL
-------------------------

Two changes to the RTL came after the last model runs, and neither run has
been repeated.

The slot model was last run before a context written back in the previous
slot also counted as busy in the scanner's decision. The model does not have
that extra busy slot. The result stays sound because the extra slot can only
hold a close off, and every close that the RTL still makes is one that the
model also allows, so the checks on a close (never behind an open lookup,
never over a context that changed after its read) still hold. A context
skipped for that reason is closed on a later pass, like any busy context.

The egress model was last run before the egress was changed to take a
release only while its decode stage is empty. That change only delays a
release, in the slice, behind commands already in the stream, and the model
lets a release wait there for any length of time.
