make signoff from a clean checkout at one commit: release 1.1
=============================================================

``make signoff`` ran once, unbroken, from a clean clone of commit
``2506847`` with an empty ``build/`` and the router on 8 threads, from
20:56 to 23:24 UTC on 2026-12-21 (2 h 28 min). It built every level to
GDS, ran the whole sign-off of the channel, the port partition and the
top, each with ``--record``, and then the project's checks. ``make
handoff``, ``make gate-latency`` and ``make floorplan-picture`` followed in
the same clone without a change to it. This is the release run of 1.1.

.. image:: signoff-strip-4-floorplan.png
   :width: 640
   :alt: floorplan of the routed strip, run signoff-strip-4

Layouts
-------

The routed DEFs of both partitions are equal byte for byte to those of
run G of ``runs/outline-1.rst``, which the router built on 10 and 12
threads. The top's differs, since the top was routed on 8 threads here
and on 12 there (9,053 cells against 9,159).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Cells as placed
     - Utilization
   * - ``dmc_channel``
     - 95.904 x 88.56
     - 19,157
     - 52.97%
   * - ``dmc_port``
     - 173.664 x 88.56
     - 39,045
     - 50.61%
   * - ``dmc_top``
     - 606.96 x 106.92
     - 9,053 (124,726 in the strip)
     -

Cells by class
--------------

``make cell-census`` on the routed DEFs, against release 1.0's layouts
(``runs/signoff-strip-3.rst``). The census counts the four unscanned
synchronizer flops of each partition as flops.

.. list-table::
   :header-rows: 1

   * - Class
     - Channel, 1.0
     - Channel, 1.1
     - Port, 1.0
     - Port, 1.1
     - Top, 1.0
     - Top, 1.1
     - Strip, 1.0
     - Strip, 1.1
   * - flops
     - 4,418
     - 4,501
     - 13,217
     - 13,217
     - 1,371
     - 1,371
     - 32,260
     - 32,592
   * - logic
     - 8,055
     - 8,239
     - 10,352
     - 10,347
     - 12
     - 12
     - 42,584
     - 43,315
   * - clock gates
     - 150
     - 152
     - 180
     - 180
     - 0
     - 0
     - 780
     - 788
   * - buffers
     - 1,738
     - 2,004
     - 6,420
     - 7,838
     - 4,903
     - 4,697
     - 18,275
     - 20,551
   * - inverters
     - 3,156
     - 3,344
     - 5,585
     - 4,355
     - 1,371
     - 1,371
     - 19,580
     - 19,102
   * - hold cells
     - 1,841
     - 893
     - 4,529
     - 3,108
     - 1,765
     - 1,581
     - 13,658
     - 8,261
   * - ties
     - 369
     - 24
     - 0
     - 0
     - 21
     - 21
     - 1,497
     - 117
   * - all
     - 19,727
     - 19,157
     - 40,283
     - 39,045
     - 9,443
     - 9,053
     - 128,634
     - 124,726

At the same depth of 36, the recovered layouts held 120,463 cells (run A
of ``runs/outline-1.rst``). The depth of 37 and the least delays of 15 ps in
place of 20 ps add 940 cells to each channel copy, 83 of them flops. Hold cells fell by 5,397 and ties by 1,380
in the strip. The port's buffers rose by 1,418 while its inverters fell by
1,230: without its fanout limit and with BUFx4 as the least repeater,
slew repair put buffers where timing repair had put inverter pairs
(``runs/buffers-1.rst``). The inverters behind the flops' ``QN`` outputs
stay, because sign-off's RTL check cannot pair registers stored in the
complement (``runs/inverters-1.rst``).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dmc_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dmc_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS, hold worst (ps), 1.0 then 1.1
     - Static drop (worse rail), 1.0 then 1.1
     - Power, 1.0 then 1.1
     - Mutants (all, control), 1.0 then 1.1
   * - ``dmc_channel``
     - +147.1, +10.7; +103.2, +10.6
     - 0.372%; 0.372%
     - 35.2 mW; 35.3 mW
     - 27 of 30, 15 of 20; 28 of 30, 19 of 20
   * - ``dmc_port``
     - +81.9, +11.3; +40.7, +11.6
     - 0.207%; 0.184%
     - 4.1 mW; 4.1 mW
     - 29 of 30, 17 of 20; 29 of 30, 17 of 20
   * - ``dmc_top``
     - +68.3, +6.1; +45.4, +8.0
     - 0.875%; 0.743%
     - 147.3 mW; 147.7 mW
     - 27 of 30, 18 of 20; 27 of 30, 18 of 20

The sign-off runs took 24 min (channel), 54 min (port partition) and
46 min (top). Power is sign-off's figure at SS with the activity of
``test=workload``, and every level's is within 0.3% of 1.0's. The
register files' fixed power (32.2 mW in each channel) is most of it, so
the cells removed change it little, and the figure is an estimate. The
channel's least setup slack at SS runs from ``core_rst`` to the command
registers (+103.2 ps), and the port's from a host input. The record check
wrote the new figures into ``runs/signoff.csv``. DRC ran on a sample of
each die's windows (36 of 90 in the channel, 36 of 162 in the port
partition, 135 of 671 at the top).

Project checks
--------------

All four passed within ``make signoff``:

.. code-block:: text

   targets: PASS (0 failed)
   PASS cells: 124,726 in the strip (top 9,053 + dmc_port 39,045 + 4 x dmc_channel 19,157), 1.057 times 118,000, between 106,200 and 129,800
   PASS ir VDD: dmc_top 0.743% + dmc_channel 0.372% = 1.114%, at most 2.5%
   PASS ir VSS: dmc_top 0.739% + dmc_channel 0.310% = 1.050%, at most 2.5%
   PASS flat timing: 0 of 412 checks failed
   SCAN PASS
   XSTATE PASS

Flat timing read setup +52.9 ps at SS and hold +10.8 ps at FF across the
levels in both modes. The PHY inputs of the four channel copies arrived at
473.7 to 488.3 ps against their budget of 550 ps, the port's host inputs
at 709.4 ps against 720 ps, and every link, reset and ring input after its
least external delay.

Hand-off and gate-level latency
-------------------------------

``make handoff`` first wrote its MANIFEST as of a modified tree, because
the record check of the run had rewritten ``runs/signoff.csv`` and
``scripts/gate_bench.mk`` was being edited in the clone. With both
restored it ran again in 39 s and wrote 33 files with a MANIFEST that
names commit ``2506847`` and a clean tree. The PHY pin check passed 13
items, and the scan chain list traced fifteen chains (2,162 to 2,287
flops of ``core_clk``, 881 of ``ring_clk``) with no fault.

``make gate-latency`` at ``2506847`` ran the bench's latency test on the
routed strip, and the bench passed, but the check failed on its own
reading of the log::

   ch0: 0 latency reads, 4 expected
   ch0: 256 beats timed and 0 not returned, 16 and 0 expected

The latency run gained a same-line sweep after release 1.0, which labels
its four timed reads ``a latency read`` and returns 256 beats a channel,
and the check still looked for 1.0's lines. With the check reading the new
label and taking at least the 16 beats of those reads (``8394395``), it
passed on this run's build, and its fault case still failed by channel::

   channel  request  response  beats
   ch0      5        6-6       256
   ch1      5        6-6       256
   ch2      5        6-6       256
   ch3      5        6-6       256
   gate-latency: pass (build/gate_sim/latency/latency.log)

Not run
-------

The DRC deck ran only on the sampled windows. The release bars
(``signoff run --release``) were not run on this build. The gate-level
latency check passed one commit after the release run, on the same build,
as above.
