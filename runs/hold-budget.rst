Hold by budget: least external delays from the placed contexts
===============================================================

Release 1.0 holds 13,658 hold cells (HB1 and HB2): 1,841 in each channel,
4,529 in the port and 1,765 at the top. Every partition input had a least
external delay of 0 ps, so each partition padded its inputs for an arrival
right at its mean clock edge, which no placed context gives.

Measurement on release 1.0 (hold-budget-1)
------------------------------------------

``make flat-timing`` was run on release 1.0's netlists and parasitics of
every level, with the outputs in the build folder. The run now also checks
the port's input budgets and splits the earliest path into every group of
inputs of every copy into the launch clock against the receiving
partition's mean, the launch cell's delay and the rest up to the pin. Both
modes read the same figures. At FF:

.. code-block:: text

   earliest u_ch0 xb from g_link[0].u_to_channel.q[131]$_DFF_P_/QN clock -4.4 launch 39.0 to_pin 6.1 hold_cells 0
   earliest u_ch3 ring from u_ch2/u_ring_node.ring_out_valid$_SDFF_PP0_/QN clock -6.6 launch 30.5 to_pin 16.8 hold_cells 0
   earliest u_port xb from g_link[1].u_to_port.q[25]$_DFF_P_/QN clock 6.6 launch 36.5 to_pin 3.9 hold_cells 0
   earliest u_ch0 phy from ch0_phy_rddata[52] clock -2.0 launch 0.0 to_pin 13.3 hold_cells 0
   earliest u_port host from host3_req[32] clock 7.8 launch 0.0 to_pin 8.4 hold_cells 0

The specification's 'Least external delay' gives the whole table and the
derivation: 20 ps for the link, reset and ring inputs of both partitions,
a ring output held 28 ps after the mean, and 0 ps for the read data and
host inputs, whose hold the partitions repair.

With the least delays of 20 ps, release 1.0's strip passes every early
budget check; its only failures are the port's host budget at SS (696.1 ps
against 670 ps), which flat timing checks from now on.

The same run read the top's registers 37 to 39 ps after ``u_ch2`` and
``u_ch3`` at SS, while the clock pins of ``u_ch0`` and ``u_ch1`` had been
delayed by two clock buffers and one to catch up. The cause is in the top's
tree, which balanced its registers against the clock tree paths of the
partitions' views, and those come from the earliest and latest register
(211 and 263 to 297 ps at SS for the channel, where the mean is 207 and
239). The top's tree is now built on copies of the views whose clock tree
paths are the mean early and late arrival.

Layout (hold-budget-2)
----------------------

``make final views final-dmc_top`` at 4 threads, from synthesis. The ring
outputs' least delay was changed from −16 to −20 ps just after the
channel's clock tree stage, so that stage's hold repair read −16 ps and its
routing and ECO stages −20 ps. The port read −20 ps throughout. Comments
were added to both SDCs after the partitions were built, so the top's
stages were run with the partitions' files marked as current (``make -o``).

.. list-table:: Hold cells (HB1, HB2) and cells (fill, decap and tap left out)
   :header-rows: 1

   * - Level
     - Hold cells, release 1.0
     - Hold cells, hold-budget-2
     - Cells, release 1.0
     - Cells, hold-budget-2
   * - ``dmc_channel`` (each of four)
     - 1,841
     - 1,491
     - 19,732
     - 19,410
   * - ``dmc_port``
     - 4,529
     - 3,561
     - 40,283
     - 39,469
   * - ``dmc_top``
     - 1,765
     - 1,055
     - 9,448
     - 8,897
   * - strip
     - 13,658
     - 10,580
     - 128,659
     - 126,006

