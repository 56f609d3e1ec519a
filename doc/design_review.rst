Design review
=============

The plan was reviewed before design work against the specification alone, by
working concrete cases through it. Every fault below was shown with its
failing case, and the design as now specified carries every fix. A second
review of the plan found five more faults, listed as DR-15 to DR-19. The
last column names the testbench run (a ``+test`` name of the tile's
testbench), the protocol model or the check that covers each finding. A check
that does not exist yet says "not yet run".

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
     - Bit maps in the slice description; the ECO run (not yet run)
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
