Release 2.0: the strip at 1.0 ns, trials before any RTL change
===============================================================

These runs took release 1.2's function to the 1 GHz grade. Each built every
level from an empty ``build/`` (or from the trial before it, where only the
port partition and the top changed) with ``make synth place`` and then
``make final views final-dmc_top``, the router on 5 or 6 threads a stage,
two or three levels side by side. The sources were those of release 2.0 as
first committed: release 1.2's RTL and bench, ``core_clk`` at 1.0 ns in
``func``, and the link budget of both partitions at 595 ps. Worst paths by
class come from ``make path-classes`` (slow corner; ideal clocks and
estimated wires on the placed layout, the stage's own corner set-up and the
extracted parasitics on the routed one) and across the levels from ``make
flat-timing``. Slacks are in ps at SS.

Trial 1: release 1.2's RTL
--------------------------

After placement, on ideal clocks, every class met but one, and that one by
11 ps:

.. list-table:: Trial 1, placed (``make path-classes`` on place.odb)
   :header-rows: 1

   * - Level
     - Class
     - Worst slack
     - Worst path
   * - ``dmc_channel``
     - reset fan-out
     - +106.8
     - ``core_rst`` to ``u_command.addr_q[5]``
   * - ``dmc_channel``
     - queue, age and timers
     - +128.1
     - ``u_queue.valid_q[10]`` to ``u_queue.head_pre_q``
   * - ``dmc_channel``
     - ring hold gating
     - +146.0
     - ``ring_hold`` to ``u_ring_node.load_request``
   * - ``dmc_channel``
     - scheduler pick
     - +163.0
     - ``u_pick.column_enable_q`` to ``u_pick.column_grant_q[0]``
   * - ``dmc_channel``
     - link outputs, link inputs
     - +164.1, +242.3
     - ``u_read_buffer.xb_rsp_data[119]`` to its pin; ``xb_rsp_credit`` to ``u_read_buffer.credit_in_q``
   * - ``dmc_channel``
     - PHY inputs, PHY outputs
     - +269.5, +324.4
     - ``phy_rddata[68]`` to ``u_read_buffer.capture_q[68]``; ``u_command.wrdata_q[95]`` to its pin
   * - ``dmc_port``
     - host inputs
     - +22.3
     - ``host1_wdata_valid`` to ``g_ingress[1].u_ingress.u_wdata.count[4]``
   * - ``dmc_port``
     - arbitration and crossbar
     - +45.4
     - ``g_egress[0].u_egress.queue_available`` to ``buffer_available``
   * - ``dmc_port``
     - host outputs, link inputs
     - +69.2, +101.7
     - ``host_rsp_data[125]`` register to its pin; ``xb1_rsp_valid`` to a response buffer count
   * - ``dmc_top``
     - reset fan-out
     - −11.1
     - ``u_reset.core_rst_stage[1]`` to ``host3_ready`` through an AND5, AND4 and AND2 of drive 1, unrepaired at placement
   * - ``dmc_top``
     - host outputs, host inputs
     - +60.8, +69.9
     - through the port partition's placed view
   * - ``dmc_top``
     - link stations, PHY
     - +368.2, +325.0
     -

Routed, the channel met by +66.3 ps and the top and the port partition
failed:

.. list-table:: Trial 1, routed (stage summaries and ``make path-classes`` on final.odb)
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - WNS
     - TNS
     - Hold (flow)
     - Worst class
   * - ``dmc_channel``
     - 19,071
     - 52.8%
     - +66.3
     - 0
     - +11.2
     - reset fan-out, +62.4 (``core_rst`` to ``u_command.ba_q[0]``); queue +72.0, pick +112.5, ring hold +115.8
   * - ``dmc_port``
     - 42,552
     - 51.7%
     - −97.3
     - −5,590
     - +10.1
     - host inputs, −96.8 (2,650 endpoints in the 3,000 worst); host outputs −7.5
   * - ``dmc_top``
     - 9,998
     - 78.1%
     - −96.6
     - −557
     - +9.5
     - host inputs, −96.6, the port's path seen through its view

