Equivalence of the placed slice
===============================

The CI flow proves the placed slice's netlist equal to the RTL with
``scan_en`` held at 0 and the scan outputs taken off both sides. The first
attempts did this in one job and did not finish; two jobs now do it in about
a minute.

One job from the RTL
--------------------

Run E1 compared the RTL reference with the placed netlist of run P1 (commit
dd5d53e) in one job, with registers free, the synthesis stages as hints and
a 900 s budget. It ended after 822 s without an answer::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
   was found; name the reset, if there is one: without it the candidate may
   start in a state that the golden lacks

A second trial on the synthesized netlist alone, with the reset named but
the reference's x values still required to match every value, had not
finished after 1,260 s when it was stopped. The reference's findings name an
x (a constant and reads past an array's end in the context update), which
synthesis may resolve either way.

Two jobs
--------

The proof now runs as two jobs:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Job
     - Settings
     - Time (working tree on 716ed77)
   * - placed netlist against the synthesized one
     - registers paired by name, control rule off (one clock, synchronous
       resets, no logic added before a clock pin)
     - 7 s
   * - synthesized netlist against the RTL
     - registers free from four cycles of ``core_rst_n`` low, the findings'
       x taken as any value, the stages as hints
     - 48 s

Both ended EQUIVALENT, with the checker's certificate accepted.

Planted fault
-------------

In a scratch copy of the placed netlist one ``AND2x2_ASAP7_75t_SL``
(``_051323_``) was changed to ``OR2x2_ASAP7_75t_SL``. The first job failed::

   diagnosis: suspect: _051323_ (OR2x2_ASAP7_75t_SL) net _014355_
   Verdict: NOT-EQUIVALENT (exit 1)

Not checked
-----------

Scan shift is not compared, since ``scan_en`` is held at 0; the chains are
held to their targets by the floorplan check. The control rule's guard on
glitches at clocks and resets is off in the first job.
