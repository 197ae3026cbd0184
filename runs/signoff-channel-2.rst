Second sign-off of the routed channel
=====================================

``signoff run signoff/dmc_channel.toml -j 8`` ran on the channel layout of
``partitions-route-1`` (28,216 cells without fill, with the register file
clock buffers and the kept port buffers). It took 20 minutes. The verdict
was ``SIGNOFF FAIL``: 26 checks passed, ir failed and record was open.

The drop was already known from ``signoff-channel-1``, and its row
``dmc_channel:ir`` went into ``signoff/pending`` only after this run had
read the list. With that row, ir is the one failure and it stands on the
list, so the layout is ``OPEN`` against the present pending file. No run
has confirmed that.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-channel-1``
     - ``signoff-channel-2``
   * - Setup slack
     - 141.9 ps
     - 128.3 ps
   * - Hold slack
     - 11.0 ps
     - 10.9 ps
   * - Power
     - 36.57 mW
     - 36.59 mW
   * - Cell area
     - 4,383 um2
     - 4,407 um2
   * - Signal wire
     - 249,620 um
     - 252,000 um
   * - Clock pins over 60 ps at TT
     - 89
     - 0
   * - Ports without a buffer
     - 10
     - 0
   * - Static drop, VDD / VSS
     - 2.11 % / 2.25 %
     - 2.11 % / 2.25 %

In the second run the mean core_clk arrival is 244 ps at SS, 182 ps at TT
and 145 ps at FF. Clock skew is 22.5 ps, the port registers lie within
14.8 ps of the mean (at most 58.8), and the worst clock pin slew at TT is
24.4 ps. The worst hold path is a scan link at FF::

   setup/func/SS  0.1283 ns   core_rst to u_command.addr_q[5]$_SDFFE_PP0P_/D
   hold/func/FF   0.010908 ns u_write_buffer.g_fill[14].entry_r[5]$_DFF_P_/QN
                              to u_write_buffer.g_fill[8].entry_r[3]$_DFF_P_/SI

Failing items
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``ir`` drop/VDD
     - 2.114 % (13.3 mV, at most 0.5 %), at ``u_queue_payload.u_macro``
     - The register files' current reaches their M4 stripes only through
       0.12 um M5 straps at a 5.4 um pitch, and the grid has nothing above
       M5
   * - ``ir`` drop/VSS
     - 2.247 % (14.2 mV), at the same place
     - The same
   * - ``record``
     - no row in ``runs/signoff.csv``
     - No run has been made with ``--record``

Every other check passed: placement, macros, grid, routing, drc, lvs,
parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, crossings, equivalence, RTL, bench, gate-level simulation,
coverage, mutants and power. Antenna had nothing to judge, since the kit
has no antenna rules. The drc deck ran on 36 of the die's 132 windows,
which is how sign-off samples an ASAP7 die of this size, so the other 96
were not checked. Of its markers, 13,075 lie in 9 rules that stock blocks
break too and are not judged.

The drop needs a denser or wider partition grid over the register file
row, which is set by the floorplan's grid settings and was not changed
here.

After this run the stream was made repeatable (no dates in the GDS
records) and the final check of the routed database moved to
``drt::check_drc``, which found no violation. The GDS in the build folder
was streamed again from the same DEF, and KLayout's layout comparison finds
it equal to the one judged here.
