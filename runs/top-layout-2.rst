Top on the flow of top-layout-1: where 23,386 cells came from
============================================================

This run built the top (``make final-dmc_top``) with the flow of
``top-layout-1`` on the partitions of run B of
``runs/partitions-route-3.rst`` (queue depth 52), with the reset stages
of each channel, station 3 held under ``u_ch1`` and the 80 nm cut pitch on
the M5-to-M8 stacks already in. It was run to count where the top's cells
come from before anything else changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Added by
   * - placement
     - 5,075
     -
   * - clock tree
     - 7,004
     - tree and hold repair on placement estimates
   * - global route
     - 20,831
     - 6,317 repair buffers on 5,388 nets, 7,476 hold buffers
   * - detailed route
     - 22,727
     - slew and hold repair on the extracted routes
   * - ECO stage
     - 23,386
     - port buffers, stronger drivers

The final layout met setup (+17.2 ps) and hold (+8.6 ps) and held 9,736
hold cells: 4,659 before output ports, 3,761 before station registers and
about 1,200 before the partitions' inputs. Three causes stood out.

- Repair at global route found 1,700 wires over 130 um and 3,131 nets into
  or over the partitions that it buffered for their neighbours' switching,
  which sign-off does not judge.
- Global routing read the stations' clock 108 ps later than the tree's
  estimate, and the partitions' clock pins only 54 ps later, so hold was
  repaired there for a skew that extraction did not confirm. Once routed,
  ``ch0_phy_wrdata[5]`` passed seven hold cells and met hold by 87.7 ps at
  FF:

  .. code-block:: text

     197.4  372.3 ^ u_ch0/phy_wrdata[5] (dmc_channel)
      18.7  391.0 ^ hold2716/Y (HB2xp67_ASAP7_75t_L)
      ...
      15.3  473.4 ^ hold2717/Y (BUFx2_ASAP7_75t_L)
            473.7   data arrival time
            386.0   data required time
             87.7   slack (MET)

- Before any repair, at global route, the misses at FF sat on the
  stations that capture channel outputs (390 ends, to -43 ps), the PHY
  outputs (486) and the ring inputs of ``u_ring`` (49), while the
  channels' own inputs had 33 ps and more to spare.

The fixes are in ``top-layout-3``. This layout was not signed off.
