Links without repair buffers
============================

After ``top-route.rst`` the top was set up as the plan draws it: the gap
west of ``u_ch0`` holds the stations of channels 0 and 1, the next gap the
station of channel 2, and the spine the station of channel 3, the reset
pipeline and the ring return. The reset synchronizers and the ready gating
stand in the west margin, and the top's own flops join the scan chain of
the nearest partition of their clock. On these netlists the first global
route overflowed far more than top-route-4 had, and a run with the
stations of top-route-4 showed that the station layout was not the cause.

Cause
-----

Two kinds of wire made the overflow. The inverter behind each station
register is an INVx1 and drove a whole partition's width of M6, which
gave 1,777 slew violations before repair. Repair then buffered about 2,200
nets, most of them links, and, having no site over the partitions, put the
buffers in the spine, so the links between the gaps and the partitions were drawn down
into the spine and back up. At a cut under the middle of ``u_ch1`` the
spine carried 1,154 wires in top-route-7, where the plan expects about
400.

Fix
---

The link driver behind every station register is now an INVx4, and the
two-pin nets between a gap's stations and a partition are kept from
repair. The partitions' link and ring outputs were already repaired
against 45 fF (port) and 20 fF (channel). With that, no kept net breaks
the 200 ps slew limit, and the overflow went from 60,477 tracks to 54.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - M6 over ``u_ch0``
     - Spine cut
     - Overflow (tracks)
     - Die above 100%
     - WNS (ps)
   * - top-route-5
     - plan's stations, host responses on the port's north edge, port buffers in the margins
     - 1,580 of 1,361
     - 1,331 of 825
     - 117,331
     - 33.8%
     - -677.4
   * - top-route-6
     - port buffers fixed at their pins
     - 2,612 of 1,361
     - 1,290 of 825
     - 320,949
     - 53.4%
     - -696.4
   * - top-route-7
     - host responses back on the port's west edge, no port buffers
     - 1,057 of 1,361
     - 1,154 of 825
     - 97,750
     - 17.2%
     - -703.2
   * - top-route-8
     - stations placed as in top-route-4
     - 976 of 1,361
     - 787 of 825
     - 65,310
     - 29.0%
     - -605.0
   * - top-route-9
     - plan's stations, INVx4 link drivers
     - 898 of 1,361
     - 989 of 825
     - 60,477
     - 18.2%
     - -470.4
   * - top-route-10
     - link nets kept from repair
     - 805 of 1,361
     - 382 of 825
     - 54
     - 0.0%
     - -503.5
   * - top-route-11
     - a second round of repair after legalization
     - 1,024 of 1,361
     - 507 of 825
     - 37,407
     - 5.5%
     - -1143.1
   * - top-route-12
     - new netlists, ring outputs loaded, partitions 99.36 um tall
     - 785 of 1,361
     - 354 of 825
     - 93
     - 0.0%
     - -450.5
   * - top-route-13
     - partitions 101.52 um tall
     - 799 of 1,395
     - 399 of 825
     - 4
     - 0.0%
     - -490.1
   * - top-route-14
     - constraints that leave the scan ports out of ``func``
     - 794 of 1,395
     - 414 of 825
     - 71
     - 0.0%
     - 141.1

Host responses on the port's north edge (top-route-5 and top-route-6)
need wires of up to 260 um from the port's north-east corner to the west
margin with no site for a repeater, and the buffers that repair gave them
filled the margins. They went back to the port's west edge, which takes
all 1,340 host pins and the 49 ring inputs on its 2,115 M4 tracks. The
second round of repair (top-route-11) added 11,018 buffers and was
dropped.

Result
------

In top-route-14 the strip is 659.23 um by 118.08 um (5.58 to 1). The links
to channels 1 and 2 take 794 of the 1,395 free M6 tracks over ``u_ch0``
(57%), and the spine carries 414 wires on 825 free tracks under ``u_ch1``
(50%). Global routing leaves 71 tracks of overflow and no area of the die
above what detailed routing can fill::

   Tightest area (164.2, 82.1) (166.4, 84.4) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.

An earlier run on the same inputs left 5 tracks, so the router's threads
move this figure by some tens of tracks.

In top-route-13 the slack at placement was -490.1 ps, all of it on scan
ports, which the constraints then gave half a period in ``func`` while the
chains through the channels start or end 170 to 650 um from the west edge.
With the constraints that leave the scan ports out of ``func``
(top-route-14) the top meets timing at placement with 141.1 ps, on ideal
clocks and the partitions' placed views.

Open
----

- 1,422 slew violations remain after repair, none on a kept link net. They
  lie on the nets that still need repeaters (channel 3's link and the ring
  return in the spine, the ring hops, the reset and scan nets), where
  legalization moved repair's buffers away from their paths.
- The flow times ``func`` only. ``shift`` was not timed at placement.
- Clock tree, hold repair, detailed routing and the drop analysis of the
  grid were not run at the top.

The pictures were written by ``make pictures`` (placement density, macros
and pins) from the placed DEF of the run.

.. image:: top-link-repair.png
