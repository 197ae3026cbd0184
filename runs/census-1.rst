Cell census of release 1.0
==========================

Release 1.0's layouts at commit 6ffe97e hold 128,634 cells as placed in the
strip (four channels, the port and the top), against the specification's
about 118,000. This record sorts them by class, finds where each class sits
and what put it there, and names the fix that each cause points to. Fill,
decap and tap cells are left out everywhere.

The counts come from the routed DEF of each level and the synthesized
netlists, read by ``scripts/census.py``. Clock arrivals and hold slacks come
from the router's timer on each level's ``final.odb`` with ``final.spef``,
with the flow's corner set-up (``scripts/census_clock.tcl``), at FF in
``func``, at SS in ``func`` and at FF in ``shift``. The top reads the
partitions' timing views, as its own flow does. Trials were run from the
release floorplans and from the release RTL (below). ``make census`` with
``CENSUS_PNR_DIR`` and ``CENSUS_SYN_DIR`` pointed at the release layouts
repeats all of it.

.. list-table:: Cells by class as routed, with synthesis in parentheses
   :header-rows: 1

   * - Class
     - ``dmc_channel`` (each)
     - ``dmc_port``
     - ``dmc_top``
     - Strip
   * - flops
     - 4,418 (4,418)
     - 13,217 (13,217)
     - 1,371 (1,371)
     - 32,260
   * - logic
     - 8,055 (8,055)
     - 10,352 (10,352)
     - 12 (12)
     - 42,584
   * - clock gates
     - 150 (150)
     - 180 (180)
     - 0
     - 780
   * - buffers
     - 1,738 (106)
     - 6,420 (464)
     - 4,903 (15)
     - 18,275
   * - inverters
     - 3,156 (2,891)
     - 5,585 (3,543)
     - 1,371 (1,371)
     - 19,580
   * - hold cells (HB1, HB2)
     - 1,841 (0)
     - 4,529 (0)
     - 1,765 (0)
     - 13,658
   * - ties
     - 369 (2)
     - 0 (1)
     - 21 (2)
     - 1,497

Here the flops include the four plain synchronizer flops of each partition,
which the earlier count put under logic. Flops, logic and clock gates leave
synthesis unchanged. The strip gains about 35,600 cells after synthesis, all
of them buffers, inverters, hold cells and ties made by the layout, while
the inverters behind the registers come from synthesis itself.

Inverters
---------

Every flop of the kit that the flow uses is QN-only (DFFHQN at synthesis,
SDFH after the scan swap), and the synthesis script keeps every register and
its RTL polarity for the equivalence and RTL checks. A register whose true
value is read therefore needs an inverter on QN, unless each reader can take
the complement. These inverters are made in synthesis and survive layout
almost one for one.

.. list-table:: Inverters on a register's QN, synthesized and routed, and what the routed ones feed through repeaters
   :header-rows: 1

   * - Level
     - Synthesis
     - Routed
     - A pin (port, partition, register file)
     - Logic only
     - Register D only
     - Logic and D
   * - ``dmc_channel``
     - 2,021
     - 2,012
     - 546
     - 1,299
     - 72
     - 5
   * - ``dmc_port``
     - 1,794
     - 1,670
     - 948
     - 423
     - 30
     - 23
   * - ``dmc_top``
     - 1,368
     - 1,323
     - 1,309
     - 0
     - 11
     - 3

The strip holds 11,041 of them. The 4,441 that feed a pin have no logic
between the register and the pin, so there is nothing to fold the inversion
into on the output side, and folding it into the D side would make the
register hold its complement, which the polarity rule forbids. They are the
top's stations (``g_link[*].u_to_channel.q`` 654, ``u_to_port.q`` 554, the
ring 93), the port's link and host outputs (``xb_wdata`` 418,
``host_rsp_data`` 352, ``xb_req`` 85, ``ring_out_data`` 47) and, in each
channel, ``u_command.wrdata_q`` (128, PHY), ``u_read_buffer.capture_q`` and
``u_write_buffer.wdata_q`` (248, register file data) and ``xb_rsp_data`` and
``ring_out_data`` (101, links). The 5,619 that feed logic only are read by
AO and OA gates, for example the channel's age matrix
(``u_queue.u_age...before_q``, 463 a channel), which reads both polarities,
and the queue's row, bank and run fields.

