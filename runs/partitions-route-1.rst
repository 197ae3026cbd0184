Partitions from placement to GDS
================================

This run took both partitions from the placed databases of
``partitions-place-2`` through the clock tree, routing, stream and the
timing views that the top reads (``make final views``). Each stage runs in
the router with the slow and fast libraries loaded, so that setup is
repaired at SS and hold at SS and FF. The final stage times the extracted
layout at all three corners. The figures below are those of the layouts
that ``signoff-channel-2`` and ``signoff-port-2`` judge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - ``dmc_channel``
     - ``dmc_port``
   * - Clock tree
     - Cells
     - 26,886
     - 45,979
   * -
     - Utilization
     - 49.2%
     - 50.0%
   * -
     - WNS / TNS, hold WNS (ps, estimated)
     - 83.7 / 0, 9.4
     - 65.6 / 0, 8.4
   * -
     - core_clk latency and tree skew at SS (ps)
     - 256 to 271, 14.6
     - 285 to 308, 22.7
   * -
     - Hold cells after the tree
     - 1,855
     - 11,324
   * - Global route
     - Gcell edges short of tracks
     - 0 (541 over the 25 % derated capacity)
     - 0 (564 over the 25 % derated capacity)
   * -
     - WNS / TNS, hold WNS (ps, after repair)
     - 106.2 / 0, 10.0
     - 84.7 / 0, 10.0
   * - Detailed route
     - Router violations
     - 0
     - 0
   * -
     - Signal wire, vias
     - 252,003 um, 322,498
     - 425,932 um, 523,496
   * - Final (extracted)
     - Cells without fill
     - 28,216
     - 48,841
   * -
     - Utilization
     - 50.1%
     - 51.0%
   * -
     - WNS / TNS, hold WNS (ps, worst corner)
     - 120.6 / 0, 11.2
     - 85.6 / 0, 10.2

Routing
-------

The first detailed route of the channel did not close. It ended with 419
violations, and all but a few lay in the pin column of
``u_write_buffer.u_wbuf_lo`` (mirrored, pins at x = 34.43 um) and at the
north-west corner of ``u_wbuf_hi``::

   Violations left: 107 Lef58SpacingEndOfLine on M4, 105 Metal Spacing on M4,
   61 Lef58EolKeepOut on M4, 53 Corner Spacing on M4, ...
   35 at ( 50.51 33.16 ) - ( 51.79 34.41 ): more nets than tracks
   19 at ( 34.38 1.49 ) - ( 34.41 2.81 ): pins or wires hemmed in by obstructions or supply wires

The 128x64 register file's signal pins are 24 nm squares on the macro edge,
and its M4 supply stripes end 24 nm from them. Mirrored at this x, an M5
track crosses every pin, and the router landed V4 on the pins, whose
enclosure then broke corner and end-of-line spacing to the stripes. The
other macros have no M5 track inside their pins and were accessed on M4
alone. A 0.1 um M5 obstruction over each register file's pin column keeps
the access on M4. It is placed before global routing and removed once the
nets are routed. The channel then routed with no violation, and so did the
port, which has no macro.

Register file clocks
--------------------

The register files' ``rclk`` and ``wclk`` pins are taken off the clock
before the tree is built. The first attempt connected them to the leaf net
whose driver was nearest. That put ``u_queue_payload`` on a leaf behind a
clock gate, which would have gated the queue payload, so a leaf now
qualifies only if it reaches the root through buffers. It also loaded five
leaves with 50 fF of macro clock pins each, and ``signoff-channel-1``
found 89 register clock pins on those leaves over the 60 ps clock slew
limit at TT (worst 85.9 ps). Each register file now gets a BUFx8 of its
own beside the nearest ungated leaf buffer, fed from that buffer's input,
so it is clocked at the same depth as the leaf's registers.

Hold
----

Hold repair after the tree added 1,855 cells in the channel and 11,324 in
the port. Before it, 14,528 of the port's endpoints missed hold, nearly all
of them scan inputs on the chains' direct links (QN to SI). The inputs come
next, because their minimum delay of zero is counted from the mean clock
arrival while the capturing register sees the late derate (worst -48.1 ps
at ``scan_in[0]``). The delay cells HB1xp67 and HB2xp67 are freed for hold
repair alone.

After the first detailed route the layout is extracted, and the extraction
reaches the timer through ``write_spef`` and ``read_spef`` (without them
the timer kept the estimate, or no wires at all). Hold is repaired again
there at a margin of 8 ps (584 cells in the channel, 839 in the port), and
the nets are routed once more before the database and DEF are written.

Scan enable and port buffers
----------------------------

``signoff-port-1`` found 238 scan enable pins over the 200 ps slew limit at
SS (worst 0.292 ns). The constraints hold ``scan_en`` by case analysis,
which hides its net from repair. The clock tree stage now lifts the case
for one ``repair_design`` with a 30 % slew margin, and the routed repair
does it again on the extracted wires.

``signoff-channel-1`` found ten ``ring_in_data`` inputs with no buffer
between port and logic. Setup repair after the tree had rebuilt 109 cones
and removed 375 buffers, and took the port buffers with them. Setup repair
now runs with ``-skip_pin_swap -skip_buffer_removal``, which the slack
allows (global-route WNS before repair 9.0 ps in the channel, 106.2 ps
after).

Open
----

- The views and abstracts are written from the routed layouts
  (``dmc_channel.lef``, ``dmc_channel_slow.lib`` and so on). The top has
  not been run on them.
- The port carries 11,000 hold cells on its scan chains. Ordering the
  chains by the clock tree's leaf clusters would share leaf buffers between
  neighbours and should save most of them.
- The channel's static drop (``signoff-channel-1``, 2.1 % against 0.5 %)
  needs a denser partition grid over the register files, which is set in
  the floorplan.

The pictures show the placement density of the routed DEFs.

.. image:: partitions-route-1-channel.png

.. image:: partitions-route-1-port.png