In the channel, the hold cells behind input ports fell from 765 to 455
(``xb_wdata`` 398 to 216, ``phy_rddata`` 268 to 201, ``xb_req`` 77 to 30).
870 sit before the register files' inputs, as their views require (release
1.0: 889), and about 135 between registers, as before. In the port, those
behind input ports fell from 3,620 to 2,642, of which about 1,470 are on
the host inputs, which keep 0 ps; 878 lie between registers (855). At the
top, the cells between the partitions' outputs and the stations fell from
1,197 to 785, and those before the top's output ports from 386 to 98.

The link inputs of the port that still carry hold cells are captured by
registers behind clock gates, about 25 ps after the port's reference at FF
and 40 ps at SS. Hold repair there also overshoots: every input of the
port has at least 20 ps of hold slack left, because the repair steps in
whole cells of about 14 ps at FF and 27 ps at SS.

Flat timing
-----------

``make flat-timing`` on the new strip: setup +71.8 ps at SS, hold +10.8 ps
at FF and +27.7 ps at SS, no unconstrained endpoint. The top's registers
came 0 to 4 ps after the partitions' mean at FF and 7 to 17 ps after at SS.
Every least delay held, the earliest arrivals at FF being 44.7 ps (link,
``u_ch2``), 59.5 ps (reset, ``u_ch0``), 38.1 ps (ring, ``u_ch3``), 14.5 ps
(read data, ``u_ch3``) and 10.2 ps (host). 2 of 412 checks failed, both on
the port's host budget, which flat timing did not check before:

.. code-block:: text

   FAIL func SS budget u_port host input arrival 700.6 ps, at most 670 (u_port/host2_wdata[22])
   FAIL shift SS budget u_port host input arrival 700.6 ps, at most 670 (u_port/host2_wdata[22])

Release 1.0 read 696.1 ps at ``host1_req[5]``. The path is the top's 640
ps, the top's registers 12 ps after the port's, and a port buffer of 42 ps
that the top's hold repair made an HB2. Eleven port buffers are HB2
(release 1.0: two), on three host and eight ``ch3_phy_rddata`` bits. On the
final routes ``host2_wdata[22]`` keeps +25.3 ps of hold at FF, and +17.0 ps
with a BUFx4 in the buffer's place, so the hold cell is not needed there.
Why the route stage's repair chose it was not found: a session of its own
on the stage's saved database did not reproduce the stage's clock
latencies. With a BUFx4 the arrival would still be about 683 ps, so the
port's budget of 30 ps for the west port buffer does not cover the lag that
the top's tree leaves at SS. The miss stands in the pending list.

As a fault case, the summary was given release 1.0's FF report with the
read data's least delay raised to 20 ps, and failed on it:

.. code-block:: text

   FAIL func FF budget u_ch0 phy earliest input arrival 11.3 ps, at least 20 (u_ch0/phy_rddata[52])

Sign-off
--------

``signoff run signoff/LEVEL.toml --only slack,clocks,electrical,sdc,constrained``
with ``-j 4`` for the partitions and ``-j 2`` for the top, which ran beside
the port's last two sessions. Every level gave SIGNOFF PARTIAL with all
five groups passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slack (ps)
     - Hold slack (ps)
     - Release 1.0 setup, hold (ps)
   * - ``dmc_channel``
     - +148.9
     - +10.7
     - +147.1, +10.7
   * - ``dmc_port``
     - +106.5
     - +11.4
     - +81.9, +11.3
   * - ``dmc_top``
     - +69.0
     - +9.5
     - +68.3, +6.1

Sign-off's budget checks accept the new least delays: 20 ps on the inputs
and −20 ps on the ring outputs, against budget entries of 0.02 and
−0.02 ns.

Not done
--------

The least delay is one number for both corners, set by FF. At SS the
contexts give about twice as much (78 ps on the channels' links), but the
flow times both corners in one session with one set of constraints, so the
partitions pad for 20 ps at SS too. A least delay per corner needs a
constraint mode per corner in the flow. The scan inputs were not measured
and keep 0 ps. The port's host budget misses as above. No whole sign-off
run was made.
