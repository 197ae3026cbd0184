Release notes
=============

Release 1.0
-----------

Pomelo-DMC 1.0 is the four-channel Wide I/O SDR DRAM controller as one
hard block, ``dmc_top``, in ASAP7 at 850 MHz. It holds the port partition,
which decodes, arbitrates and switches the four host ports through a 4x4
crossbar, and four copies of the channel partition, which queue and
schedule requests and drive the 128-bit PHY interfaces on the north edge.
The RTL is frozen at commit ``0b0d087``. Three changes followed the first
freeze at ``31412e2``, each for a report named in its commit: two
registered reset stages of each channel's own, fifteen scan chains of
about 2,200 flops, and a queue depth of 36. The layout is built by ``make
signoff`` from a clean checkout.

Release 1.0 has not been made. Every level passes sign-off on the layouts
of ``make signoff`` at ``092cddf``, the top after a correction of its
sign-off configuration (``6e66906``), but the release asks for one
unbroken ``make signoff`` and ``make handoff`` at one commit, which is the
step that remains (`Release commit and sign-off figures`_).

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
   * - six surviving mutants that change no output, by formal proof
     - ``proofs``

Each of these has a fault case that must fail (``check-targets-fault``,
``flat-timing-fault``, ``scan-shift-fault``, ``xstate-fault`` and
``handoff-fault``, and one for each proof).

Figures of the candidate, each with its run, are in the README ("Targets
and results") and in ``runs/signoff-strip-2.rst``.

Open items
~~~~~~~~~~

``signoff/pending`` is empty. Outside the checks:

- **One unbroken make signoff** at one commit, which the release needs.
- **A ring reset soon after a core reset** can leave every ``hostN_ready``
  low until the host commits its configuration again. A probe of a
  surviving mutant found it; the interface does not define the case, and
  the RTL is unchanged.
- **Three surviving mutants** (top 5 and 92, port 102) have neither a test
  nor a proof.
- **Cells.** 128,634 as placed, 9% over the specification's estimate, most
  of it in the port partition's write-data FIFOs.
- **Sampled DRC.** The deck runs on a sample of each die's windows.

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

No release commit is named yet. The candidate is ``6e66906``: ``make
signoff`` at ``092cddf`` gave SIGNOFF PASS for ``dmc_channel`` and
``dmc_port``, and the top's run, repeated on the same layouts with the
corrected configuration, gave SIGNOFF PASS for ``dmc_top``. The project's
checks passed on those layouts, and two hand-offs made from them agreed in
31 of 33 files, the other two differing only in the commit named in their
headers (``runs/signoff-strip-2.rst``). The release is made by running
``make signoff`` and ``make handoff`` once, unbroken, at one commit.
