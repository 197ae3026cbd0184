First top-level global route
============================

This is the measurement that the design review asked for on the links: how
much of M6 the links to channels 1 and 2 take over ``u_ch0``, and whether
the spine carries channel 3's link. ``make route-dmc_top`` routes the
placed top globally on M2 to M7 with a 25% adjustment and writes
``reports/route_summary.txt``. Over ``u_ch0`` the wires are counted where
the global route crosses a north-south line through the middle of the
partition, against the M6 tracks of its 99.36 um that no power stack
blocks (1,553 tracks, 192 of them under the M8 straps). The spine is cut
the same way under the middle of ``u_ch1``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - M6 over ``u_ch0``
     - Spine M2, M4, M6
     - Overflow (tracks)
     - Spine overflow
     - Die above 100%
   * - top-route-1
     - rows over the partitions cut from the north margin
     - 847 of 1,371
     - not measured
     - 9,827
     - 2,335
     - 1.2%
   * - top-route-2
     - station 3 held in the spine under ``u_ch2``
     - 802 of 1,361
     - 120/320, 152/300, 147/205
     - 42,868
     - 22,186
     - 15.1%
   * - top-route-3
     - station 3 in the gap west of ``u_ch3``
     - 977 of 1,361
     - 46/320, 60/300, 79/205
     - 93,828
     - 26,232
     - 26.2%
   * - top-route-4
     - station 3 anywhere in the spine, on new partition netlists
     - 846 of 1,361
     - 158/320, 154/300, 105/205
     - 4,118
     - 855
     - 0.4%

In top-place-6, 1,855 buffers stood in the 2.16 um north margin, mostly on
the scan enable and reset trees and on links 2 and 3, and their wires
turned down across the partitions on M7. The north margin now has rows
only over the margins and gaps (top-route-1). Its only users are the PHY
pins, which face their partition pins across it.

Holding station 3 at the east end of the spine (top-route-2) put its 339
inputs and its 339 outputs side by side under ``u_ch2``: the spine
overflowed by 22,186 tracks between x = 400 um and 520 um, while the cut
under ``u_ch1`` was half full. In the last gap (top-route-3) the whole
link became one stage of 370 um and missed by 518 ps. Left free within
the spine, placement puts station 3 under ``u_ch1`` and ``u_ch2`` (x = 237
to 403 um), and its outputs climb to M6 over ``u_ch2`` to reach the west
edge of ``u_ch3``. This layout was kept until ``top-link-repair.rst``
showed that the overflow came from repair buffers, not from the stations.

Result
------

With top-route-4 the links take 62% of the free M6 tracks over ``u_ch0``
(846 wires against the plan's 700, the rest being scan, reset and ring
nets), and the spine cut is half full (417 wires on 825 tracks). The
overflow left is 4,118 tracks, of which 1,362 lie over ``u_ch2`` where
link 3 crosses, 855 in the spine, 790 over ``u_port`` and 777 in the west
margin beside the host pins. GRT-9011 reads::

   Tightest area (3.4, 91.2) (5.7, 93.5) um: 125% of what detailed routing can fill; 0.4% of the die is above 100%.

The top's slack at placement is -423.6 ps, all of it on scan ports: the
constraints give ``scan_in`` and ``scan_out`` half a period in ``func``,
and chains 2 to 5 pass through channels 300 to 600 um from the west edge.
Every link path meets timing but two bits of link 3 (-1.0 ps).

Not checked
-----------

Detailed routing, the clock trunk and the power grid's drop were not run.
The M8 and M9 straps, the stacks onto the partitions' M5 pins and the
feed points on a 40 um bump pitch (``build/pnr/dmc_top/power_sources.toml``)
are built but were not analysed.

The pictures were written by ``make pictures`` (placement density, macros
and pins) from the placed DEF of the run.

.. image:: top-route-4.png
