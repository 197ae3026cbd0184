make signoff from a clean checkout at one commit: release 1.0
=============================================================

``make signoff`` ran once, unbroken, from a clean clone of commit
``6ffe97e`` with an empty ``build/`` and the router on 8 threads, from
08:13 to 10:08 UTC on 2026-12-21 (1 h 54 min). It built every level to
GDS, ran the whole sign-off of the channel, the port partition and the
top, each with ``--record``, and then the project's checks. ``make
handoff``, ``make gate-latency`` and ``make floorplan-picture`` followed in
the same clone without a change to it. This is the release run of 1.0.

.. image:: signoff-strip-3-floorplan.png
   :width: 640
   :alt: floorplan of the routed strip, run signoff-strip-3

Layouts
-------

The routed DEFs of all three levels are equal byte for byte to those of
``signoff-strip-2`` (``092cddf``), so the rebuild repeated the earlier
layouts exactly. The channel's row minimum beside the macros changed
between the two commits, from 14 um to 12 um, and the layouts already
met it.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Cells as placed
     - Utilization
   * - ``dmc_channel``
     - 95.904 x 88.56
     - 19,727
     - 52.73%
   * - ``dmc_port``
     - 175.392 x 88.56
     - 40,283
     - 49.35%
   * - ``dmc_top``
     - 608.688 x 106.92
     - 9,443 (128,634 in the strip)
     -

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dmc_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dmc_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Level
     - Time
     - Setup SS, hold worst (ps)
     - Static drop (worse rail)
     - Power
     - Mutants (all, control)
   * - ``dmc_channel``
     - 20 min
     - +147.1, +10.7 (FF)
     - 0.372%
     - 35.2 mW
     - 27 of 30, 15 of 20
   * - ``dmc_port``
     - 39 min
     - +81.9, +11.3 (FF)
     - 0.207%
     - 4.1 mW
     - 29 of 30, 17 of 20
   * - ``dmc_top``
     - 38 min
     - +68.3, +6.1 (FF)
     - 0.875%
     - 147.3 mW
     - 27 of 30, 18 of 20

The record check wrote the same figures that ``runs/signoff.csv`` already
held, so the file did not change. DRC ran on a sample of each die's
windows (36 of 90 in the channel, 36 of 162 in the port partition, 135 of
671 at the top) and found nothing beyond the classes that stock blocks
break too. Power is at SS with the activity of ``test=workload``, the
register files at their fixed power, and is an estimate.

Project checks
--------------

All four passed within ``make signoff``:

.. code-block:: text

   targets: PASS (0 failed)
   PASS cells: 128,634 in the strip (top 9,443 + dmc_port 40,283 + 4 x dmc_channel 19,727), 1.090 times 118,000, between 106,200 and 129,800
   PASS ir VDD: dmc_top 0.875% + dmc_channel 0.372% = 1.247%, at most 2.5%
   PASS ir VSS: dmc_top 0.872% + dmc_channel 0.310% = 1.183%, at most 2.5%
   PASS flat timing: 0 of 384 checks failed
   SCAN PASS
   XSTATE PASS

Flat timing counted the top's port delays from the top's register nearest
the mean clock arrival (536.0 ps at SS over 1,265 registers) and read
setup +74.0 ps and hold +24.1 ps at SS. The PHY inputs of the four channel
copies arrived at 465.1 to 491.8 ps against the budget of 550 ps.

Hand-off and gate-level latency
-------------------------------

``make handoff`` wrote 33 files with their MANIFEST, which names commit
``6ffe97e`` and a clean tree. The PHY pin check passed 13 items, the scan
chain list traced fifteen chains (2,121 to 2,274 flops of ``core_clk``,
881 of ``ring_clk``) with no fault. Against the hand-off of
``signoff-strip-2``, 31 of 33 files are equal; the two budget files
differ only in the commit named in their header. ``make gate-latency``
measured 5 cycles on the request path and 6 on the response path to every
channel on the routed netlists. The floorplan picture is equal to that of
``signoff-strip-2``.

Release bars and other DRC windows
----------------------------------

The release run's build folder was lost with a restart of the machine, so
the layouts were built again from a clean clone of ``6ffe97e`` (13 min),
and each level ran once more as a whole with ``signoff run --release``,
which fails on any open item, one level at a time on 8 threads. All three
passed with the figures of the release run above, setup, hold, drop, power
and mutants alike.

.. code-block:: text

   SIGNOFF PASS dmc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dmc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dmc_top: 31 passed; not applicable: frozen, antenna, rebuilt

The channel took 19 min, the port partition 43 min and the top 42 min,
with other runs on the machine. The DRC check alone, with ``--seed 1``,
drew windows other than the release run's, for the channel on the release
run's own build and for the others on the rebuilt layouts.

.. code-block:: text

   dmc_channel  PASS drc  the deck ran on 36 of the die's 90 windows
   dmc_port     PASS drc  the deck ran on 36 of the die's 162 windows
   dmc_top      PASS drc  the deck ran on 135 of the die's 671 windows

Together with the release run, up to 72 of 90 windows of the channel, up
to 72 of 162 of the port partition and up to 270 of 671 of the top have
been checked, each draw with nothing beyond the classes that stock blocks
break too. The draws may overlap, and the rest of each die was not
checked.

Not run in this sequence
------------------------

``make model`` and ``make proofs`` are outside ``make signoff``. The
proofs passed at ``9617adc``, whose RTL is that of ``6ffe97e``.
