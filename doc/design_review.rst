Design review
=============

The plan was reviewed before design work against the specification alone, by
working concrete cases through it. Every fault below was shown with its
failing case, and the design as now specified carries every fix. A second
review of the plan found five more faults, listed as DR-15 to DR-19.
DR-20 and DR-21 come from working the resets through the RTL before its
freeze, and the RTL turned out to handle DR-21 already. A review of the
completion path before RTL freeze found DR-22 to DR-25, and a review of the
signed-off layouts at the boundary between the levels found DR-26. The last column names
the testbench run (a ``+test`` name of the tile's
testbench), the protocol model or the check that covers each finding. A check
that does not exist yet says "not yet run".

The ECO revision of the merging rules was reviewed in the same way after
sign-off, against the specification, the plan and the revised text alone.
Its eight findings are DR-27 to DR-34. For each we read the patched RTL and
ran directed cases through the model and the testbench, and the text now
states what the RTL does. Their cases belong to the ECO runs ``eco_marks``
and ``eco_corners`` of the patched testbench and are named as in the case
generator. Each case also runs alone (``eco_case_NAME``), and every one
fails alone on the frozen RTL. Two findings came after release 1.0. DR-35
changes the revised rule itself, and DR-36 the sign-off of the tile after the
ECO.

Six defects found at the tile's ports after release 1.1 are DR-37 to DR-42.
Each was mended in the RTL of the frozen design, each has a case that fails
on the RTL of release 1.1 and passes on the mended one, and the mended
design was laid out again at both levels with the ECO made again on it. The
mended completion unit, request table, buffer router and refusal rule were
then reviewed in the same way as the plan, and the review's three findings
are DR-43 to DR-45. It found no deadlock, ordering fault or lost event.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Context 12 holds 20,000 bytes when the core alone is reset. The RAM row
       keeps its valid bit, so the flow's next segment merges into stale state
       and reports bytes whose writes were dropped. At power-up random valid
       bits give false hits that write to random guest addresses.
     - high
     - Valid, busy and generation bits of the 64 contexts are flip-flops with
       reset, and a context's RAM rows are written in full when it opens.
     - ``core_reset``; four-state reset checks of the slice smoke test
       and of the tile. At commit 3615e87 the tile's found ``m_axi_wlast``
       unknown for 294 cycles after reset. That register has a reset since
       commit 2aeb032, and the check has not been run again.
   * - DR-2
     - The core is reset with 3 of 8 W beats sent and two bursts awaiting B.
       The slave then takes another slice's data as the missing beats, old B
       responses count against new writes, and a late buffer response reaches
       a new context.
     - high
     - ``core_rst_n`` also resets the segment, write, completion and buffer
       interfaces and their partners, and every valid and ready is low during
       the reset.
     - ``core_reset``, ``backpressure``, ``counterexamples``; egress
       ordering model (``egress_order``)
   * - DR-3
     - Settings were applied only with no segment in flight. At line rate a
       segment is always in flight, so enable, timeout and flush-all never
       take effect.
     - high
     - The core applies a new set at the next frame boundary, every frame
       carries its settings generation, and flush-all runs in the timeout
       scanners.
     - ``workload``
   * - DR-4
     - Software sets ``MAX_LEN`` to 1,448 and the core alone is reset. The
       core returns to its default while the register still reads 1,448.
     - medium
     - After its reset the core asks for a full copy of the settings and
       holds ``s_axis_tready`` low until it arrives.
     - ``core_reset``
   * - DR-5
     - A guest stops posting buffers. Its slice's request is never answered,
       staging fills in about 11 segments, credits reach 0 and the whole tile
       stops.
     - high
     - The buffer response has a status of none. The slice then closes the
       context at what it has delivered, drops and counts the rest, and frees
       its staging.
     - ``buffers``
   * - DR-6
     - A 48-beat segment's checksum verdict comes about 51 cycles after its
       first beat, long after its slot. Merging earlier reports bad data as
       valid, and waiting let the scanner close the context and the late
       write-back reopen it, reporting its buffers twice.
     - high
     - The update waits for the verdict, the context is busy from lookup to
       write-back, and the scanner skips busy contexts. A lookup that ends
       in the scanner's decision phase holds off the close, and one that
       reads the key after the decision sees the context closed.
     - ``timeouts``, ``counterexamples``; update slot model (``ctx_slot``,
       ``FAULT_SCAN_MISSES_LATE_LOOKUP``); the engine's assertion that no
       busy context is closed, which failed in the ``workload`` run before
       the lookup of the decision phase counted as busy
   * - DR-7
     - With every flow on one slice every slot holds a segment, so a quiet
       flow's context is never timed out.
     - high
     - One scan read and one close write are reserved in every slot, so a
       full pass takes 512 cycles at any load. A context stays busy for one
       slot after its write-back, because with frames admitted by credit a
       streaming flow's next lookup comes up to 14 cycles later, and a close
       in that gap made the flow wait for a new first buffer.
     - ``workload``, single-slice part, in which the quiet flow closes by
       timeout while busy flows keep 125 segments per 1,000 cycles at seeds
       0 to 9 (118 at commit 5633d1c, without the slot after write-back)
   * - DR-8
     - With 4,096-byte buffers and segment 3 lost, segments 4 onward lie
       beyond the first buffer, whose successor is requested only when it
       fills. Staging fills, ingress stops, and the held bytes cannot be
       delivered.
     - high
     - One buffer is always held ahead, out-of-order data is held only inside
       buffers already held, and at close the packet ends at the first hole.
     - ``collide_ooo``
   * - DR-9
     - A flow merging 65,536 payload bytes gives an IPv4 total length of
       65,588, stored as 52, and range ends wrap to 0.
     - medium
     - A packet closes before its IPv4 total length would exceed
       ``MAX_LEN``, which is clamped to 1,500 to 65,535.
     - ``limits``
   * - DR-10
     - Segment 21 fails its checksum, closes its context and reopens it, and
       segments 22 to 40 merge behind its bad data.
     - high
     - A segment that cannot be merged closes its flow's context and is
       delivered alone, with DATA_VALID only if its checksum passed. It never
       opens a context.
     - ``limits``, ``mixed``, ``counterexamples``
   * - DR-11
     - The listed state fields need about 290 to 320 bits, so the 256-bit
       state word has no spare bits for the later change.
     - medium
     - The first-buffer fields and the spare bits move into the key word. The
       slice description gives both bit maps.
     - Bit maps in the slice description; the ECO runs E1 and E2, which keep AE in the key word's bit 256
   * - DR-12
     - The sizing rule picks seven slices when a slice is about 7% over its
       estimate, and the plan drew only six and eight.
     - medium
     - One rule covers 6, 7 and 8 slices: ``NUM_SLICES`` - 2 on the south
       edge, two in the upper-left quadrant, and (``NUM_SLICES`` - 6)/2 slice
       widths for the corner logic. Seven stays legal because the
       specification accepts 6 to 8.
     - The tile's floorplan script, which places 6 to 8 slices, and the
       tile floorplan check, passed at six and eight slices (runs T7 to T9)
   * - DR-13
     - With several segments queued in a slice, a lookup made in the update
       slot comes 9 + 8k cycles after ingress, beyond the 10-cycle limit.
     - medium
     - The key lookup is made as each header arrives. The update compares the
       stored key again in its slot and uses that result, and an assertion
       checks that it agrees with the early lookup when the context's
       generation has not changed. Frames also waited at the station for
       header credits, so the ingress now takes a frame only when every
       slice has room for it and for the frames still on their way.
     - Every testbench run; the lookup latency check, which measured up to
       285 cycles at commit dc6e506 and at most 9 cycles over 2,771 segments
       in all ten runs once frames were admitted by credit
   * - DR-14
     - A slice with its macros in one row is about 210 um wide. The die then
       becomes about 1,250 um wide and leaves about 30 ps on the broadcast.
     - medium
     - The die stays under 1,000 um wide and the slice is taller than wide.
     - Placed timing before the clock tree: run T4 missed by 205.4 ps into
       slice 5 before repair, and with repair run T8 met at eight slices
       and run T9 at six
   * - DR-15
     - Context 5 closes and is reused by another flow on another virtqueue
       while the old context's buffer request is outstanding. The old
       response arrives first and one flow's data is written into another
       guest's memory.
     - high
     - The slice's 16-entry request table records context, generation and
       virtqueue, and the tag names the entry. A response whose context has
       closed or changed is released.
     - ``buffers``
   * - DR-16
     - Every close strands the buffer held ahead, and buffers holding only
       bytes dropped beyond a hole are never returned.
     - high
     - At close every buffer holding none of the packet's bytes is released
       with ``buf_req_op`` = 1.
     - ``collide_ooo``; buffer accounting at the end of every run
   * - DR-17
     - Merging discards newer ACK numbers and window updates.
     - medium
     - As in Linux GRO, a segment whose ACK number, window or timestamp
       option differs from the context's closes it and opens a new context,
       so every ACK and window reaches the guest as sent.
     - ``limits``, ``mixed``
   * - DR-18
     - In-order segments arriving before the buffer response close the
       context, so merging depends on buffer latency.
     - medium
     - The update waits for the pending buffer while the data waits in
       staging.
     - ``buffers``
   * - DR-19
     - A packet spanning more than two buffers cannot name all of them in
       its used element.
     - high
     - One used element per buffer, each carrying the packet's first buffer
       id. The last one carries the virtio-net header.
     - ``buffers``, ``mixed``
   * - DR-20
     - ``core_rst_n`` falls while a W beat is offered. The reset passes a
       two-stage synchronizer and one more register before it clears the port
       registers, so ``m_axi_wvalid``, ``m_axi_bready``, ``buf_rsp_ready`` and
       ``s_axis_tready`` stay high for four cycles while the partners, which
       share the reset, are already in reset.
     - medium
     - The seven valids and readies of the core ports are gated at the pins by
       ``core_rst_n`` and by the synchronized reset. The first gate drops them
       with the pin. The second holds them low after a short reset until the
       port registers have been cleared.
     - Every run fails a cycle in which ``core_rst_n`` is low and any of them
       is high. On the RTL before the fix ``core_reset``, ``fabric_reset`` and
       ``counterexamples`` failed with 8, 48 and 8 such cycles. The second
       reset of ``core_reset`` is four cycles long, the shortest allowed.
   * - DR-21
     - After a core reset the core fetches its settings with ``s_axis_tready``
       low. A fabric reset during the fetch could drop the request, and the
       fabric side sends only after a register write, so with the register
       defaults in use the ingress would stay closed.
     - high
     - None needed. The core holds its request as a level until a copy
       arrives, and the fabric side answers it as soon as its own handshake
       is idle, which includes right after its reset.
     - ``fabric_reset``, with a fabric reset from each of the 12 fabric edges
       after a core reset starts, then traffic under the reset values. It
       passed on the RTL unchanged. With the fabric side keeping the request
       as a pulse that its reset clears, it failed at the first of them.
   * - DR-22
     - Slice 4 writes held bytes into buffer 8 at once as two bursts. The
       context times out at the first hole, and buffer 8, holding none of the
       packet's bytes, is released on the buffer request port while the
       bursts still wait in the egress or for their B responses. The host
       posts buffer 8 again, slice 2 gets it and writes its packet, and
       slice 4's late writes (another AWID, so unordered) land in it. The RTL
       had this fault.
     - high
     - A release travels the slice's egress stream as an item of its own,
       entering it only when the update offers no command, so it follows
       every write queued before it. The completion unit holds it like a used
       element until every earlier write of its slice has its B response, and
       then hands it to the buffer router.
     - ``collide_ooo``, whose B responses of slice 1 take 400 to 500 cycles
       while the host posts released buffers again at once. The testbench
       fails a release of a buffer with writes still unanswered. With the
       RTL of commit 621cf7b it failed, releasing a buffer with 3 writes
       unanswered and then reporting 980 errors as the buffer was reused.
       Egress model (``egress_order``) with ``FAULT_RELEASE_UNHELD``.
   * - DR-23
     - W beats can go out before their own AW. If the completion unit counted
       a slice's bursts at the AW handshake, an element behind those beats
       could reach it first and leave before the burst's B response.
     - high
     - Bursts are counted when they enter the write master, before W beats
       can leave. The RTL already did so, and the egress model had chosen
       it.
     - Egress model with ``FAULT_COUNT_AT_HANDSHAKE``; ``backpressure``
   * - DR-24
     - Parts of the text said that an element waits for the B responses of
       its own data, while the write error bit needs every earlier write of
       the slice.
     - medium
     - The specification and the plan now say every earlier write of its
       slice, which is what the completion unit does, for elements and
       releases alike.
     - ``backpressure``; egress model
   * - DR-25
     - The specification gave neither the limit of outstanding writes per
       slice nor what happens at it, and worded the AW lookahead as a
       requirement on the slave.
     - low
     - It now states that at most 1,001 bursts of one AWID wait for B, that
       the tile then stops offering AW of every slice, and that a slave may
       be offered up to three AW transfers ahead of W.
     - Not yet run. No testbench run reaches 1,000 outstanding bursts.
   * - DR-26
     - In flat timing of the tile of run T39 on the slice of run R5, the
       top's registers at the slices' pins are clocked 58 ps (slow corner)
       and 56 ps (fast) ahead of the slices' registers at their pins. At the
       fast corner, ``bc_*`` pins of two slices change up to 9.8 ps before
       the slice's mean register arrival, where the slice was signed off
       with those pins changing no sooner than 30 ps after it. The slice's
       budget does not hold in the tile, although flat timing passes.
     - high
     - The slices' clock paths carry about 47 ps more wire than the top's,
       which no delay in front of a slice can match at both corners with
       RVT buffers. The tile's tree is built of LVT buffers, which scale
       between the corners as the slices' paths do, without the delay
       buffer at each slice's clock pin.
     - Flat timing check, which holds the two means within 15 ps at both
       corners and the ``bc_*`` and ``cfg_*`` pins to the slice's 30 ps.
       Run T40: +12.0 ps (slow), +6.9 ps (fast), earliest change 35.0 ps
       after the slice's mean. Slices 1 and 3 alone lie 16.7 and 19.1 ps
       behind at the slow corner.