Synthesis also puts an inverter after a non-inverting gate where the
inverting twin would do: 802 in the channel and 1,717 in the port at
synthesis. Where the gate drives nothing else (308 a channel, 1,308 in the
port), the smallest twin is in every case an xp size that the dont-use list
bars (``*xp*_ASAP7*``), and it is smaller than the pair. The largest groups
are OA331 and INV in the port (670, twin OAI331xp33, 0.131 um2 against 0.190
um2) and AND3 and INV (464, twin NAND3xp33, 0.073 um2, where the allowed
NAND3x1 at 0.160 um2 is larger than the pair at 0.131 um2).

Lifting the bar is no fix, though. Synthesis of the release RTL with the
inverting xp gates allowed (INV, BUF, HB and the other xp cells still
barred) gave:

.. list-table:: Synthesis with the inverting xp gates allowed (slack is the synthesizer's SS estimate)
   :header-rows: 1

   * - Level
     - Dont-use
     - Cells
     - Logic
     - Inverters
     - Area (um2)
     - Worst slack (ps)
   * - ``dmc_channel``
     - release
     - 15,627
     - 8,055
     - 2,891
     - 3,698.7
     - −33.6
   * - ``dmc_channel``
     - xp inverting gates allowed
     - 16,867
     - 9,507
     - 2,656
     - 3,501.1
     - −383.9
   * - ``dmc_port``
     - release
     - 27,757
     - 10,352
     - 3,543
     - 5,474.6
     - −24.4
   * - ``dmc_port``
     - xp inverting gates allowed
     - 29,225
     - 12,317
     - 2,871
     - 5,165.3
     - −301.1

Synthesis spends the smaller cells on area (5,472 OAI22xp33 in the port), so
the count rises by 1,240 and 1,468 cells, and the weak xp cells cost about
300 ps at SS. The QN inverters stay.

The port's 1,469 inverters driven by an inverter are no synthesis pairs
(there are 16 at synthesis). They are repeaters built from inverter pairs by
the placer's own repair (names ``rebuffer*``), mostly on the nets of the
port's output registers. Of them, 637 follow another repair inverter behind
an ``SDFH`` and 427 follow a QN inverter. That repair made 2,333 inverters
in the port and 364 in each channel (see the port's buffers).

Fixes. The pin-bound QN inverters go if each link leg and chip pin takes the
polarity that the register's QN gives. The sending partition then drives the
complement on a link (its register's QN drives the pin), the station
registers that and drives the next leg from QN in true polarity, and the
top's chip-pin port buffers become inverters. That is an RTL and interface
change in ``top_station`` and the partitions' link outputs, which the
equivalence and RTL checks follow since every register keeps its value. It
recovers about 3,170 cells (top 1,309, port 948, 229 a channel). The 992
that feed the register files' data would need the register files to hold the
complement, and the logic-only ones would need the readers rewritten, both
unmeasured. A swap of the 2,541 sole-load gate and inverter pairs to their
xp twins after synthesis would recover that many cells, but the twins' drive
at SS is untried. The repair-made inverters go with the placer's repair
(next section).

The port's buffers
------------------

The port has 6,420 buffers as routed. Synthesis left 464, and none of them
survives, because the placer's timing-driven repair takes them out and
builds its own trees. The place stage's log shows it (``GPL-0107
Timing-driven: repair_design delta area: 380.028 um^2 (+5.74%)`` and
``123.420 um^2 (+1.76%)``), and the placed DEF already holds 3,002
``rebuffer`` buffers and 2,333 ``rebuffer`` inverters, which no later stage
changes.

.. list-table:: The port's buffers as routed, by the name of what made them
   :header-rows: 1

   * - Made by
     - Count
     - Stage
   * - placer's repair (``rebuffer*``)
     - 3,002
     - place
   * - clock tree (``clkbuf*``)
     - 924
     - clock tree
   * - port buffers (``input*``, ``output*``)
     - 1,248
     - place
   * - ECO port buffers (``eco_output_buffer*``, ``eco_input_buffer*``)
     - 446
     - ECO
   * - slew repair (``load_slew*``)
     - 519
     - place, clock tree, route
   * - hold repair, as buffers (``hold*``)
     - 274
     - clock tree, route
   * - scan outputs
     - 7
     - place

The port buffers were placed twice. ``buffer_ports`` put 1,273 BUFx4 on the
outputs and 1,284 BUFx2 on the inputs. The placer's repair took 771 of the
output buffers into its trees, hold repair turned 513 input buffers into HB
cells, and the ECO then put 425 new buffers at output pins whose own buffer
no longer stood there.

.. list-table:: The port's repair buffers and inverters by the source of their net (clock tree, synthesis and HB cells left out)
   :header-rows: 1

   * - Source
     - Cells
     - Nets
     - Per net
     - Largest fanout
     - Farthest load (um, mean)
   * - registers ``g_host_response[*].u_response.host_rsp_data``
     - 1,842
     - 512
     - 3.6
     - 2
     - 123
   * - registers ``g_egress[*].u_egress.xb_wdata``
     - 1,349
     - 512
     - 2.6
     - 2
     - 66
   * - inputs ``hostN_wdata``
     - 1,251
     - 512
     - 2.4
     - 16
     - 71
   * - registers ``g_ingress[*].u_ingress.u_wdata.read_slot`` (read select)
     - 648
     - 64
     - 10.1
     - 224
     - 62
   * - input ``scan_en``
     - 489
     - 1
     - 489
     - 13,393
     - 220
   * - AND3 and AO221 gates
     - 541
     - 406
     - 1.3
     - 10
     - 72 to 124
   * - inputs ``xbN_rsp_data``
     - 305
     - 217
     - 1.4
     - 4
     - 41
   * - registers ``g_egress[*].u_egress.xb_req``
     - 247
     - 136
     - 1.8
     - 2
     - 33
   * - registers ``u_config.u_node.ring_out_data``, input ``ring_in_data``
     - 238
     - 96
     - 2.5
     - 4
     - 104 to 147
   * - register ``core_reset``
     - 56
     - 1
     - 56
     - 644
     - 185

Fanout repair (``set_max_fanout 32``) explains the read select, ``scan_en``
and the reset, about 1,200 cells, which any build needs in some form. Most
of the rest sits on two-pin nets from a register to a pin. Fanout is not
the reason there, since these wires cross the partition, and the storage and
the registers that read it out lie far from the pins they serve.

.. list-table:: The port's storage, read registers and pins (um, as the 10th percentile, median and 90th, in a die of 175.4 x 88.6)
   :header-rows: 1

   * - Group
     - Count
     - x
     - y
   * - write data storage ``g_ingress[*].u_ingress.u_wdata.g_entry[*].value``
     - 8,192
     - 20, 61, 102
     - 21, 55, 82
   * - its read select ``read_slot``
     - 64
     - 52, 57, 73
     - 24, 53, 79
   * - link write registers ``g_egress[*].u_egress.xb_wdata``
     - 512
     - 59, 104, 123
     - 25, 35, 55
   * - response storage ``g_response[*].u_buffer.u_buffer.g_entry[*].value``
     - 2,208
     - 123, 142, 158
     - 7, 38, 67
   * - host response registers ``host_rsp_data``
     - 512
     - 107, 118, 129
     - 18, 39, 65
   * - pins ``hostN_wdata``, ``hostN_rsp_data``
     - 1,024
     - 0 (west edge)
     - 8 to 82
   * - pins ``xbN_wdata``
     - 512
     - 57, 175, 175 (south and east edges)
     - 0 to 70

.. figure:: census-1-port.png

   The port as routed, drawn by ``scripts/census_picture.py`` from the
   release DEF: write data storage light blue, response storage light
   green, read select dark blue, ``xb_wdata`` registers orange,
   ``host_rsp_data`` registers red, the repair buffers and inverters on
   those registers' nets black, and their pins as bars of the same colour
   on the edges.

The host response registers sit beside the response storage, whose read mux
pulls them east, and their pins are on the west edge 123 um away, across the
write data storage. Each of those 512 nets carries the QN inverter, about
two repair cells and a port buffer, either the place stage's (282 kept) or
one that the ECO put at the pin (246). The write direction crosses the other way, as the
host write data enter on the west edge and fan out to 16 entries spread over
70 um.

A trial from the release floorplan ran the place stage's global placement
and its ``repair_design`` again, once as released and once with the placer's
repair off (``-keep_resize_below_overflow 0``), on ideal clocks.

.. list-table:: Global placement and repair_design from the release floorplans
   :header-rows: 1

   * - Level
     - Placer's repair
     - Buffers
     - Inverters
     - Sum
     - HPWL (um)
     - WNS (ps)
   * - ``dmc_channel``
     - on (as released)
     - 1,326
     - 3,156
     - 4,482
     - 135,808
     - 169.2
   * - ``dmc_channel``
     - off
     - 1,527
     - 2,891
     - 4,418
     - 136,009
     - 78.4
   * - ``dmc_port``
     - on (as released)
     - 4,905
     - 5,585
     - 10,490
     - 337,071
     - 124.6
   * - ``dmc_port``
     - off
     - 5,302
     - 3,543
     - 8,845
     - 326,561
     - 81.4

Without the placer's repair, ``repair_design`` alone fixed 767 slew and 166
fanout violations in the port with 2,281 buffers, kept the synthesis buffers
and all 1,273 output buffers, and left 1,645 fewer buffers and inverters (64
fewer in a channel) with setup still met. So in the port the placer's repair
buys setup slack that the stage does not need (81.4 ps are left without it)
and builds its trees from inverter pairs. The fix is to turn it off in the
place stage and leave setup to the clock-tree stage's ``repair_timing``.
Whether the routed port keeps that saving, and how many ECO port buffers it
then needs, is unchecked. A placement region that holds ``u_response`` and
the host response registers against the west edge would shorten 512 nets of
about 120 um, but moves the crossing to the read mux, and was not tried.

Hold cells
----------

Hold repair puts HB1 and HB2 cells at the clock-tree stage on placement
estimates, at global route and on the extracted routes, at SS and FF with 10
ps of margin in the partitions and 2 ps on the top's routed layout. The
tables give each group's early clock arrivals at FF (launch and capture,
mean), the hold slack now at the first end pin at FF, and the worst of FF,
SS and FF in ``shift``. The last column estimates the cells that their ends
could spare. It counts, for each chain, the worst slack over its ends above
10 ps at 20 ps a cell (HB1 gives 10 to 27 ps at FF, HB2 18 to 39 ps).

.. list-table:: dmc_channel hold cells by path
   :header-rows: 1

   * - Path
     - Cells
     - End pins
     - Launch (ps)
     - Capture (ps)
     - Slack FF (ps)
     - Removable (estimate)
   * - register file ``wdata_in``
     - 817
     - 239
     - 130.3
     - 147.2
     - 46.6
     - 291
   * - register file ``waddr_in``, ``raddr_in``, ``wen_in``, ``ren_in``
     - 109
     - 66
     - 132
     - 147
     - 42 to 45
     - 60
   * - input ``xb_wdata``
     - 398
     - 128
     - 128.4 (port)
     - 129.3
     - 25.9
     - 18
   * - input ``phy_rddata``
     - 268
     - 120
     - 128.4 (port)
     - 130.4
     - 34.0
     - 93
   * - input ``xb_req``
     - 77
     - 34
     - 128.4 (port)
     - 132.7
     - 30.0
     - 11
   * - inputs ``ring_in_data``, ``scan_in``, resets, ``phy_rddata_valid``
     - 22
     - 20
     - 
     - 
     - 17 to 102
     - 4
   * - scan links (SI)
     - 116
     - 97
     - 129.4
     - 130.3
     - 25.0
     - 6
   * - other register and gate paths
     - 34
     - 
     - 
     - 
     - 
     - 12

.. list-table:: dmc_port hold cells by path
   :header-rows: 1

   * - Path
     - Cells
     - End pins
     - Launch (ps)
     - Capture (ps)
     - Slack FF (ps)
     - Removable (estimate)
   * - input ``xbN_rsp_data``
     - 1,850
     - 2,048
     - 170.7 (port)
     - 168.9
     - 37.2
     - 584
   * - input ``hostN_wdata``
     - 1,127
     - 4,391
     - 170.7 (port)
     - 172.8
     - 28.7
     - 231
   * - input ``hostN_req``
     - 428
     - 136
     - 170.7 (port)
     - 166.0
     - 24.8
     - 12
   * - inputs ``xbN_rsp_tag``, ``_beat``, ``_port``, ``_valid``
     - 183
     - 261
     - 170.7 (port)
     - 169
     - 36 to 38
     - 52
   * - inputs ``scan_in``, ``ring_*``, resets, valids
     - 34
     - 21
     - 
     - 
     - 22 to 27
     - 2
   * - scan links (SI)
     - 845
     - 609
     - 170.6
     - 171.2
     - 24.8
     - 41
   * - other register and gate paths
     - 62
     - 
     - 
     - 
     - 
     - 22

.. list-table:: dmc_top hold cells by path
   :header-rows: 1

   * - Path
     - Cells
     - End pins
     - Capture (ps)
     - Slack FF (ps)
     - Removable (estimate)
   * - partition output to station D (links)
     - 1,222
     - 535
     - 295.6
     - 59.8
     - 1,008
   * - partition output to chip output (PHY)
     - 441
     - 217
     - 
     - 58.1
     - 433
   * - input ``ring_in_data``
     - 59
     - 44
     - 250.5
     - 13.5
     - 0
   * - input ``scan_in`` (repaired in ``shift``)
     - 35
     - 8
     - 288.8
     - 29.2 (shift)
     - 4
   * - others
     - 8
     - 
     - 
     - 
     - 0

Four causes stand out. The first is the partition inputs. Every one has a
minimum external delay of 0 ps at the mean clock arrival (the
specification's "Timing budgets"), so a path from an input buffer to a
register clocked a few ps after the mean, or behind a clock gate, needs the
whole hold time, uncertainty and margin from hold cells. That is 765 cells a
channel and 3,622 in the port. A path from ``host0_wdata[5]`` at FF shows
it:

::

                          0.0  170.7 v input external delay
       1    0.5    6.3   10.6  181.9 v input120/Y (HB1xp67_ASAP7_75t_L)
       1    0.3    5.3    9.9  191.8 v hold14024/Y (HB1xp67_ASAP7_75t_L)
       1    0.5    6.6   10.4  202.2 v hold14223/Y (HB1xp67_ASAP7_75t_L)
      16   18.9   52.1   19.9  222.2 v rebuffer7037/Y (BUFx2_ASAP7_75t_L)
                  69.2   15.2  237.4 v g_ingress[0].u_ingress.u_wdata.g_entry[3].value[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  ...
                  17.9    2.7  197.1 ^ g_ingress[0].u_ingress.u_wdata.g_entry[3].value[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  ...
                               206.9   data required time
                              -237.4   data arrival time
                                30.5   slack (MET)

Every placed context adds at least the station's clock-to-output, which is
38.8 ps at FF in sign-off's own top report (``QN`` of an SDFHx1 station). A
minimum external delay of about 35 ps would take roughly two HB1 off each
input path, and holds wherever the station is clocked no earlier than the
partition's registers. Flat timing would then judge those legs for hold, as
it does for setup.

The second is the register files. Their write clock comes from a buffer of
its own beside a leaf (``clkbuf_regfile_*``), 17 ps after the registers that
launch their data (147.2 against 130.3 ps), and the kit's register file
model asks 50 ps of hold on every input. That is 926 cells a channel, 3.4 a
``wdata_in`` pin. Feeding ``clkbuf_regfile_*`` from the leaf's parent would
take the 17 ps off, about one cell a pin (roughly 300 a channel, an
estimate).

The third is the scan links. The chains step from leaf to leaf (757 steps in
the port), and 505 of the port's 845 link cells sit on steps whose capture
leaf is clocked later than the launch leaf. One HB1 would have met the
example below (6.3 ps without it, against 10 ps of margin), and it has
three:

::

       2    4.8   32.1   39.1  212.7 v g_egress[3].u_egress.xb_wdata[82]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       1    0.4    6.8   16.2  228.9 v hold11024/Y (HB1xp67_ASAP7_75t_L)
       1    0.4    5.6   10.2  239.1 v hold13324/Y (HB1xp67_ASAP7_75t_L)
       1    0.7    7.5   11.0  250.1 v hold13705/Y (HB1xp67_ASAP7_75t_L)
  ...
                  17.8    1.1  199.1 ^ g_egress[2].u_egress.xb_wdata[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  ...
                               206.4   data required time
                              -250.1   data arrival time
                                43.7   slack (MET)

Ordering each chain's leaves by clock arrival, latest first, would leave
most steps with no hold to mend (1,309 cells in the strip).

The fourth, and largest, is repair that leaves far more than the margin. The
top's station inputs keep 59.8 ps at FF on average and its PHY outputs 58.1
ps, where the routed repair aimed at 2 ps. The top's route log shows the two
repairs, ``Found 43 endpoints with hold violations`` and ``Inserted 949 hold
buffers``, then in ``shift`` ``Found 7 endpoints with hold violations`` and
``Inserted 597 hold buffers``. The path from ``u_ch0/xb_rsp_data[5]``
arrives at 368.8 ps against 338.3 ps required before its two hold cells,
already 30 ps above what hold requires. In the partitions about two thirds
of the cells went in at the clock-tree stage on placement estimates (2,905
of the port's 4,016 ``hold*`` cells), and the routed slacks sit 15 to 37 ps
above the margin. The estimate above puts about 4,370 hold cells in the
strip beyond what their ends need (495 a channel, 944 in the port, 1,445 in
the top). A step on the routed layout that takes out or shrinks each hold
cell whose ends keep the margin in every mode and corner would recover them.
Why the top's repair inserted 20 to 85 cells for each violating endpoint was
not found.

The top's repeaters
-------------------

The top has 4,903 buffers: 2,242 from slew repair (``load_slew*``), 2,351
port buffers (``port_input_buffer*`` 1,342, ``port_output_buffer*`` 1,009,
and 217 more that hold repair turned into HB cells), 196 in the clock trees,
54 ``max_cap*`` and 30 ``max_length*`` cells, 15 scan output buffers, 13
hold buffers and 2 others. The port buffers are one a chip pin, as the
partitions' budgets assume (the specification's "Budgets per partition").
The repeaters are on the long links. Each row follows a net from its driver
through its repeaters to its ends, with the routed wire of the whole tree.

.. list-table:: Repeaters on the top's links (links with 8 repeaters or more)
   :header-rows: 1

   * - From
     - To
     - Nets
     - Wire per net (um)
     - Main layers
     - Repeaters
     - Wire per stage (um)
     - Sizes
   * - ``u_port`` ``xbN_wdata``
     - stations ``u_to_channel``
     - 352
     - 173
     - M6 42%, M4 22%
     - 637 (477 slew, 156 hold)
     - 62
     - BUFx2, HB2, HB1
   * - ``u_port`` ``xbN_req``
     - stations ``u_to_channel``
     - 124
     - 158
     - M6 33%, M4 23%
     - 306 (150 slew, 156 hold)
     - 45
     - BUFx2, HB1, HB2
   * - stations ``u_to_port``
     - ``u_port`` ``xbN_rsp_data``
     - 241
     - 193
     - M6 45%, M4 19%
     - 353
     - 78
     - BUFx2
   * - ``u_ch3`` ``xb_rsp_data``
     - stations ``u_to_port``
     - 128
     - 239
     - M6 32%, M7 23%
     - 278
     - 75
     - BUFx2
   * - stations ``u_to_channel``
     - ``u_ch3`` ``xb_wdata``, ``xb_req``
     - 159
     - 190
     - M6 59%, M7 14%
     - 205
     - 83
     - BUFx2
   * - ``u_ch0`` to ``u_ch2`` ``xb_rsp_data``
     - stations ``u_to_port``
     - 384
     - 15 to 123
     - M6, M5
     - 820, all hold
     - 
     - HB1, HB2
   * - ``u_ch3`` ``ring_out_data``
     - ``u_ring.ring_out_data``
     - 48
     - 385
     - M6 43%, M4 19%
     - 179
     - 81
     - BUFx2
   * - ``u_ring.ring_out_data``
     - chip ``ring_out_data``
     - 45
     - 318
     - M4 41%, M2 32%
     - 206 (45 port buffers)
     - 57
     - BUFx2, BUFx3, BUFx4
   * - chip ``ring_in_data``
     - ``u_ring.port_in_data``
     - 48
     - 95
     - M5 46%, M7 34%
     - 116 (68 hold)
     - 28
     - BUFx4, HB1, HB2
   * - ``u_ring.port_in_data``
     - ``u_port`` ``ring_in_data``
     - 48
     - 90
     - M7 37%, M5 32%
     - 52
     - 43
     - BUFx2
   * - chip ``scan_en``
     - all flops
     - 1
     - 2,289
     - M3 29%, M4 19%
     - 58 (54 ``max_cap``)
     - 39
     - BUFx5
   * - chip ``core_clk``, ``ring_clk``
     - tree
     - 2
     - 3,883, 1,543
     - M6 52%, M6 76%
     - 196
     - 25, 38
     - BUFx4 to BUFx12

Slew repair puts a BUFx2 every 60 to 85 um of M6 on the links, against the
200 ps slew limit. The legs of channel 3 and of the ring are the long ones,
as the specification's link contexts show (channel 3's station in the spine,
130 to 300 um from ``u_ch3``). The ring's 48 bits run 385 um from ``u_ch3``
to ``u_ring`` and 318 um on to the chip pins, on a 10 ns clock, with 385
repeaters and port buffers. Larger repeaters at a wider spacing (a BUFx4 or
BUFx6f about every 150 um) would roughly halve the 2,242 slew cells, and
moving ``u_ring`` next to ``u_ch3`` and the ring's chip pins would take most
of the ring's 385. Neither was tried, so these counts are estimates.

The ties
--------

Each channel has 369 tie cells, all on its register files.

.. list-table:: Tie cells by load pin, each tie with exactly one load
   :header-rows: 1

   * - Level
     - Tie
     - Load
     - Pins
   * - ``dmc_channel``
     - TIEHI
     - ``wmask_in`` of all five register files (64 each)
     - 320
   * - ``dmc_channel``
     - TIELO
     - ``wdata_in`` of ``u_queue_payload.u_macro`` (unused bits)
     - 49
   * - ``dmc_top``
     - TIELO, TIEHI
     - ``node_id`` of the four channels
     - 12
   * - ``dmc_top``
     - TIEHI, TIELO
     - ``RESETN`` and ``D`` of the six reset synchronizer flops
     - 9

The RTL writes whole words, so every write mask bit is tied high, and the
queue payload uses 15 of its macro's 64 data bits. Synthesis made one tie of
each kind a level. The place stage's ``repair_tie_fanout -separation 2``
gives each load pin a tie cell of its own, and the router's
``repair_design`` splits a shared tie the same way by itself. From the
release floorplan, global placement kept the channel's 2 ties and
``repair_design`` alone, with no tie repair, turned them into 370. The kit's
TIEHIx1 and TIELOx1 set no capacitance or fanout limit on their outputs, so
the only bound is the constraints' ``set_max_fanout 32``. Two TIEHI a
register file and two TIELO for the payload (12 a channel) would serve. That
needs a step after the place stage's repair that joins each register file's
tied pins onto one tie per 32 pins and keeps those nets from repair, as the
stage already does for the nets behind its input buffers. It would recover
357 cells a channel and 1,428 in the strip. The design rule manual was not
searched for a rule on tie nets, and no routed run with shared ties was
made.

Causes and fixes
----------------

.. list-table:: Causes, the fix each points to, and the cells it would recover in the strip (rough, and rows overlap where noted)
   :header-rows: 1

   * - Class
     - Cause
     - Cells now
     - Fix
     - Recovered (about)
   * - inverters
     - QN-only flops under the polarity rule, register to pin
     - 4,441
     - complement on link legs and inverting chip-pin buffers (RTL, interface)
     - 3,170
   * - inverters
     - QN-only flops under the polarity rule, register to logic
     - 5,619
     - none found, since lifting the xp bar adds cells
     - 0
   * - inverters, buffers
     - the placer's own repair on met paths (``rebuffer*``)
     - 5,335 port, 1,077 a channel
     - ``-keep_resize_below_overflow 0`` in the place stage
     - 1,900 (1,645 port, 64 a channel, at placement)
   * - inverters
     - sole-load gate and inverter pairs with a barred xp twin
     - 2,541
     - swap to the twin after synthesis where slack allows (untried)
     - up to 2,541
   * - hold cells
     - repair beyond the margin (top 1,445, port 944, 495 a channel)
     - 13,658 in all
     - remove or shrink hold cells whose ends keep the margin, on the routed layout
     - 4,370
   * - hold cells
     - 0 ps minimum external delay at the partition inputs
     - 6,682
     - minimum external delay of about 35 ps (overlaps the row above)
     - 3,000 to 4,000
   * - hold cells
     - register files clocked 17 ps after their launch registers, 50 ps macro hold
     - 3,704
     - feed ``clkbuf_regfile_*`` from the leaf's parent (overlaps)
     - 1,200
   * - hold cells
     - scan steps into later-clocked leaves
     - 1,309
     - order each chain's leaves latest first (overlaps)
     - 1,000
   * - buffers
     - slew repair on long top links with BUFx2
     - 2,242
     - larger repeaters at wider spacing, ring return next to ``u_ch3``
     - 1,100
   * - buffers
     - fanout (``scan_en``, read selects, resets), clock trees, one buffer a pin
     - about 7,000
     - none, they are needed
     - 0
   * - ties
     - one tie a pin, from the tie repair and from ``repair_design``
     - 1,497
     - shared ties, up to 32 pins each, kept from repair
     - 1,428

Taking the first row of each overlapping group, the fixes add up to about
12,000 cells (3,170, 1,900, 4,370, 1,100 and 1,428), which would bring the
strip near the specification's figure without the untried xp swap. The
largest single items are the hold cells beyond the margin and the polarity
of the links.

What was run and what was not
-----------------------------

Everything here reads the release layouts as they stand, and the two trials
stop at placement on ideal clocks. No fix was built or routed. The removable
hold cells are an estimate from three timing views of the router's timer,
not sign-off's, and assume 20 ps a cell. SS in ``shift`` was not read. The
recoveries of the input budget, register file clock, scan order and repeater
fixes are estimates. The link polarity change needs the RTL, the partitions'
interface and the testbench's view of the links to be checked, and the
specification's budgets to be derived again for a non-zero minimum external
delay.
