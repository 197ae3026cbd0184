Partition outline, scan links and queue depth
=============================================

These runs took both partitions from synthesis to their timing views
(``make final views``) five times, to bring each to its utilization
target, to cut the hold cells on the scan links and to set the queue
depth. Figures come from the stage logs (``summary`` lines) and from short
sessions on the saved databases that walked each flop's ``SI`` net back to
the flop that drives it.

Scan links and clock leaves
---------------------------

On the first layout of the day (run A below) the chains were still
stitched by location after global placement. Counting the links by
whether both flops hang on the same leaf of the clock tree showed where
the scan hold cells sit:

.. list-table::
   :header-rows: 1

   * - Partition
     - Links inside a leaf (with hold cells)
     - Links between leaves (with hold cells)
     - Hold cells on links
   * - ``dmc_channel``
     - 2,148 (0)
     - 3,711 (946)
     - 948
   * - ``dmc_port``
     - 12,470 (1)
     - 740 (533)
     - 541

No link inside a leaf needed a cell, so the chains are now stitched again
leaf by leaf once the tree is built (``restitch_scan_by_leaf``). The
channel then had 403 steps between leaves and 859 fewer cells after the
tree (run B). The port's 11,000 scan hold cells of earlier layouts did
not appear in run A: its chains, stitched in bands, already stayed on
leaves. Its hold cells (5,948 in run C) sit mostly on input nets that
fan out to four registers (1,738), on data inputs (1,347) and on scan
links between leaves (1,049); run E's seven chains step between leaves
757 times.

Outline and depth
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Depth, height
     - Channel
     - Port
   * - A
     - 52, 101.52 um
     - 106.272 um, 28,276 cells, 53.0%
     - 162.000 um, 39,252 cells, 46.2%
   * - B, leaf stitching
     - 52, 99.36 um
     - 107.568 um, 27,005 cells, 52.8%
     - 152.496 um, 38,807 cells, 49.9%
   * - C
     - 38, 90.72 um
     - 97.632 um, 20,421 cells, 52.0%
     - 167.184 um, 41,054 cells, 51.1%
   * - D
     - 36, 88.56 um
     - floorplan stopped: macro row zones of 14.8 um
     -
   * - E
     - 36, 88.56 um
     - 95.904 um, 19,672 cells, 52.7%
     - 175.392 um, 40,283 cells, 49.3%

Channel figures of E are from the ECO stage (``summary final``), the
others from routing. Run A grew 16.1% over the channel's scanned cell
area and 18.1% over the port's; runs B and C set the growth values that
the floorplan now uses (15.5% and 20.4%). In run D the channel's area at
53% gave 95.472 um, where the three logic zones of the macro row shrink
to 14.8 um once the macros move onto strap pairs: the channel is now never
narrower than the row's 95.904 um. Run C's port came out at 51.1% because
its aspect changed with the height.

Depth 32 would bring the strip nearest to 118,000 cells, but its channel
fills the macro row at 53% only about 82 um tall, and the strip would be
about 6.2:1. At depth 36 and 88.56 um (run E) the strip is 5.69:1 and,
with the top of ``top-layout-4``, 129,189 cells. The derivation is in
``doc/spec.rst`` (Partition sizing); the sweep in ``runs/synthesis.rst``.

Run E is the layout that ``top-layout-4`` and its flat timing were built
on. Its channel was closed against a PHY input budget of 450 ps, which
flat timing then raised to 550 ps, so the channel is built again.

.. image:: partitions-route-3-channel.png
   :width: 320

.. image:: partitions-route-3-port.png
   :width: 480

Not checked here: DRC and the sign-off timing of these layouts, which the
sign-off runs judge.
