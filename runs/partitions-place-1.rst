First placement of the partitions
=================================

Both partitions were taken from the synthesized netlists (``dmc_channel``
20,311 cells, ``dmc_port`` 27,874 cells) through floorplan, scan
insertion, timing-driven global placement, repair and legalization by
``make abstracts``, which also wrote the abstracts that the top reads.
Timing is at SS with the constraints' 5% derate and 35 ps setup
uncertainty, on ideal clocks and wires estimated from placement, so hold
and clock skew are not yet meaningful.

Outline
-------

The first estimate had partitions 86 um tall. With the measured areas that
strip came out near 7:1, because the port partition is far larger than
planned (27,874 cells against 20,000). Both partitions keep one height so
that the strip stays a single row, and that height was chosen to bring the
strip back to about 5.5:1:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dmc_channel``
     - ``dmc_port``
   * - Cell area with scan (um2)
     - 3,555
     - 6,446
   * - Macro area (um2)
     - 1,264
     - 0
   * - Utilization as routed
     - 53%
     - 50%
   * - Core (um2), with 25% growth
     - 10,774
     - 16,139
   * - Outline (um)
     - 108.432 x 99.360
     - 162.432 x 99.360

The height is 99.36 um (368 rows, a multiple of 2.16 um so that rows and
M4 tracks repeat together). Widths are rounded up to 0.432 um, which is
eight sites and nine M5 tracks. With a 5.184 um west margin, four gaps of
10.368 um, a 3.024 um east margin, a 14.40 um spine and a 2.16 um north
margin the strip is 645.84 um by 115.92 um, or 5.57 to 1.

In the channel the five register files stand on the south edge in three
logic zones of 22.19 um, so no row beside a macro is shorter than 14 um.
The queue payload (R0) faces the west zone, the two write buffer halves
(MY and R0) face the middle zone and the two read buffer halves face the
east zone. The PHY pins follow ``flow/dmc_channel/phy_pins.txt`` (282
pins) along the north edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Cells placed
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Scan chains
     - Global route
   * - partitions-place-1
     - ``dmc_channel``
     - 22,842
     - 47.7%
     - 101.4
     - 0
     - 2,647, 2,647, 180
     - 30 tracks over the adjusted capacity, all with free tracks
   * - partitions-place-1
     - ``dmc_port``
     - 33,949
     - 44.3%
     - 135.8
     - 0
     - 6,577, 6,578, 57
     - 1,516 tracks over the adjusted capacity, all with free tracks

The worst paths start at inputs, not between registers::

   dmc_channel  101.4 ps  core_rst -> u_read_buffer.expected_q[5]  (700 ps input delay, then an adder chain)
   dmc_channel  172.1 ps  u_queue.opened_q[2] -> u_queue.head_pre_q
   dmc_port     135.8 ps  host2_wdata_valid -> g_ingress[2].u_ingress.u_wdata.count[4]  (640 ps input delay)
   dmc_port     164.8 ps  g_ingress[3].u_ingress.u_wdata.count[1] -> g_ingress[0].u_ingress.credits_owed[1]

``core_rst`` and ``hostN_wdata_valid`` feed logic directly, although the
plan registers every partition port just inside the partition.

The first attempt left the link outputs on single INVx1 cells: the
constraints load every output with 5 fF, so placement sized the output
drivers for that, and the top then saw slews of 600 ps on its links. The
partitions are now repaired with 45 fF on the port's ``xb*`` outputs and
20 fF on the channel's ``xb_*`` outputs, which is the wire to the farthest
station (see ``top-place.rst``). This cost the channel 150 ps of slack at
placement and the port none.

Open
----

The utilization at placement (47.7% and 44.3%) leaves the clock tree and
about 2,000 hold buffers on the channel's macro inputs still to come. Hold
repair, the clock tree and routing have not been run, so the as-routed
53% and 50% are not measured yet. The register files have a typical view
only, so every path through them is an estimate.

The pictures were written by ``make pictures`` (placement density, macros
and pins) from the placed DEF of the run.

.. image:: partitions-place-1-channel.png

.. image:: partitions-place-1-port.png
