Throughput in random order and with closing contexts
=====================================================

The workload run sends its frames to the slices in turn. To give the
interface specification figures for hashed traffic, whose frames come in
random order, and for a slice whose contexts close and reopen, we ran more
scenarios through the testbench, built with the case generator's own classes
(scripts below, not part of the bench runs). Each took its figure over a
window with the written-share rule of the workload run.

Random order, six and eight slices
----------------------------------

Eight flows a slice, each on a context of its own, 64-byte frames (10
payload bytes) back to back, each frame's flow drawn at random, every output
ready, buffers of 65,535 bytes answered in the next cycle and ``TIMEOUT`` at
its largest. 600 frames of warm-up are followed by a window of 5,400 frames
(about 12,000 cycles), and every payload byte was written. The RTL is that
of commit c1352a0, the testbench that of commit ee8c508. For eight slices
the testbench and the model were copied with their slice count set to 8
(``SLICES`` in the testbench, the tile instance's ``NUM_SLICES`` and
``NUM_SLICES`` in the model), and the tile built with eight slices.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Slices
     - Segments per 1,000 cycles, draws 1 to 18
     - Range
   * - 6
     - 451, 451, 453, 454, 458, 454, 452, 459, 454, 451, 456, 458, 458, 453,
       448, 446, 460, 454
     - 446 to 460
   * - 8
     - 491, 490, 492, 492, 492, 492, 492, 493, 494, 490, 492, 495, 494, 490,
       490, 492, 494, 494
     - 490 to 495

The interface specification gives the bounds 445 and 485, which every draw
meets. With the testbench of commit c1352a0, 7 of the 18 draws with six
slices and 16 with eight failed "byte written beyond the packet": its buffer
slots lay 64 KiB apart at offsets of up to 4,032 bytes, so a 65,535-byte
buffer overlapped the next slot, and the check took the next buffer's writes
for bytes beyond the packet. Commit ee8c508 moved the slots 128 KiB apart,
and the same draws then passed with the same rates.

The scenario, as run (``python3 draw.py SLICES DRAW OUTDIR``, with the
model folder ``model6`` or ``model8`` beside it, then ``+test=draw``)::

   import os, random, sys
   slices, draw, out = int(sys.argv[1]), int(sys.argv[2]), sys.argv[3]
   sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                   "model%d" % slices))
   import gen_cases as g

   s = g.Scenario("draw", seed=11)
   s.set_and_wait(g.REG_TIMEOUT, 131071)
   s.buffer_latency(1, 1)
   flows = [s.finder.find(200 + 8 * k + j, slice_number=k)
            for k in range(slices) for j in range(8)]
   for flow in flows:
       s.buffer_length(flow.vq, 65535)
   pick = random.Random(draw)
   for step in range(600):
       s.send(pick.choice(flows).frame(10))
   s.window_start(1)
   for step in range(5400):
       s.send(pick.choice(flows).frame(10))
   s.window_end(1)
   s.rate_check(1, 0)
   s.flush_and_drain()
   os.makedirs(out, exist_ok=True)
   s.finish(out)

Earlier scenarios
-----------------

These ran on the RTL of commit d7ee132, with buffers of the testbench's
default length answered within 4 to 12 cycles.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Traffic
     - Figure
     - Measured
   * - 48 flows, eight on each of the six slices, each frame's flow drawn at
       random, 64-byte frames, 4,000 frames in the window
     - segments per 1,000 cycles
     - 454, 452, 451 and 457 (draws 5 to 8)
   * - the same flows, 1,502-byte frames, 600 in the window
     - beats per 1,000 cycles
     - 1,000 in each of the four draws
   * - four flows on slice 3, 64-byte frames in turn, buffers of 65,535
       bytes answered in the next cycle, contexts closing at 255 segments
     - segments per 1,000 cycles
     - 123

In random order a run of frames for one slice fills its eight header
entries, and the admission rule then holds every slice, which costs about
9% of the 64-byte rate. With long frames the slices have time to drain, so
the line rate holds. On one slice each close and reopen waits for the new
context's first buffer, about four slots for every 255 segments per flow.

The scenarios, as run::

   import random, sys
   sys.path.insert(0, "model")
   import gen_cases as g

   def random_order(name, payload, figure, count, draw):
       s = g.Scenario(name, seed=11)
       s.set_and_wait(g.REG_TIMEOUT, 131071)
       s.buffer_latency(4, 12)
       flows = [s.finder.find(200 + 8 * k + j, slice_number=k)
                for k in range(g.lro.NUM_SLICES) for j in range(8)]
       pick = random.Random(draw)
       for step in range(200):
           s.send(pick.choice(flows).frame(payload))
       s.window_start(figure)
       for step in range(count):
           s.send(pick.choice(flows).frame(payload))
       s.window_end(figure)
       s.rate_check(figure, 0)
       s.flush_and_drain()
       return s

   def four_flows(name):
       s = g.Scenario(name, seed=12)
       s.set_and_wait(g.REG_TIMEOUT, 131071)
       s.buffer_latency(1, 1)
       flows = [s.finder.find(300 + k, slice_number=3) for k in range(4)]
       for flow in flows:
           s.buffer_length(flow.vq, 65535)
       for step in range(40):
           for flow in flows:
               s.send(flow.frame(10))
       s.window_start(2)
       for step in range(600):
           for flow in flows:
               s.send(flow.frame(10))
       s.window_end(2)
       s.rate_check(2, 0)
       s.flush_and_drain()
       return s

``random_order("random_small", 10, 1, 4000, draw)`` and
``random_order("random_long", 1448, 0, 600, draw)`` for draws 5 to 8, and
``four_flows("four_flows")``, each written with ``finish`` into a case folder
and run as ``+test=NAME``.