Smaller points
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 25

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - SP-1
     - A payload read meets the write in the same staging bank about once per
       segment.
     - low
     - The read gives way for a cycle, which the line-rate budget absorbs.
     - ``workload``
   * - SP-2
     - The single-slice bound of 125 segments per 1,000 cycles holds only for
       frames of 256 bytes or less.
     - low
     - None needed. The bound is stated for 64-byte frames, which the
       workload uses.
     - ``workload``
   * - SP-3
     - In back-to-back segments of one context, the second segment's state
       read can come before the first one's write-back.
     - low
     - The slot writes a context back in phase 7 and reads it in phase 1,
       so the next segment's read always sees the previous result and no
       forwarding is needed.
     - ``counterexamples``; update slot model (``ctx_slot``)
   * - SP-4
     - A fabric reset during a settings update was not worked through.
     - medium
     - The handshake returns to idle on either reset and leaves the other
       domain's copy unchanged.
     - ``fabric_reset``

ECO revision of the merging rules
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - A CE segment flushes its context and opens a new one, whose first
       buffer is answered with status none. The text said neither what
       becomes of that segment and the packet it flushed, nor what happens
       to a differing segment that waits while its context's own buffer is
       refused.
     - medium
     - The text gives what the RTL does. The new context closes having
       delivered nothing, so the segment is dropped and the flushed packet
       stays whole. A differing segment behind a refused buffer opens a
       context of its own once the old one has closed. Each refusal counts
       once in ``STAT_6``.
     - ``eco_corners``, case ``refused``
   * - DR-28
     - A segment with ACK and ECE, or one with AE set in TCP byte 12,
       arrives in mid-flow. The text said that PSH is the only flag that can
       differ without saying which bits count as flags.
     - medium
     - The flags are byte 13, and rule 1 makes every bit of it other than
       ACK and PSH stop a merge, so PSH is the only one of them compared.
       AE in byte 12 is compared too since DR-35. The three reserved bits
       of byte 12 stay unread, neither checked nor compared, and a merged
       packet carries the first segment's. The revision's text gives the
       reasons: the TCP specification has receivers ignore them, a feature
       that takes one will define its own coalescing, and a compare would
       cost 192 flip-flops per slice.
     - ``eco_marks``, case ``flags``. Its reserved-bit segments merge on
       every RTL, since none reads them, and its AE segments fail on the
       frozen RTL and on release 1.0's ECO.
   * - DR-29
     - A CE segment arrives 9,000 bytes ahead of the expected sequence
       number, beyond the buffers its context holds, or would need a fifth
       range. Rule 7 delivers such a segment alone and rule 5 opens a new
       context, and the text did not say which comes first.
     - medium
     - The comparison comes before every limit of rules 6 and 7, as in the
       patched RTL. The segment closes the context and opens a new one at
       its own sequence number.
     - ``eco_corners``, case ``beyond`` (beyond the window, a fifth range,
       100,000 bytes ahead, a ninth context of a slice while eight hold)
   * - DR-30
     - The text said that delivering the first differing segment alone
       would split a whole run into single packets. It costs one packet per
       run, because the next segment opens a context anyway. It also left
       out that a PSH segment that opens a context can wait until the
       timeout.
     - low
     - The reason now gives the one packet saved for each change of marks
       and the latency it costs.
     - ``eco_marks``, case ``psh_last``
   * - DR-31
     - A CE segment arrives in order while its context holds ranges. The
       text named ``STAT_5`` only for a differing segment ahead.
     - low
     - The close counts once in ``STAT_5`` whether the arriving segment is
       in order or ahead, as the RTL counts it.
     - ``eco_corners``, case ``held``, with the statistics read at the end
   * - DR-32
     - An in-order CE segment fills the hole in front of held ranges. The
       context closes at the hole, and the held bytes, which did arrive, are
       dropped and must be retransmitted.
     - low
     - None in the RTL. The held bytes carry the old marks and can't join
       the new context. The text records the hazard and why we accept it.
     - ``eco_corners``, case ``held``
   * - DR-33
     - A CE segment that carried enable 1 is followed by a clear of
       ``CTRL.enable``. The text did not say which of the two decides, or
       whether the context the segment opened stays open.
     - low
     - Rule 1 decides on the enable each segment carried. The differing
       segment opens its context, the clear closes nothing, and the flow's
       next segment, which carried 0, closes it and is delivered alone.
     - ``eco_corners``, case ``enable_order``
   * - DR-34
     - The text said that the first segment's headers were true for every
       segment of the packet, called the buffer held ahead one "among" the
       buffers without packet bytes, and headed a column of the example
       "bytes written" without saying what it counts.
     - low
     - The claim is limited to the ECN code point and PSH, the released
       buffers are stated plainly, and the column is the element length,
       with one sum worked out.
     - ``eco_marks``, case ``example``, which sends the worked example
   * - DR-35
     - A flow's first segment has AE clear, and the next segment is in
       order with AE set and every other field equal. AE (bit 0 of TCP byte
       12, defined by AccECN) is a TCP flag too, so the specification's
       flush applies. Release 1.0 of the ECO does not read byte 12 and
       merges the segment, and the guest sees AE clear on a packet that
       carried it.
     - high
     - Rule 5 also compares AE with the context's first segment's. The
       slice takes AE from the data at beat 1 into each header queue entry
       and keeps the context's in 64 flip-flops of the context engine, as
       the key word's bit 256. The model compares it under the ECO, and the
       ECO's ``mixed`` run sets AE on about as many segments as carry PSH.
     - ``eco_marks``, cases ``ae_set`` and ``ae_clear`` (six flows, one
       per slice, with 0 to 3 VLAN tags), and ``flags``. Both new cases
       pass on the patched RTL and fail alone on the frozen RTL and on
       release 1.0's ECO.
   * - DR-36
     - The sign-off configuration of the tile after the ECO carried a
       frozen table that compared the tile's layout with itself. The
       sign-off command refuses such a table ("frozen.start is the final
       layout itself"), since a frozen check compares a final layout with a
       different start. Three pending rows, the frozen check and its two
       goals on cells added and nets routed again, blamed the command for
       it wrongly.
     - medium
     - The table and its two goals are removed, along with the three rows.
       The tile after the ECO is signed off as what it is, the signed-off
       tile timed again on the ECO slice's views and assembled again with
       its layout. The ECO's frozen check and goals belong to the slice's
       ECO configuration, which has them.
     - The tile's sign-off runs after the ECO on the new configuration:
       the release run of commit ec55fbe ran it whole on E2: SIGNOFF OPEN,
       29 passed, DRC rule M4.W.3 (7,828 markers, a tool row) its only open
       item, as for the tile before the ECO. Two earlier runs had been
       stopped when the ECO slice under them was made again.
   * - DR-37
     - A context's buffer held ahead is refused while the flow's next
       in-order segment, which spills into that buffer, is under decision.
       The segment meets the refusal in its own slot and is dropped with
       the context's close, uncounted in ``STAT_1``.
     - high
     - A mergeable segment that meets a refused buffer ahead closes the
       context at what it has delivered and opens a context of its own,
       the same outcome as when the refusal closes the context first. The
       interface specification (Buffers) gives both outcomes by timing,
       which a testbench must accept, and their counters.
     - ``buffers``: the refusal at nine delays around the segment's
       decision, with status 0 and with a misaligned buffer
   * - DR-38
     - The partner holds ``buf_req_ready`` low and sends a response with the
       tag of the request it has not yet taken. The slice takes it as the
       answer, writes the packet into the stray buffer, or closes the
       context on a stray status 0.
     - high
     - The buffer router keeps one bit for each slice's table entry, set
       by the handshake at the pin and cleared by the response, and drops
       every response whose tag is not outstanding.
     - ``buffers``: stray responses, status 1 and 0, before and in the
       cycle of the handshake
   * - DR-39
     - Seventeen contexts of one slice each hold an arrived buffer ahead,
       which keeps its request table entry, and a new context needs its
       first buffer. No entry is free, the context update waits, and the
       ingress stops for every slice until a timeout frees an entry.
     - high
     - The table grants a buffer ahead only while another entry stays
       free, so a first buffer or a buffer that in-order data waits for
       always finds one. A context refused a buffer ahead asks again after
       each later segment it merges or holds.
     - ``limits``: 64 contexts of one slice, reopened at random, with no
       stall
   * - DR-40
     - One slice's B responses are held. Its elements fill the completion
       unit's single queue of eight, and no other slice's element or
       release can pass them.
     - high
     - The completion unit keeps two elements and releases for each slice
       and picks among the ready heads in turn. A slice with two counted
       stops its own egress stream, so no slice's items wait behind
       another's.
     - ``backpressure``: one slice's B responses held 2,000 cycles while
       every other slice's packets are delivered within 1,500
   * - DR-41
     - Twelve flows on one slice send 256-byte frames back to back. The
       slice takes one every 10 cycles, because its egress spends a cycle
       on every burst address and on priming a misaligned write.
     - high
     - The egress issues a burst's first beat on its first token, reads a
       misaligned write's first staged beat ahead, queues a staging read
       that loses its bank, and carries the burst's address and length
       beside the first beat (63 more bits of the egress stream, the
       slice's pins among them), so an address costs no cycle.
     - ``workload``: four single-slice figures, 256-, 240- and 224-byte
       frames at 125 segments and 1,500-byte frames at 1,000 beats per
       1,000 cycles
   * - DR-42
     - A shift with ``scan_en`` at 1 clocks the functional logic of the RTL
       with every clock gate open, and the design's own assertions stop the
       simulation.
     - medium
     - Every unit's checks are disarmed while ``scan_en`` is 1 and armed
       again only by the unit's reset. The synthesized slice does not
       change.
     - ``core_reset``: a shift of 1,000 cycles at 10 ns after traffic, then
       both resets and the same flows again
   * - DR-43
     - With ``cpl_ready`` low, a slice's element leaves the completion
       unit's queue for the output register and stops counting, and two
       more of the slice's elements enter. The specification counted the
       two up to the port.
     - low
     - The specification (Where requests meet) says the unit counts an
       element or release until it leaves the queue for the port's output
       register. The RTL is unchanged.
     - Read against the RTL of the completion unit
   * - DR-44
     - A slice stopped by its B responses keeps requesting until 16
       releases wait in its table and a 17th in its release register, not
       once its 16 entries are taken as the specification said.
     - low
     - The specification (Where requests meet) gives the count. The RTL
       is unchanged.
     - Read against the RTL of the request table
   * - DR-45
     - A frame delivered alone into a virtqueue that has no buffers writes
       nothing. The model counted it in ``STAT_3``, which the RTL and the
       specification do not.
     - low
     - The model counts in ``STAT_3`` only a frame delivered alone that
       writes.
     - ``buffers``: three such frames, then ``STAT_3`` read (fails with the
       model as it was)
