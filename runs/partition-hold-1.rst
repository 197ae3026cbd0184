Partition hold cells at the register files and on the scan links
=================================================================

Release 1.0 placed 11,893 hold cells (HB1, HB2) in the partitions of the
strip: 1,841 in each channel and 4,529 in the port. Two groups of them came
from the partition flow's own clock-tree stage (run record census-1): the
register files' inputs, 926 cells a channel, and the scan links, 116 cells a
channel and 845 in the port. These runs changed both at their cause and laid
out both partitions again from release 1.0's placed databases
(``make final views``, three threads). Hold cells are counted by end point
with ``scripts/census.py`` on each ``final.def``, with clock arrivals and
slacks from ``scripts/census_clock.tcl``. The release flow run again from
the same placed databases with three threads gave ``final.def`` files
identical to release 1.0's, so the release figures are the baseline.

Register-file clock
-------------------

The clock pins of the register files are taken off the tree before it is
built and hung afterwards on a buffer of their own (``clkbuf_regfile_*``).
That buffer was fed from the same net as the nearest leaf buffer, so it
drove the register file's 50 fF of clock pins at the depth of the leaf.
At FF the register files were clocked at 147.2 ps against 130.3 ps at the
registers that launch their data, and the 50 ps of hold that the register
file's view asks of every input cost 3.4 hold cells a ``wdata_in`` pin.

The buffer is now fed from the input of the leaf's parent, one level up
the tree. The register files are then clocked at 130.3 ps, with the
registers. A first run placed the buffer beside the leaf, as before, which
hung up to 20 um of wire on a net that a BUFx4 drives with a single load.
That slowed the parent's whole branch by 18 ps at SS
(``request_valid_q`` from 254.8 to 273.4 ps, late arrival), and the
channel's port-register skew at SS went from 9.8 to 17.1 ps. The buffer now
stands beside the parent, so the net gains one input pin and no wire, and
the same register is clocked at 258.1 ps. Setup into and out of the register
files keeps 418.9 and 494.6 ps at SS (401.8 and 412.2 ps in release 1.0).

Scan links
----------

After the tree is built the chains are stitched again leaf by leaf
(``restitch_scan_by_leaf``), since links inside a leaf need no hold cell.
The leaves were visited in a nearest-neighbour tour. In release 1.0 the
port's 750 links between leaves carried 847 hold cells, and 685 of those
links joined leaves whose clocks arrive within 5 ps of each other at FF.
The nominal skew was not the cause. Hold reads the capture clock late and
the launch clock early, so the 5% derates of every clock buffer below the
last one that both flops share count as skew, and only the shared part is
given back. A link from a leaf under ``clkbuf_2_0_0`` into a gated leaf
under another branch shows it at FF::

  169.1 ^ g_host_response[3].u_response.host_rsp_data[89]$_DFF_P_/CLK
  217.8 v g_egress[0].u_egress.xb_wdata[121]$_DFF_P_/SI  (after hold12164, HB2)
  193.5 ^ g_egress[0].u_egress.xb_wdata[121]$_DFF_P_/CLK
   -7.0   clock reconvergence pessimism
  200.6   data required time
   17.3   slack (MET)

Ordering the leaves by arrival alone, latest first within a 10 ps window
(run A), raised the scan hold cells to 915 in the port and 138 in a
channel. The leaves are now taken in the order of a walk down the clock
tree from the root, through buffers and clock gates, with each fork's
later-clocked branch first. Consecutive leaves are then siblings wherever
possible and share all but their last buffer or two, and most steps go to
an earlier-clocked leaf. The chains keep their clocks, their lengths and
their split into equal parts. The walk runs once the constraints have been
read again on the built tree, because it sorts branches by the propagated
arrivals.

The walk makes the chains longer. The distance between linked flops in
the port grew by a third, 88 more slew buffers sit on its links, and its
routed wire rose from 452.1 to 470.3 mm (the channel's from 177.7 to
179.4 mm), with no router violation. A walk that took each fork's nearest
branch first (run C) left the port at 458.1 mm but kept 209 scan hold
cells in the port and 22 in a channel.

Results
-------

Hold cells by end point:

.. list-table::
   :header-rows: 1

   * - End point
     - Channel, 1.0
     - Channel, now
     - Port, 1.0
     - Port, now
   * - register file inputs
     - 926
     - 412
     - 
     - 
   * - scan links (``SI``)
     - 116
     - 10
     - 845
     - 68
   * - partition inputs
     - 765
     - 704
     - 3,622
     - 3,007
   * - other register and gate paths
     - 34
     - 23
     - 62
     - 61
   * - total
     - 1,841
     - 1,149
     - 4,529
     - 3,136

The register files' inputs keep 38.5 ps of hold slack at FF on average, so
about half of their remaining cells stand beyond the margin. The port's
inputs fell by 615 cells, 549 of them on ``xbN_rsp_data``, in repair on the
routed layout (``Inserted 763 hold buffers`` in the repair at global
route in release 1.0, 79 now). Every run with new chains showed it (run A
had 3,009), but no cause in either change was found, so it is not counted
as their gain.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Channel hold cells (scan)
     - Port hold cells (scan)
   * - release 1.0
     - 
     - 1,841 (116)
     - 4,529 (845)
   * - A
     - register-file buffer one level up, beside the leaf; leaves by arrival
     - 1,224 (138)
     - 3,982 (915)
   * - B
     - as A, leaves by tree walk
     - 1,091 (8)
     - 3,136 (68)
   * - C
     - as B, nearest branch first
     - 1,095 (22)
     - 3,327 (209)
   * - D
     - as B, register-file buffer beside the parent
     - 1,149 (10)
     - 3,136 (68)

Run D is the layout in the build. The channel has 19,015 cells (19,727 in
release 1.0) and the port 39,165 (40,283), so the strip, with the top as
released, comes to about 124,670 cells and 9,497 hold cells. Sign-off
(``--only slack,clocks,electrical``) on run D:

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel, 1.0
     - Channel, now
     - Port, 1.0
     - Port, now
   * - setup slack, SS, func (ps)
     - 147.1
     - 147.4
     - 81.9
     - 101.9
   * - hold slack, FF, func and shift (ps)
     - 10.7
     - 11.0
     - 11.3
     - 12.0
   * - hold slack, SS, func and shift (ps)
     - 22.5
     - 24.6
     - 19.9
     - 19.8
   * - port-register skew, SS (ps)
     - 9.8
     - 9.4
     - 15.1
     - 16.8
   * - clock skew (ps)
     - 16.0
     - 15.0
     - 28.3
     - 30.1

Slack, clocks and electrical passed at both partitions. The port has no
register files and its tree is built as before. Its port-register skew
moved by 1.7 ps with the loads of the new hold cells
(``g_ingress[1].u_ingress.request_valid`` at 291.4 ps against a mean of
308.2 ps).

``make scan-shift`` passed on all 15 chains with the release's top netlist,
and ``make check-floorplan`` passed on both partitions' placed DEFs. Its
chain checks also pass on the routed DEFs, where only the placement
utilization check fails, since the routed DEF holds the fill.

Not checked
-----------

The top was not laid out again on the new views, so its hold cells, flat
timing across the strip and the top's own sign-off are as in release 1.0
or unchecked. The scan-shift bench ran the new partition netlists under
the released top netlist, whose pins are unchanged. Only slack, clocks and
electrical were run at the partitions, so routing, DRC, LVS, antennas and
IR drop of the new layouts are unchecked beyond the router's own
``check_drc: 0 violations``. The register files' timing rests on their
typical-only views and is an estimate.
