make signoff from a clean checkout: every level of release 1.0
==============================================================

``make signoff`` ran from a clean clone of commit ``092cddf`` with an empty
``build/`` and the router on 8 threads.
It built every level to GDS and ran the whole sign-off of the channel, the
port partition and the top, each with ``--record`` (``runs/signoff.csv``).

.. list-table:: Layouts
   :header-rows: 1

   * - Level
     - Outline (um)
     - Cells
     - Utilization
     - Setup, hold in the flow (ps)
   * - ``dmc_channel``
     - 95.904 x 88.56
     - 19,732
     - 52.7%
     - +147.6, +11.1
   * - ``dmc_port``
     - 175.392 x 88.56
     - 40,283
     - 49.3%
     - +68.2, +11.5
   * - ``dmc_top``
     - 608.688 x 106.92
     - 9,448 (128,659 in the strip)
     - 
     - +77.5, +8.1

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold (ps)
     - Static drop VDD, VSS
     - Mutants (all, control)
   * - ``dmc_channel``
     - SIGNOFF PASS, 27 checks
     - +147.1, +10.7
     - 0.372%, 0.310%
     - 27 of 30, 15 of 20
   * - ``dmc_port``
     - SIGNOFF PASS, 26 checks
     - +81.9, +11.3
     - 0.168%, 0.207%
     - 29 of 30, 17 of 20
   * - ``dmc_top``
     - SIGNOFF PASS, 30 checks (repeated run)
     - +68.3, +6.1
     - 0.875%, 0.872%
     - 27 of 30, 18 of 20

The top's first whole run in this sequence stopped its drop analysis with
an error and failed one crossing item, both in its configuration:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 703 s
         error drop/VDD: power.sources: ['M9', 637.0, 71.94] lies on no wire of VDD
   FAIL  crossings    4 of 5 items passed, 106 s
         fail other/scan_in: scan_in: matches no crossing that an earlier entry has not taken

``signoff/dmc_top.toml`` still carried the feed points of the 664 um strip
of ``signoff-top-2``, and a crossing entry for ``scan_in`` that the
fifteen-chain netlist no longer needs. The run was stopped, the
configuration took the feed points that the flow wrote for this outline
(commit ``6e66906``), and the top's whole run was made again with
``--record`` on the same layouts, in the same clone. The layouts and the
other levels' runs are those of ``092cddf``.

The repeated top run passed every check, DRC among them: the deck ran on
135 of the die's 671 windows and found nothing beyond the 18 classes that
stock blocks break too. The top's power at SS with the workload's activity
is 147.3 mW (an estimate, with the register files at their fixed power).
The surviving mutants are 5, 20 and 28 at the top and 8, 101, 102 and 105
at the port level; six of them are shown equivalent by ``make proofs``
(``tb/README.rst``).

Project checks
--------------

All four passed on the layouts of this run, in the same clone:

.. code-block:: text

   PASS cells: 128,634 in the strip (top 9,443 + dmc_port 40,283 + 4 x dmc_channel 19,727), 1.090 times 118,000
   PASS utilization dmc_channel: 52.73%, between 52% and 54%
   PASS utilization dmc_port: 49.35%, between 49% and 51%
   PASS ir VDD: dmc_top 0.875% + dmc_channel 0.372% = 1.247%, at most 2.5%
   PASS flat timing: 0 of 384 checks failed
   PASS func SS budget u_ch3 phy input arrival 491.8 ps, at most 550 (u_ch3/phy_rddata[45])
   SCAN PASS (fifteen chains; 9,226 samples of cs_n and cke, none low or high)
   XSTATE PASS (RTL and routed netlists)

Flat timing counted the top's port delays from the top's own registers
(536.0 ps at SS over 1,265 registers) and read setup +74.0 ps and hold
+24.1 ps at SS, hold +9.6 ps at FF, in both modes.

Hand-off
--------

``make handoff`` in the same clone wrote 33 views and tables with their
MANIFEST; every check of the PHY pin order, the scan chains (fifteen,
2,121 to 2,274 flops of ``core_clk`` and 881 of ``ring_clk``) and the
clock insertion delays passed. ``make gate-latency`` measured a request
latency of 5 cycles and a response latency of 6 to every channel on the
routed netlists. The hand-off was made twice in the clone, at ``092cddf`` and
again at ``6e66906``: 31 of its 33 files were equal byte for byte, and the
two budget files differ only in the commit that their header names.

The sequence was not one unbroken ``make signoff``: the top's run was
repeated after a configuration change. An unbroken run at ``6e66906`` has
not been made.

Not run in this sequence: the protocol models and the proofs, which are
outside ``make signoff``; ``make model`` passed its four runs earlier the
same day, and ``make proofs`` passed at ``ed4aae0``, whose RTL is that of
``092cddf``.
