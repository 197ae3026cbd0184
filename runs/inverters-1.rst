Inverters behind the flops
==========================

Release 1.0 holds 128,634 placed cells, of which 19,580 are inverters.
Every flop of the kit that has a scan twin drives only ``QN``, and
synthesis keeps each register in its true polarity (Tools, section
Synthesis), so an inverter stands behind most flops: 2,028 in each
channel, 1,796 in the port and 1,368 at the top of the synthesized
netlists. Two ways to leave them out were tried on the RTL of release
1.0: registers that hold their complement, and the inverting gates of
fractional drive, which the synthesis and layout lists bar. Neither is
kept. Complemented registers fail sign-off's RTL check, and the freed
gates give more cells after layout, not fewer. Every layout below was
made with 4 threads, and the router's DRC report of each was empty.

Where the inverters stand
-------------------------

An inverter behind a flop was counted by what it drives in the
synthesized netlists of release 1.0.

.. list-table::
   :header-rows: 1

   * - Level
     - Behind a flop
     - Only ports or register-file pins
     - Logic
     - Only data pins of registers
   * - ``dmc_channel``
     - 2,028
     - 605
     - 1,340
     - 83
   * - ``dmc_port``
     - 1,796
     - 1,269
     - 493
     - 34
   * - ``dmc_top``
     - 1,368
     - 1,305
     - 45
     - 18

Where a register drives a port or a register file there is no gate to
take the inversion, so 4,994 of the 11,276 inverters stay as long as
registers hold their true value. At the top they are the sized link
drivers behind the station registers. The inverters that logic reads
stand mostly before AO32, AO21, AO332 and AO221 gates, whose inverting
forms the kit has only at fractional drive (AOI32xp33, AOI332xp33 and
so on). Of the x1 inverting gates that the bar leaves, each is larger
than the plain gate, and one inverter often serves several readers (the
``QN`` net is read directly too in 1,330 of the channel's 2,028 cases).

The 1,469 inverters of the port that an inverter drives are not from
synthesis. In 1,448 of them one or both inverters were put in by the
repair inside timing-driven global placement, which added 2,333
inverters and 3,002 buffers to the port, spread over 2,468 nets, and 364
inverters and 720 buffers to the channel. Only 21 such pairs come from
synthesis. Run inverters-2 lays the partitions out without that repair.

Registers in the complement
---------------------------

With the rule of true polarity removed alone, the channel's netlist was
the same byte for byte: the setting that keeps every register under its
RTL name also keeps its polarity. Only with both settings removed did
synthesis choose polarities, by timing: 543 of the 4,418 flops held the
complement, three registers were merged with others, and the count grew
by 124 cells (inverters 2,935 against 2,891). The equivalence checker
proved the placed channel equal to the RTL (``make equiv``, exit 0).

The channel was laid out from that netlist and checked with
``signoff run --only equiv,rtl,structure``. The equivalence check, which
compares the layout with that synthesized netlist, passed, but the RTL
check did not pair the complemented registers:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 63 s
   FAIL  rtl          3 of 6 items passed, 656 s
           fail outputs: 8 of 346 outputs differ from the RTL: phy_cke, phy_cs_n, phy_ba[0], phy_ba[1], xb_rsp_beat[0] and 3 more
           fail registers: 3118 of 4120 registers' next states differ from the RTL: ready_q, req_credit_q, u_command.act_q, u_command.addr_q[0], u_command.addr_q[10] and 3113 more
           fail macros: 66 of 724 macro inputs differ from the RTL: u_write_buffer.u_wbuf_lo.u_macro/raddr_in[0], ...
           note: 45 registers of the RTL have no partner: u_read_buffer.expected_q[0], u_read_buffer.u_rbuf_hi.waddr[4], ...

The check compares next states register by register, so each register
that reads a complemented one differs too. The routed channel had 19,674
cells against 19,727, with 275 more inverters and fewer buffers and hold
cells. The scan-shift bench passed on it (with the port and top of
release 1.0): the chains' polarity comes from tracing the netlist, not
from the register record. The hand-off was not run on it, since no top
was laid out around it.

Inverting gates of fractional drive
-----------------------------------

The synthesis list was cut to the scan flops, ``DFFHQx4`` and the delay
cells ``HB*``, which stay for hold repair. The layout's list was cut the
same way, and in further channel layouts it barred all fractional cells
(as before), only ``INVxp*``, or, together with synthesis, the sizes
``xp33``, ``xp25`` and ``xp2``.

Synthesis put inverting gates where an AO or OA gate and an inverter
had stood, and took 822 of the channel's inverters and 492 of the
port's, for 5 to 6% less area, but it built the logic of many more, smaller gates (678
NAND2xp33 and 761 NOR2xp33 in the channel). Global placement's repair
then buffered the weaker gates with inverter pairs: 1,257 inverters in
the channel against 364, and 5,444 in the port against 2,333. With the
layout still barring the fractional cells, it put in 1,082 inverters of
x1 and larger instead. The port's outline shrank from 175.392 to 165.888
um, and its setup slack in the stage log fell from 68 to 36 ps.

