Top: repair against the wires and skew that sign-off reads
==========================================================

Two layouts of the top and four short sessions on their saved databases
decided how the top is repaired. The first layout used the partitions of
run B of ``runs/partitions-route-3.rst``, the second those of run E.

Noise cures and repeater spacing
--------------------------------

The spacing of repeaters on the links is now derived from M6 and M7
(about 12 ohm and 0.16 fF a micron) and a BUFx4: 160 um, where the flow
had 130 um. On one placement, repair at global route still inserted 6,510
buffers on 5,482 nets with that spacing, because the router also cures
nets into or over hardened blocks against their neighbours' switching
(RSZ-9972 named 3,130 of them). With those cures turned off by a hook in
``tools/hooks``, the same step inserted 1,055.

Hold on extracted routes
------------------------

Hold repair was taken out of the clock tree stage and global route and
left to the extracted routes. On the first layout that repair then found
693 ends, worst -41.5 ps, and stopped at the buffer cap after 4,346 cells
(RSZ-0060). A session on its routed database counted the misses at FF
before repair: the stations that capture channel outputs (136 ends, to
-18.3 ps), the PHY outputs (190), and at SS the ring inputs of ``u_ring``
(48, to -31.4 ps), whose registers the tree clocks 53 ps after the mean
of the ring registers.

The channels' outputs miss and their inputs have room because the tree
balances the top's registers against a partition's latest insertion
delay. A buffer before each channel's clock pin moves that window:

.. list-table:: Sessions on the routed database, extracted
   :header-rows: 1

   * - Session
     - Misses at FF
     - TNS at FF (ps)
   * - as routed
     - 400
     - -2,907
   * - one BUFx4 before each channel's clock pin
     - 79
     - -816
   * - two BUFx4 (global-route estimates)
     - 638
     - -7,199 (against -21,967)

The route stage now adds such buffers one at a time, at every
partition's clock pin, while that raises the lesser of its inputs' and
outputs' worst hold slack over both corners (``center_hold_window``).
For the channels one buffer each took outputs from -18.3 to -5.1 ps and
inputs from 22.4 to 7.6 ps (``u_ch0``). A first try that put two buffers
before every partition's pin at the clock tree stage made FF worse (966
misses at global route against 771), because the port partition's inputs
had no room.

The second layout, with the windows centred and a hold margin of 5 ps,
routed to 7,948 cells, then the ECO stage buffered 2,253 ports (sign-off
wants a buffer at every port) and ended at 10,201. Hold repair still put
2,535 cells in, about one on every station register and port: at 5 ps the
margin pads every end that meets hold narrowly, and the partitions'
budgets put most boundary paths near zero. On that database repair alone
inserted 2,065 cells at a margin of 5 ps, 1,481 at 2 ps and 1,643 at 0 ps.
The margin is now 2 ps, and the port buffers go in at placement so that
hold repair counts them (``top-layout-4``).

Not signed off. Run by hand on ``build/pnr/dmc_top``: the clock tree and
route stages, and the four sessions named above.