Flat timing of the routed strip failed 6 of 412 checks, all of them the
port partition's host inputs: setup −99.4 ps inside ``u_port``, and the
latest host input at its pins 727.3 ps after the port's mean clock arrival,
over the budget of 720. Every channel copy met: setup +72.0 ps inside
each, link ``u_ch3 xb`` +388.8, ``u_ch3 reset`` +238.4, PHY +194.1. Hold
at FF +6.7 ps overall.

The failing path
~~~~~~~~~~~~~~~~

The port's host budget counts from the registers' mean clock arrival, and
at 285.5 ps the register nearest that mean is a write-data queue entry,
behind its clock gate. The write-data queue (16 entries of 128 bits for
each host, 8,192 of the port's 13,218 flops) clocks each entry through its
own gate, whose enable was ``ready and wdata_valid and not full and free
slot``. The gate itself is clocked at 142.6 ps, 143 ps ahead of the mean,
because the gated branch below it (gate, two buffer levels) comes after it:

::

  reference   g_ingress[1]...u_wdata.g_entry[5].value[101]/CLK   285.5
  input       host0_wdata_valid, external delay 720            1005.5
  logic       BUFx6f, AND2, INV, AO21, BUFx12f (16 loads), NOR2, INV, INV   +154.3
  arrival     g_ingress[0]...u_wdata.g_entry[10].u_gate ENA   1159.8
  capture     gate CLK 1142.6, uncertainty 35, gate setup 44.7  1063.0
  slack                                                         −96.8

The budget leaves 245 ps inside; the gate's early clock takes 143 of them
and its setup 45, which leaves 57 ps for a decode that drives 16 gates.
Placement with ideal clocks cannot see this (the class met by +22.3 ps):
the clock gates' lead over their own registers exists only once the tree
is built. No repair of the data path closes it. The host outputs' −7.5 ps
was a register placed far from its pin, with a chain of six repeaters.

Trial 2: the write-data queue written every cycle
-------------------------------------------------

The one RTL change: the write-data queue's free slot is written every
cycle and kept only on a push (``.write (1'b1)``, push as before), as the
order queue of the same ingress already does. The host's valid then
reaches only registers (write pointer and count); the gate enables are
``not full and free slot``, all registers. The queue's head is read only
when it is not empty, and a full queue still blocks writes, because the
free slot is then the head.

.. list-table:: Trial 2, routed
   :header-rows: 1

   * - Level
     - Cells
     - WNS
     - Hold (flow)
     - Worst classes
   * - ``dmc_channel``
     - 19,071
     - +66.3
     - +11.2
     - unchanged
   * - ``dmc_port``
     - 42,281
     - +4.7
     - +9.8
     - host inputs +4.7 (``host1_wdata[30]`` to a queue entry), host outputs +15.5
   * - ``dmc_top``
     - 9,259
     - +18.1
     - +10.4
     - host inputs +18.1, host outputs +25.3, reset fan-out +67.6, PHY in +211.7, stations +264.2

Flat timing passed all 412 checks: setup +21.7 ps, hold +6.7 ps at FF,
the latest host input at the port's pins 683.7 ps after its mean (budget
720), the earliest 18.9 ps at FF.

What stays is the port partition's size: 42,281 cells against the ceiling
of 40,000 (release 1.2: 39,053). Against release 1.2, the routed port has
532 more repair cells (``rebuffer*``: 6,166 against 5,634) and 1,691 more
hold cells (4,799 against 3,108), 3,556 of them on the host write data
(release 1.2: 1,033), and no hold cell of the top sits on a host input
(release 1.2: 42 ps cells on host ports).

The host inputs' hold and the port's size
-----------------------------------------

Trial 2 closed timing but left two faults that the grade must not carry:
the port partition over its ceiling of 40,000 cells, and hold cells on
the host inputs in both levels. Trials 3 to 9 changed the port's host
budget, its least input delay and its repair margins, one or two at a
time, on trial 2's RTL, and rebuilt the port and the top.

.. list-table:: Trials 3 to 9 (port and top rebuilt, channel as in trial 2)
   :header-rows: 1

   * - Trial
     - Host budget, least delay
     - Port setup margin after the tree
     - Other
     - Port cells
     - Port WNS
     - Top WNS
   * - 3
     - 690, 10
     - 20
     -
     - 41,138
     - +24.9
     - −16.8, 421 hold cells of the top on ``hostN_wdata``
   * - 4
     - 690, 0
     - 10
     -
     - 41,045
     - +23.9
     - +10.6, no hold cell of the top on a host input
   * - 5
     - 690, 5
     - 10
     -
     - 40,633
     - not read
     - −23.6, the top pads the host inputs
   * - 6
     - 690, 5
     - 0
     -
     - 39,776
     - +22.9
     - not run
   * - 7
     - 690, 5
     - 10
     - hold margin 7
     - 40,628
     - not read
     - not run
   * - 8
     - 690, 0
     - 0
     - one HB2 at each ``hostN_wdata`` pin
     - 39,604
     - +21.0
     - −32.0
   * - 9
     - 690, 0
     - 0
     -
     - 41,164
     - +23.6
     - +16.1

A least delay above 0 ps made the top pad the host inputs (trials 3 and
5): the port then repairs hold only to that delay, and the view asks the
top for it. At 0 ps the port pads the write data alone, with 2,784 hold
cells on ``hostN_wdata`` (trial 9), because each pin fans out to 16
entries behind their own clock gates and the gates' branches clock the
entries at different times. One HB2 at each write-data pin ahead of its
port buffer pads all 16 entries at once and took those to 1,167 plus
the 512 HB2 (trial 8), 1,560 cells fewer. A setup margin of 0 after the
tree instead of 10 saved about 1,000 repair cells for 1 ps of routed
slack (trials 4 and 6, and 9).

Trials 10 to 12: the top's two hold passes
-------------------------------------------

The machine that held trials 1 to 9 was replaced, so trial 10 rebuilt
trial 8 from an empty ``build/`` on the committed sources of release 2.0
with the RTL change of trial 2. Every level came out as in trial 8: the
channel 19,071 cells and +66.3 ps, the port 39,604 cells and +21.0 ps,
the top −32.0 ps.

Two steps of the top's route stage made the top's failures. First, the
step that delays a partition's clock pin until its input and output hold
windows are even also moved the port partition's pin. With the HB2 cells
the port's inputs had the larger window, so a BUFx4 went before
``u_port/core_clk``:

::

  clock delay u_port/core_clk: 1 buffers, worst hold: outputs 2.7 to 15.8 ps, inputs 23.7 to 4.0 ps

The port's host budgets count from its registers' mean clock arrival,
which the top's tree puts at the top's reference. A pin 33.5 ps later
takes that much from the host outputs' setup and from the host inputs'
hold, which the top's hold pass then paid with 433 hold cells on the host
inputs (389 on ``hostN_wdata``, from ``make host-census``): the second
repair of the same paths. Trial 11 left the port's clock pin alone. The
host outputs and inputs then met, no hold cell of the top sat on a host
input, and the top still failed by −32.2 ps, on ``hostN_ready``:

::

  u_reset.core_rst_stage[1]/QN (SDFHx1)     83.7   640.4
  _04258_/Y (AND5x1)                        44.9   685.3
  _04259_/Y (AND4x2)                        50.4   735.7
  hold5735/Y (HB1xp67)                      65.9   801.6
  _04261_/Y (AND2x2)                        22.2   823.8
  port_output_buffer_4194/Y (HB1xp67)       59.3   883.0
  slack (VIOLATED)                                 −32.2

The same path held +16.2 ps of hold at FF before the route stage's hold
passes, so neither cell was needed for hold there. Replaying the route
stage on the saved database showed that the func pass left the path
alone and the ``shift`` pass put in ``hold5735`` and resized the port
buffer: in ``shift`` the core clock is 10 ns, so every func path looks
free to that pass, and it took the ready gating for a path to a scan
input. Trial 12 keeps the cells and nets of every func path with less
than 150 ps of setup at SS (a hold cell and a resize) from the ``shift``
pass: 1,866 nets and 1,303 cells.

.. list-table:: Trials 10 to 12, routed (stage summaries; WNS and TNS at SS, hold at the flow's corners)
   :header-rows: 1

   * - Trial
     - Level
     - Cells
     - Outline (um)
     - Utilization
     - WNS
     - TNS
     - Hold
     - DRC
   * - 10
     - ``dmc_channel``
     - 19,071
     - 95.904 x 88.560
     - 52.8%
     - +66.3
     - 0
     - +11.2
     - 0
   * - 10
     - ``dmc_port``
     - 39,604
     - 174.096 x 88.560
     - 50.4%
     - +21.0
     - 0
     - +10.4
     - 0
   * - 10
     - ``dmc_top``
     - 9,504
     - 607.392 x 106.920
     - 78.0%
     - −32.0
     - −74.1
     - +8.2
     - 0
   * - 11
     - ``dmc_top``
     - 9,926
     - 607.392 x 106.920
     - 78.1%
     - −32.2
     - −63.5
     - +8.1
     - 0
   * - 12
     - ``dmc_top``
     - 9,762
     - 607.392 x 106.920
     - 78.1%
     - +3.2
     - 0
     - +8.1
     - 0

Trial 12's worst paths by class (``make path-classes``, routed): the
channel's reset fan-out +62.4 ps, pick +112.5, ring hold +115.8; the port's
host outputs +17.3, host inputs +29.0, link outputs +64.1, link inputs
+71.8; the top's host outputs +3.2 (two BUFx4 that the global-route
repair placed as hold buffers sit on the worst one), reset to
``hostN_ready`` +13.0, host inputs +15.7, PHY +213.3, stations +229.0.
Flat timing of trial 12 passed all 412 checks: setup +8.3 ps (inside
``u_port``), hold +28.1 ps at SS and +8.1 ps at FF, the latest host input
680.8 ps after the port's mean at SS and the earliest 22.7 ps at FF with
no hold cell on the way, ``ring_hold`` at ``u_ch3`` 468.4 ps against 595.

.. list-table:: Cells on the host inputs (``make host-census``; trial 2's port from the census of that run)
   :header-rows: 1

   * - Level and run
     - Hold cells
     - Buffers
     - Inverters
   * - port, release 1.2
     - about 1,250 (1,033 on the write data)
     - not counted
     - not counted
   * - port, trial 2
     - 3,556 on the write data
     - not counted
     - not counted
   * - port, trial 12
     - 1,543 (1,167 and the 512 HB2 on the write data, 368 on the
       requests, 8 on the valids)
     - 1,138
     - 410
   * - top, release 1.2
     - 42 ps cells on host port buffers
     - not counted
     - not counted
   * - top, trial 10
     - 433
     - 552
     - 0
   * - top, trial 12
     - 0
     - 776 (one port buffer a pin)
     - 0

``make host-census`` was seen to fail on the channel's DEF, which has no
host input.

Decision
--------

Trial 12 is release 2.0's configuration: the host budget of 690 ps from
the top's path in flat timing, a least delay of 0 ps, one HB2 at each
host write-data pin, the port's setup margin of 0 after the tree, the
port's clock pin left where the top's tree puts it, and the ``shift``
hold pass kept off the func paths under 150 ps. The port holds 39,604
cells against its ceiling of 40,000, paid by the 1,560 hold cells that
the HB2 saved and the 1,000 repair cells of the margin. The top's +3.2 ps
rests on two repeaters of its own hold repair on the host outputs. The
channel's placed and routed timing is release 1.2's floorplan with the
queue depth of 37, which closes with +66.3 ps, so neither was changed.

What was not done: the queue depth was not set again from the placed
channel at 1.0 ns; the channel's outline and floorplan stayed those of
release 1.2, since its timing closed with margin. The trials' sign-off
runs are in the next record.

The picture of trial 12's routed top is ``runs/grade-1-top.png``.
