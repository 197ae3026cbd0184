Top placement and the link buffers
==================================

The top was placed on the abstracts of ``partitions-place-1`` (earlier
versions of them for top-place-1 to top-place-5) by ``make place-dmc_top``
and globally routed by ``make route-dmc_top``. The top's own cells are the
four link stations (339 registers and 339 polarity inverters each), the
reset pipeline and the ring return. Stations 0 to 2 are held in the gaps
west of their channels and station 3 in the spine, by placement regions.

First placement
---------------

top-place-1 missed by 1.28 ns. The worst path went from a station in the
gap west of ``u_ch1`` through 30 buffers to ``u_port``, by way of the east
margin::

   g_link[1].u_to_port.q[134]   293, 22
   _04704_ (its inverter)       643, 91
   load_slew27894               88, 116   -> u_port/xb1_rsp_data[119]

Three causes were found and mended one at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Buffers added
     - WNS (ps)
     - TNS (ps)
   * - top-place-1
     - timing-driven placement, average wire values
     - 12,966
     - -1282.6
     - -315,048
   * - top-place-2
     - the inverter behind each station register joins its region
     - 5,497
     - -533.2
     - -14,042
   * - top-place-3
     - wires estimated on M6, where the links run
     - 4,365
     - -404.3
     - -3,735
   * - top-place-4
     - placement by wire length, repair with a 130 um wire limit
     - 4,543
     - 174.6
     - 0

Timing-driven placement of the top added its own buffers and could put
them only in the margins, so each link wandered from margin to margin.
Placement by wire length, followed by repair, keeps every buffer on its
net's own path.

Partition outputs
-----------------

The first global route (top-place-4) overflowed by 16,250 tracks, 8,137
of them vertical over ``u_ch0``. Those wires joined repair buffers that
had been packed into the north margin and the spine: 563 of the nets with
more than 20 um of M7 over ``u_ch0`` ran from one such buffer to another.
They were there because the partitions drove their link outputs with
INVx1 (600 ps of slew into 45 fF at ``u_port/xb2_wdata[7]``), since the
constraints load every output with 5 fF. Port buffers alone
(top-place-5) did not help, because timing-driven placement in the
partition sized them down again. The partitions are now repaired against
the wire to the farthest station:

.. list-table::
   :header-rows: 1

   * - Run
     - Partition outputs
     - Slew violations before repair
     - Overflow (tracks)
     - Die above 100%
   * - top-place-4
     - sized for 5 fF
     - 1,530
     - 16,250
     - 3.4%
   * - top-place-5
     - plus a BUFx4 on every output
     - 1,477
     - 23,846
     - 4.5%
   * - top-place-6
     - repaired for 45 fF (port) and 20 fF (channel)
     - 1,172
     - 7,160
     - 1.1%

What top-place-6 still left is taken up in ``top-route.rst``.

Not checked
-----------

No clock tree, hold repair or detailed routing was run at the top. The
partitions enter as placed abstracts on ideal clocks, so the top's slack
leaves out their clock latency and every path inside them.
