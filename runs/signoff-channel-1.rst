First sign-off of the routed channel
====================================

``signoff run signoff/dmc_channel.toml -j 8`` ran on the channel layout
that had the scan enable repair but not yet the register file clock
buffers or the kept port buffers of ``partitions-route-1`` (28,166 cells
without fill). It took 24 minutes. The verdict was ``SIGNOFF FAIL``: 24
checks passed, and ir, clocks and electrical failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack
     - 141.9 ps
   * - Hold slack
     - 11.0 ps
   * - Power
     - 36.57 mW
   * - Cell area
     - 4,383 um2
   * - Signal wire
     - 249,620 um
   * - Timed endpoints
     - 25,206

Failing items
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``clocks`` slew/func/TT and slew/shift/TT
     - 89 of 5,866 clock pins over 60 ps, worst 85.9 ps
       (``u_queue.u_age.g_row[12].g_pair[16].before_q``)
     - Register file clock pins (50 fF a macro) hung on shared leaves
   * - ``electrical`` port_buffers
     - 10 ports meet logic with no buffer (``ring_in_data[16]`` and 9 more)
     - Setup repair after the tree rebuilt cones and removed the port buffers
   * - ``ir`` drop/VDD
     - 2.11 % (13.3 mV, at most 0.5 %), at ``u_queue_payload.u_macro``
     - See below
   * - ``ir`` drop/VSS
     - 2.25 % (14.2 mV), at the same place
     - See below
   * - ``record``
     - no row in ``runs/signoff.csv``
     - No run has been made with ``--record``

The clock slew and the port buffers were mended in the layout that
``signoff-channel-2`` judges (see ``partitions-route-1``).

The five register files show the largest drop (0.616 to 0.625 V at their
pins on a 0.63 V supply), the standard cells at most 0.6 %. The register
files draw their current through their M4 stripes, which are fed from the
partition's 0.12 um M5 straps at a 5.4 um pitch, and the grid has nothing
above M5. The grid is made in the floorplan, and it was not changed in
this run. It is listed in ``signoff/pending`` with its figures.

All layout checks other than these passed: placement, macros, grid,
routing, drc, lvs, parasitics, corners, slack, sdc, constrained and
exceptions, along with the RTL, equivalence, bench, gate-level, coverage,
mutant, crossing and power checks. Antenna had nothing to judge.
