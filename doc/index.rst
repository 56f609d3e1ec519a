Lampeter-LRO documents
======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - `Design plan <plan.rst>`_
     - The specification with its floorplan and clocking: units, memories,
       clocks, resets, scan, power grid, floorplan sizes and port budgets
   * - `Ports and registers <interface.rst>`_
     - Everything seen at the tile's ports and registers: field layouts,
       merge rules, buffer handling, register map, resets and ordering
   * - `Context engine of the slice <slice.rst>`_
     - Bit maps of the key and state words, the 8-cycle slot schedule, the
       commands to the egress and the close
   * - `Floorplan <floorplan.rst>`_
     - The outlines, placements, pins and grid that the floorplan scripts use
   * - `Protocol models <models.rst>`_
     - The protocol models of the update slot and the egress ordering, and
       what they leave out
   * - `Verification <verification.rst>`_
     - The reference model, the testbench, its runs and what they check
   * - `Design review <design_review.rst>`_
     - Findings of the design review with their fixes and covering runs
   * - `Integration notes <integration.rst>`_
     - Outline, pins, clocks, resets, power, scan and hand-off views for the
       chip team
