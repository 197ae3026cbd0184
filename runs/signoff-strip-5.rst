make signoff from a clean checkout at one commit: release 1.2
=============================================================

``make signoff`` ran once, unbroken, from a clean clone of commit
``a829670`` with an empty ``build/``, the router on 8 threads and sign-off
on 14 cores, from 03:23 to 05:38 UTC on 2026-12-22 (2 h 15 min). It
rebuilt release 1.1's layouts, applied release 1.2's ECO to every level
(``make eco-layout``), ran the whole sign-off of the channel, the port
partition and the top with the release bars, against the figures in
``runs/signoff.csv``, and then the project's checks on the ECO's layouts,
patched RTL and patched bench. ``make handoff`` and ``make drc-draw``
followed in the same clone without a change to it. This is the release run
of 1.2.

.. image:: signoff-strip-5-floorplan.png
   :width: 640
   :alt: floorplan of the routed strip, run signoff-strip-5

The picture is written by ``make eco-floorplan-picture``
(``scripts/floorplan_picture.py``) from this run's routed DEFs.

A first run of the same kind at commit ``86132d0`` (01:26 to 03:18 UTC,
without the release bars, since a run with them can't write the record)
gave SIGNOFF PASS for the channel (29 checks) and the port partition (28),
and 30 of 31 checks at the top: its faults check could not plant release
1.1's ring node, because that fault's patch had been made against the first
form of the change and 2 of its 3 hunks no longer applied. The patch was
made again against the final node, and the figures that this first run
recorded for the three levels became the record (``a829670``). The
layouts of both runs are the same, file for file (below).

Layouts
-------

The routed DEFs of release 1.1 that the run rebuilt are equal byte for
byte to those of run signoff-strip-4. The ECO's layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - File
     - SHA-256 (first 16 digits), both runs
   * - ``dmc_channel``
     - ``final.def``
     - ``4ceab155f1f4b33c``
   * - ``dmc_channel``
     - ``final.gds``
     - ``ccbf966d39e64982``
   * - ``dmc_port``
     - ``final.def``
     - ``28c2fed6f1bdbaea``
   * - ``dmc_port``
     - ``final.gds``
     - ``7851979c08df7485``
   * - ``dmc_top``
     - ``final.def``
     - ``d3a5e3b8c1206752``
   * - ``dmc_top``
     - ``final.gds``
     - ``efbf87405c82742d``

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added, removed, moved
     - Nets rerouted (sign-off)
     - Cells as placed, 1.1 then 1.2
     - Utilization
   * - ``dmc_channel``
     - 26, 5, 0
     - 52
     - 19,157; 19,178
     - 52.99%
   * - ``dmc_port``
     - 13, 5, 0
     - 37
     - 39,045; 39,053
     - 50.61%
   * - ``dmc_top``
     - 3, 0, 0
     - 10
     - 9,053; 9,056
     -

The strip holds 124,821 cells (124,726 in release 1.1). By class
(``make cell-census``), the channel gained 1 flop, 11 logic cells, 4
buffers and 5 inverters, the port partition 1 flop, 3 logic cells and 4
inverters, and the top 1 flop, 1 logic cell and 1 inverter; no hold cell,
tie or clock gate was added. Each partition's stage held 19,785 (channel)
and 40,320 (port) nets as special wires for its route, and let go one kept
net each (``_04755_``, ``net7376``), and the top two (``net166``,
``net3030``), that the router's first attempt named in a fault.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dmc_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dmc_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmc_top_eco: 32 passed; not applicable: antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS, hold worst (ps), 1.1 then 1.2
     - Static drop (worse rail), 1.1 then 1.2
     - Power, 1.1 then 1.2
     - Mutants (all, control), 1.1 then 1.2
   * - ``dmc_channel``
     - +103.2, +10.6; +41.1, +10.6
     - 0.372%; 0.372%
     - 35.34 mW; 35.35 mW
     - 28 of 30, 19 of 20; 27 of 30, 19 of 20
   * - ``dmc_port``
     - +40.7, +11.6; +41.5, +11.6
     - 0.184%; 0.184%
     - 4.106 mW; 4.107 mW
     - 29 of 30, 17 of 20; 29 of 30, 16 of 20
   * - ``dmc_top``
     - +45.4, +8.0; +45.4, +7.0
     - 0.743%; 0.743%
     - 147.73 mW; 147.75 mW
     - 27 of 30, 18 of 20; 27 of 30, 18 of 20

The ``frozen`` check of every level kept ports, pins, pin order, outline,
placement and clock tree against release 1.1's routed DEF, with the
removed cells and the new register listed, and the ECO's goals held. The
top's faults check planted the five bench faults of release 1.1 in the
patched copy and release 1.1's ring node, and each failed the bench. Sign-off's
gate-level simulation ran the ring window of ``test=ring_reset`` on the
ECO's netlists of each level from four start states.

The channel's least setup slack at SS fell from +103.2 ps to +41.1 ps. It
now runs from ``ring_hold``, at its budget of 700 ps, through a repair
buffer of release 1.1 (``rebuffer903``, now four loads and 25 fF, 57 ps)
and three gates of the ECO's cone (``eco_g2``, ``eco_g18``, ``eco_g19``)
to ``u_ring_node.load_request``. The port's and the top's least paths are
release 1.1's. The top's least hold at FF fell by 1 ps.

Mutants: each partition has one new survivor in the changed ring node,
port 99 (``ring_hold || ring_landing`` stuck at 0 in ``ring_busy``) and
channel 13 (``ring_live`` inverted in the clear of the commit toggle); the
other survivors are release 1.1's, renumbered (README, Open).

Project checks
--------------

All passed within ``make signoff``, on the ECO's layouts, patched RTL and
patched bench:

.. code-block:: text

   targets: PASS (0 failed)
   PASS cells: 124,821 in the strip (top 9,056 + dmc_port 39,053 + 4 x dmc_channel 19,178), 1.058 times 118,000, between 106,200 and 129,800
   PASS ir VDD: dmc_top 0.743% + dmc_channel 0.372% = 1.114%, at most 2.5%
   PASS ir VSS: dmc_top 0.739% + dmc_channel 0.310% = 1.050%, at most 2.5%
   PASS flat timing: 0 of 412 checks failed
   scan-shift: pass
   xstate-rtl: pass
   xstate-gate: pass
   gate-latency: pass (ch0 to ch3: request 5, response 6-6, 256 beats each)
   bench-credits: pass

Flat timing reads +52.9 ps of setup at SS and +10.8 ps of hold at FF
across the levels, as in release 1.1, and the channel's budget holds in
all four copies (PHY inputs at 469.1 to 483.8 ps against 550 ps,
``u_ch3``'s link and reset inputs at 418.0 and 551.6 ps against 700 ps).
Scan shift traced 15 chains with the two new flops in them (chains 0 to 13
of 2,163 to 2,287 flops, chain 14 on ``ring_clk`` of 882) and shifted
every one. The sign-off runs took 21 min (channel), 49 min (port
partition) and 38 min (top); the faults check of the top planted six
faults and each failed the bench, release 1.1's ring node in the ring
window of ``test=ring_reset``.

Hand-off and a second draw of DRC windows
-----------------------------------------

``make handoff`` wrote the ECO'd views of every level, the constraints of
both modes, the partitions' budgets and the tables of PHY pin order, scan
chains, clock insertion and power sources, with its own checks passing
(``manifest: 33 files at a829670b7d06, tree clean``).

A second draw of DRC windows (``make drc-draw``, seed 1) ran on the build
of the first run at ``86132d0``, whose GDS files are those of this run
(above), and passed at every level: 36 of the channel's 90 windows, 36 of
the port partition's 162 and 135 of the top's 671, each drawn apart from
those of the sign-off run. It took 18, 20 and 59 minutes on 4 cores. On
this run's own build, ``make drc-draw`` passed the channel's draw in 5
minutes and was stopped during the port partition's, which the first
run's build had already passed on the same GDS.
