Pomelo-DMC
==========

Pomelo-DMC is a four-channel Wide I/O SDR DRAM controller for the logic die
of a mobile application processor, built in ASAP7 for 850 MHz.

.. list-table::
   :header-rows: 1

   * - Document
     - Content
   * - `Specification <spec.rst>`__
     - Levels, data flow, units, clocks and resets, test, floorplan, power
       grid and timing budgets.
   * - `Interface <interface.rst>`__
     - Ports, registers, ordering, resets, scheduling and latency as seen
       from outside.
   * - `Partitions and links <partitions.rst>`__
     - Partition ports, the links between them and the reset signals inside
       the strip.
   * - `Design review <design_review.rst>`__
     - Faults found in the plan and by the testbench, their fixes and the
       runs that cover them.
   * - `Integration notes <integration.rst>`__
     - Edges, pin order, clocks, reset sequencing, power-up over the ring,
       hand-off views and status.
   * - `Release notes <release_notes.rst>`__
     - What release 1.0 holds, what it was checked with, what is open and
       which figures are estimates.
