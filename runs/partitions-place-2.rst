Partitions on the plan's macro row
==================================

This run took the partitions from the netlists of the current RTL
(``dmc_channel`` grew to 3,829 um2 of cells with scan, ``dmc_port`` stayed
at 6,438 um2, and both gained the ``ring_hold`` input) through
``make abstracts``. Three things changed against ``partitions-place-1``:

- The channel's macro row has four logic zones, west of the row, inside
  each buffer pair and east of the row, as the plan draws it. At the
  channel's new width each zone is 17.71 um, so every row beside a macro
  is at least 15.7 um long.
- The ring outputs are repaired against the same wire as the link outputs
  (20 fF in the channel, 45 fF in the port), because the ring hop to the
  next partition crosses up to the full height of a gap.
- The partition height was derived again from the new areas: 101.52 um
  (376 rows) keeps the strip at 5.58 to 1, where 99.36 um had let it grow
  to 5.79 to 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dmc_channel``
     - ``dmc_port``
   * - Outline (um)
     - 112.752 x 101.520
     - 158.544 x 101.520
   * - Cells placed
     - 24,612
     - 33,725
   * - Utilization at placement
     - 47.2%
     - 44.4%
   * - WNS / TNS (ps)
     - 158.5 / 0
     - 155.8 / 0
   * - Scan chains
     - 2,841, 2,841, 180
     - 6,578, 6,578, 57
   * - Global route over the adjusted capacity
     - 23 tracks, all with free tracks
     - 856 tracks, all with free tracks

Both partitions meet the placed slack they were asked for (no worse than
-59 ps) with room. The worst paths are unchanged in kind::

   dmc_channel  158.5 ps  core_rst -> u_command.addr_q[2]
   dmc_channel  191.7 ps  u_queue.valid_q[7] -> u_queue.head_pre_q
   dmc_port     155.8 ps  g_ingress[3].u_ingress.u_wdata.count[0] -> g_ingress[1].u_ingress.credits_owed[1]
   dmc_port     159.3 ps  host2_wdata_valid -> g_ingress[2].u_ingress.u_wdata.count[4]

``scripts/check_floorplan.py`` passes on both placed DEFs. ``signoff run
--early`` on each placed DEF (and on the top's, top-route-13) passed lock,
taps, sdc, constrained and exceptions.

Open
----

Hold repair, the clock tree and routing have not been run. The slack is
on ideal clocks and the register files' typical views.

The pictures were written by ``make pictures`` (placement density, macros
and pins) from the placed DEF of the run.

.. image:: partitions-place-2-channel.png

.. image:: partitions-place-2-port.png
