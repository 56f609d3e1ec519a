Throughput in random order and with closing contexts
=====================================================

The workload run sends its frames to the slices in turn. To give the
interface specification figures for hashed traffic, whose frames come in
random order, and for a slice whose contexts close and reopen, we ran three
more scenarios through the testbench on the RTL of commit d7ee132, built
with the case generator's own classes (script below, not part of the bench
runs). Each took its figure over a window with the written-share rule of the
workload run.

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
