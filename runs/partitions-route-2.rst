Partition grid and port outline
===============================

Three findings of the first whole sign-off runs changed both partitions
before the top was built on them: the channel's static drop, the port's
utilization, and ports that repair had left without their buffer.

Channel grid
------------

In ``signoff-channel-2`` the drop was 2.11% on VDD and 2.25% on VSS, at
the middle of ``u_queue_payload``. Sign-off's solver feeds each register
file at its middle and carries the current along its M4 pins to the V4
cuts where M5 straps cross them. With 0.12 um straps at 5.4 um, a pin had
one crossing of two cuts (11.8 ohm a cut) about 1.1 um from the middle,
and nearly all of the 14 mV was lost in that M4 stretch and its cut. The
grid above the straps took little of it.

Each candidate grid was built on the same netlist through the floorplan,
placement and clock tree, then routed globally, and its drop was computed
with the router's solver from the stack pins. The drop figures below use
the register files' power alone (2.2 mW and 1.4 mW, the specification's
figures) and, in the last column, every instance's power from the
workload of ``signoff-channel-2``. Those figures are this run's own and
not sign-off's, but the VDD figure of v1 (3.69 mV) came within 3% of the
3.59 mV that sign-off later read on that layout.

.. list-table::
   :header-rows: 1

   * - Grid
     - M5 straps
     - Rail stacks
     - Gcell edges over capacity (tracks)
     - Tightest area
     - Drop, register files only (mV)
     - Drop, VDD, whole workload (mV)
     - Router violations
   * - v0 (as before)
     - 0.12 um at 5.4 um
     - full
     - 410 (452)
     - 117%
     - 5.33
     - 22.2
     - 0 (``partitions-route-1``)
   * - v3
     - 0.216 um at 2.7 um
     - 2 columns
     - 516 (577)
     - 118%
     - 1.04
     - not run
     - not routed
   * - v5
     - 0.216 um at 2.7 um
     - 1 column
     - 521 (561)
     - 115%
     - 1.04
     - 4.55
     - 66
   * - v1
     - 0.312 um at 2.7 um
     - 2 columns
     - 593 (924)
     - 130%
     - 0.84
     - 3.69
     - 0
   * - v8
     - 0.312 um at 2.7 um, macros centred
     - 2 columns
     - not kept
     - not kept
     - not run
     - 2.81
     - 0
   * - v9
     - 0.408 um at 2.7 um, macros centred
     - 2 columns
     - not kept
     - not kept
     - not run
     - 2.25
     - 0

The first try (0.312 um at 2.7 um with full stacks) doubled the via
stacks on the M2 rails, whose V2 and V3 arrays block M3 under every strap.
Global routing then left 1,342 gcell edges over capacity by 2,271
tracks, and detailed routing still had 439 violations after eight
iterations, when it was stopped. Limiting the rail stacks to two columns
(``rail_via_columns``) brought M3 back close to the old grid.

v1 went through a whole sign-off run, ``signoff-channel-3``, which read
0.570% on VDD and 0.653% on VSS, worst at ``u_read_buffer.u_rbuf_lo``.
The current file showed the same mechanism: that macro's middle lay
halfway between two straps of each net, 1.38 um from either. Two changes
followed. ``flow/dmc_channel/macros.tcl`` now places each register file
with its middle between a VSS and a VDD strap, which leaves a gap of 2.44
um between the back edges of two abutting macros, and the straps are
0.408 um wide, which gives seven cuts a crossing. The estimate for v9 is
about 0.35% on VDD and 0.40% on VSS.

Port outline
------------

The port came out of routing at 51.0% against its 50% target. The clock
tree's hold cells on the scan links grow its cell area by 27% from the
scanned netlist, against the 25% that the outline allowed for.
``placement_growth`` is now 0.29, and the port is 163.728 um wide instead
of 158.544 um.

Port buffers
------------

``signoff-channel-3`` also failed ``port_buffers``: ``core_rst`` reached
an OR gate and a flop directly. The port placer leaves an input that
drives a reset gate without a buffer, and repair had only given it one by
chance in the layouts before. After stitching, a net between an input and
its buffer alone is now kept from repair. The outputs stay open, because
keeping them left one output's buffer far from its pin at 0.249 ns of
slew. A chain end that the stitching joined to ``scan_out[2]`` had no
buffer at all, so ``connect_scan_out`` now puts a buffer of its own
beside each scan output pin, at every level.

``signoff-channel-4`` still failed on ``core_rst``. The routed layout now
goes through an ECO stage (``flow/common/partition_eco.tcl``, written as
``final.odb``), which puts a buffer beside the pin of every input that
still reaches logic other than buffers, and reroutes the nets it changed.
It buffered ``core_rst`` and ``scan_en`` in the channel and ``scan_en`` in
the port, and the reroute closed with no violation.

Routed hold margin
------------------

With the new grid, the channel's hold repair on the extracted routes
aimed at 8 ps and added 582 hold cells. The detailed route that follows
it still swung between 4 and 22 violations after 25 minutes and was
stopped. At 5 ps the same step added 206 hold cells, and the route closed
with no violation. Sign-off times the channel alone. The 5 ps stay for
what flat timing reads worse across the levels.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dmc_channel``
     - ``dmc_port``
   * - Outline (um)
     - 112.752 x 101.520
     - 163.728 x 101.520
   * - Cells without fill
     - 28,082
     - 49,303
   * - Utilization
     - 49.9%
     - 49.5%
   * - WNS at SS, hold at FF (ps, extracted)
     - +107.6, +10.2
     - +99.1, +10.3
   * - Router violations
     - 0
     - 0

.. image:: partitions-route-2-channel.png
   :width: 400
   :alt: the routed channel

.. image:: partitions-route-2-port.png
   :width: 500
   :alt: the routed port