Synthesized, from ``counts.tsv`` (the estimate's slack is synthesis's own
figure of the layout):

.. list-table::
   :header-rows: 1

   * - Level, netlist
     - Logic
     - Buffers
     - Inverters
     - All cells
     - Area (um2)
     - Estimate's slack (ps)
   * - channel, release 1.0
     - 8,055
     - 106
     - 2,891
     - 15,627
     - 3,698.7
     - 24
   * - channel, complement allowed
     - 8,087
     - 157
     - 2,935
     - 15,751
     - 3,703.2
     - 3
   * - channel, gates freed
     - 9,249
     - 132
     - 2,069
     - 16,025
     - 3,499.4
     - 6
   * - channel, gates freed but xp33, xp25, xp2
     - 9,110
     - 133
     - 2,456
     - 16,274
     - 3,530.0
     - 13
   * - port, release 1.0
     - 10,352
     - 464
     - 3,543
     - 27,757
     - 5,474.6
     - 0
   * - port, gates freed
     - 11,675
     - 602
     - 3,051
     - 28,726
     - 5,127.3
     - 1

Routed, from each ``final.def`` without fill, tap and decap cells, with
slack and hold from the finish stage's log. The top with the gates freed was
laid out on the partitions of that row, in a strip of 599.184 x 106.920
um against 608.688 x 106.920 um:

.. list-table::
   :header-rows: 1

   * - Level, layout
     - Flops
     - Logic
     - Clock gates
     - Buffers
     - Inverters
     - HB
     - Ties
     - All
     - Slack / hold (ps)
   * - channel, release 1.0
     - 4,418
     - 8,055
     - 150
     - 1,738
     - 3,156
     - 1,841
     - 369
     - 19,727
     - 147.6 / 11.1
   * - channel, complement allowed
     - 4,415
     - 8,087
     - 150
     - 1,549
     - 3,431
     - 1,673
     - 369
     - 19,674
     - 175.1 / 10.9
   * - channel, gates freed in both lists
     - 4,418
     - 9,249
     - 150
     - 1,715
     - 3,224
     - 1,784
     - 369
     - 20,909
     - 140.9 / 10.4
   * - channel, gates freed, layout bars all
     - 4,418
     - 9,249
     - 150
     - 1,706
     - 3,045
     - 1,898
     - 369
     - 20,835
     - 176.2 / 10.1
   * - channel, gates freed, layout bars ``INVxp*``
     - 4,418
     - 9,249
     - 150
     - 1,802
     - 3,065
     - 1,692
     - 369
     - 20,745
     - 186.2 / 10.2
   * - channel, xp33, xp25 and xp2 barred in both
     - 4,418
     - 9,110
     - 150
     - 1,499
     - 3,035
     - 1,927
     - 369
     - 20,508
     - 176.4 / 9.8
   * - port, release 1.0
     - 13,217
     - 10,352
     - 180
     - 6,420
     - 5,585
     - 4,529
     - 0
     - 40,283
     - 68.2 / 11.5
   * - port, gates freed in both lists
     - 13,217
     - 11,675
     - 180
     - 7,548
     - 8,301
     - 4,262
     - 0
     - 45,183
     - 36.0 / 12.2
   * - top, release 1.0
     - 1,371
     - 12
     - 0
     - 4,903
     - 1,371
     - 1,765
     - 21
     - 9,443
     - 77.5 / 8.1
   * - top, gates freed in both lists
     - 1,371
     - 12
     - 0
     - 4,665
     - 1,369
     - 2,148
     - 21
     - 9,586
     - 69.8 / 4.2

The run table lists these layouts in the order of this table, the
complemented channel first.

With the gates freed in both lists, ``signoff run --only
slack,electrical`` passed on every level, with less setup slack at the
port and less hold slack at the top (timed on the partitions' views):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slack, release 1.0
     - Setup slack, gates freed
     - Hold slack, release 1.0
     - Hold slack, gates freed
   * - ``dmc_channel``
     - 0.147 ns
     - 0.144 ns
     - 0.011 ns
     - 0.010 ns
   * - ``dmc_port``
     - 0.082 ns
     - 0.043 ns
     - 0.011 ns
     - 0.012 ns
   * - ``dmc_top``
     - 0.068 ns
     - 0.062 ns
     - 0.006 ns
     - 0.003 ns

On that build the equivalence checker proved the placed channel equal to
the RTL (``make equiv``, exit 0), and the scan-shift bench passed on all
three levels.

Not run
-------

No DRC deck, LVS or whole sign-off ran on these layouts, and the
hand-off was not built. The complemented channel was not laid out in a
port and top of its own. Both changes were taken back, so the synthesis
and layout lists bar the fractional cells as in release 1.0, and the
comments there name this run.
