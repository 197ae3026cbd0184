Release notes
=============

Release 1.0
-----------

Pomelo-DMC 1.0 is the four-channel Wide I/O SDR DRAM controller as one
hard block, ``dmc_top``, in ASAP7 at 850 MHz. It holds the port partition,
which decodes, arbitrates and switches the four host ports through a 4x4
crossbar, and four copies of the channel partition, which queue and
schedule requests and drive the 128-bit PHY interfaces on the north edge.
The RTL was frozen at commit ``31412e2``. One later change, ``d795187``,
gives each channel's core and cold reset two registered stages of its own,
because one register drove the reset of ``u_ch3`` through 550 um of repair
buffers. The layout is built by ``make signoff`` from a clean checkout.

The release is not signed off. The open items below were open when this
draft was written, and the section `Release commit and sign-off figures`_
will give the state of the release commit.

Contents
~~~~~~~~

``make handoff`` writes the release's views into ``build/handoff``. They
are described in `Integration notes <integration.rst>`__ ("Hand-off
views").

.. list-table::
   :header-rows: 1

   * - View
     - Levels
   * - GDS, routed netlist, SPEF, LEF
     - ``dmc_top``, ``dmc_port``, ``dmc_channel``
   * - Liberty at SS, TT and FF
     - ``dmc_top``, ``dmc_port``, ``dmc_channel``
   * - constraints of ``func`` and ``shift``
     - ``dmc_top``, ``dmc_port``, ``dmc_channel``
   * - partition budgets
     - ``dmc_port``, ``dmc_channel``
   * - PHY pin order, scan chains and M9 feed points, as tables
     - ``dmc_top``
   * - insertion delay of each clock pin, as a table
     - ``dmc_top``, ``dmc_port``, ``dmc_channel``
   * - ``MANIFEST`` with the SHA-256 of every file
     - all

Checks
~~~~~~

Each level is judged by the ``signoff`` command, configured in
``signoff/`` with the locked limits of the specification. It runs the
self-checking top-level testbench on the RTL and the netlists with
coverage and mutants, equivalence, clock-domain crossings, setup and hold
in both modes at SS and FF on extracted parasitics with 5% OCV, port
budgets and skew at the port registers, slew, capacitance and fanout,
placement, routing, antennas, the power grid and its static drop, DRC and
LVS. The project's own checks cover the rest:

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
   * - utilization, gaps, SLVT share, cells and macros, summed drop
     - ``check-targets``
   * - timing across the levels with every level's parasitics
     - ``flat-timing``
   * - scan shift through every chain of the routed netlists
     - ``scan-shift``
   * - control outputs known after reset from an unknown state
     - ``xstate``
   * - PHY pin order, scan chains and insertion delays of the hand-off
     - ``handoff``
   * - three surviving mutants that change no output, by formal proof
     - ``proofs``

Each of these has a fault case that must fail (``check-targets-fault``,
``flat-timing-fault``, ``scan-shift-fault``, ``xstate-fault`` and
``handoff-fault``, and one for each proof).

Figures recorded before this release, each with its run, are in the
README ("Targets and results"). The last whole runs were
``signoff-channel-5`` and ``signoff-port-4``, which passed, and
``signoff-top-2``, which failed on the top's DRC and did not run its
equivalence and RTL checks.

Open items
~~~~~~~~~~

The open items of the release are those that ``signoff/pending`` lists at
the release commit, and the last section will give them. When this draft
was written the list held the following, each from a run before the
outline and queue depth of 1.0.

- **The top's DRC.** ``signoff-top-2`` found V6 spacing markers in the
  via stacks from the partitions' M5 supply pins to the top's M8 straps,
  and M4 width markers on the top's own M4 above the partitions' south
  edges. The stacks have since been given a cut pitch of their own.
- **The top's equivalence and RTL checks** did not run in
  ``signoff-top-2``. Both passed in a run of their own with the corrected
  configuration.
- **Cells.** The strip held 184,253 cells as placed at queue depth 52
  (``check-targets`` on ``top-layout-1``) against the specification's
  about 118,000. At queue depth 36 ``top-layout-4`` holds 129,189.
- **The channel's input budget** was missed in some copies in flat timing.
  The PHY input budget of the channel has since been derived again as
  550 ps from the worst of its four contexts (``top-layout-4``).
- **The locked cell limits** are twice the requirement's estimates.

No whole sign-off run has yet judged the layouts built at queue depth 36
with fifteen scan chains.

Estimates
~~~~~~~~~

- Timing through the register files rests on their typical-only Liberty
  views, used at every corner with a 10% derate.
- The register files' power is fixed at 2.2 mW (128x64) and 1.4 mW (64x64),
  so the power, current and static drop of every level are estimates.
- The drop is computed with feed points on an assumed 40 um bump pattern,
  not on the chip's bump map.

Not checked
~~~~~~~~~~~

- The timing models were not compared with flat timing in a chip context.
- The LEF abstract was not read back by a chip-level router.
- Scan capture and any pattern beyond a shift were not simulated.
- Hand-offs built with other router thread counts, or on other machines,
  were not compared. Two built from scratch at one commit with four
  threads were identical file by file (``make handoff-compare``).

Release commit and sign-off figures
-----------------------------------

**[pending: the release commit, and the figures of its make signoff run]**

This section will name the release commit, the verdict of each level's
sign-off run, the project checks' results, the items that then stay in
``signoff/pending`` and the comparison of two hand-offs.
