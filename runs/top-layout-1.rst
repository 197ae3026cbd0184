Top from placement to GDS
=========================

This run took the top from its floorplan through placement, the clock
tree, detailed routing and the stream, on the partitions of
``partitions-route-2`` (``make final-dmc_top``). Four causes were found
and fixed on the way. The figures of each step come from the top's own
stage logs and from short timing sessions on the saved databases.

Repair buffers far from their nets
----------------------------------

The placed top of ``top-route-14`` had 1,444 slew violations, up to 861
ps against 200 ps. Repair had put its buffers on the nets, and
legalization then moved them up to 366 um away (24.6 um on average): a
buffer of a station in gap 0 stood in gap 2, and the scan leg of
``u_ch1`` passed through gap 3. The regions that steer the stations
during global placement were the cause, because the legalizer keeps every
cell that is in no group out of them, so new buffers went to gaps 2 and 3
and the north margin. The regions are now removed once global placement
has put the stations in their gaps. The largest move fell to 6.6 um, and
the placed top has no slew violation.

Clock tree
----------

The tree is built on ``core_clk`` and ``ring_clk`` with the partitions'
clock pins as sinks, and the builder balances the top's registers against
the insertion delay that each partition's view gives (about 245 ps at SS
and 146 ps at FF for ``core_clk``). On the routed top the top's registers
are clocked within 20 ps of the partitions' registers at both corners:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at
     - Partition clock pins
     - Partition registers (pin plus view)
     - Top registers, mean (range)
   * - SS
     - 334 to 346 ps
     - about 578 to 593 ps
     - 597 ps (582 to 612)
   * - FF
     - 202 to 211 ps
     - about 347 to 356 ps
     - 360 ps (353 to 367)

The first global route left hold at -51.1 ps at FF on the response links
from the partitions to their stations. Routed on M2 and M3, the stations'
branches of the tree came out 150 ps later than estimated. With the clock
nets on M4 to M7 the same tree read -9.9 ps at global route.

Hold on the kept links
----------------------

The links between a partition and the stations in its gap are kept from
repair, so that repair does not draw them into the spine. Hold repair
could not pad them either, and left -11.6 ps at FF after the tree. Hold
repair now opens those nets and puts its cells beside the stations, and
the tree stage ends at +10.0 ps.

The PHY inputs run from the north edge straight down into their channel
across the 2.16 um north margin, which had no rows over the partitions.
Their hold cells then had no place near their pins. The rows stay over the
channels now and are cut only over the port.

Scan ports in shift, ports and slew
-----------------------------------

A layout check of sign-off on the routed top (``slack``, ``electrical``
and others, without the rest of the run) found three more faults:

::

   fail hold/shift/SS: -0.071613 ns (at least 0), scan_in[0] to u_reset.core_rst_delay$_DFF_P_/SI
   fail slew/shift/SS: 5 pins over; worst g_link[2].u_to_channel.q[159]$_DFF_P_/D 0.4707 ns (at most 0.2)
   fail port_buffers: 220 ports meet logic with no buffer or pad between: ch0_phy_phase[1], ...

- The flow repaired hold in ``func`` only, where the scan ports are false
  paths. Hold is now also repaired in ``shift`` on the extracted routes.
  Reading the constraints again keeps the false paths of ``func``, so they
  are taken off with ``unset_path_exceptions`` first.
- Hold cells on the kept links drove their stations over the slew limit.
  Slew is repaired once more after hold, with the kept nets open.
- Sign-off counts a partition's pin as logic, so a top port that meets a
  channel's PHY pin directly has no buffer. The ECO stage
  (``flow/common/partition_eco.tcl``), which the partitions already use,
  now runs at the top too. It buffered 224 ports, among them
  ``core_rst_n``, ``ring_rst_n``, two scan inputs, two ``hostN_ready`` and
  the PHY pins that had no repair buffer. It also takes the extracted
  wires and makes the drivers of the last nets over the slew limit
  stronger (two here, 0.266 ns and 0.205 ns at SS before), and reroutes
  what it changed.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS at SS (ps)
     - Hold WNS (ps)
     - Other
   * - placement
     - 5,141
     - +174.5
     - +38.8
     - largest legalizing move 5.2 um, no slew violation
   * - clock tree
     - 7,131
     - +39.9
     - +8.2
     - ``core_clk`` tree skew 43.1 ps with the views' insertion delays
   * - global route
     - 7,131
     - +3.7
     - -24.3
     - 72 gcell edges over the derated capacity, none short of free
       tracks; M6 over ``u_ch0`` 608 of 1,395 free tracks (43.6%), the
       spine cut 434 of 931 tracks
   * - routed, extracted
     - 22,423
     - +2.2
     - +10.1
     - no router violation
   * - after the ECO stage, three corners
     - 22,647
     - +3.8
     - +10.1
     - no router violation, no slew or capacitance over the limits, a
       stream of 204 MB with the partitions merged

Global-route repair added about 13,600 cells. After the detailed route,
the reset's run from ``u_reset`` to ``u_ch3`` read -23.7 ps, 50 ps worse
than at global route, through 22 repair buffers across 550 um. Setup is
now repaired on the extracted wires as well, with 40 ps of margin at
global route. The worst setup path left is a host input that crosses
three hold cells into ``u_port`` (+3.8 ps).

Open
----

- Global-route repair adds about 8,000 buffers that isolate loads whose
  slew the router's estimate puts near the limit, and hold repair about
  5,500 cells on the response links and the scan legs. The routed top
  holds 22,647 cells, against the plan's 10,000.
- The hold margin at the top is 5 ps, because sign-off times the top on
  the same views as the flow. Flat timing across the levels is the check
  of what that leaves.

.. image:: top-layout-1.png
   :width: 640
   :alt: the routed strip
