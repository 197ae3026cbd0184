Release bars at 0099c9b, after the bench changes
================================================

Commits after release 1.0 changed the testbench, its fault cases and
their list in the top's sign-off configuration, the proofs and CI, but
not the RTL, the constraints or the layout scripts. To show that the
design still passes with the changed bench, each level ran once more as a
whole with ``signoff run --release`` at ``0099c9b``, on the layouts built
from a clean clone of ``6ffe97e``, one level at a time on 8 threads, on
2026-12-21 from 13:03 to 14:46 UTC. The layouts are the release's
because no input of the layout changed between the two commits.

.. code-block:: text

   SIGNOFF PASS dmc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dmc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dmc_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's run made all twelve bench runs on the RTL (16 of 16 items) and
on its netlists (24 of 24), and each of its five fault cases failed the
bench as it must (5 of 5 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run at ``6ffe97e``
     - At ``0099c9b``
   * - Mutants, channel level (all, control)
     - 27 of 30, 15 of 20
     - 28 of 30, 19 of 20
   * - Channel survivors
     - 10, 25, 28, 90, 91, 92, 95, 110
     - 10, 28, 95
   * - Port survivors
     - 8, 101, 102, 105
     - 8, 101, 102, 105
   * - Top survivors
     - 5, 20, 28, 92, 97
     - 5, 20, 28, 92, 97
   * - Setup SS, hold (ps): channel, port, top
     - +147.1, +10.7; +81.9, +11.3; +68.3, +6.1
     - the same
   * - Power (mW): channel, port, top
     - 35.25, 4.11, 147.33
     - 35.25, 4.11, 147.33

The port partition's power moved from 4.1103 to 4.1108 mW, because the
activity comes from ``test=workload`` of the changed bench. The channel
took 20 min, the port partition 42 min and the top 41 min. Layout, the
project's checks and the hand-off were not run again at ``0099c9b``.
