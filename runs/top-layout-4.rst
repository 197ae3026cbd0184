Top at the RTL-freeze outline, and flat timing across the levels
================================================================

The top was built (``make final-dmc_top``) on run E of
``runs/partitions-route-3.rst``: queue depth 36, partitions 88.56 um
tall, fifteen scan chains. It is the first top with the port buffers
placed at their pins before repair, hold repaired only on the extracted
routes at a margin of 2 ps, the channels' clock windows centred, and the
top's flops spread over the scan chains within 120 um of the nearest
partition.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - Hold WNS (ps)
   * - placement (2,570 port buffers)
     - 6,470
     - +121.4
     - +37.9
   * - clock tree
     - 6,741
     - +58.7
     - -19.9
   * - global route, repaired
     - 8,377
     - -20.9
     - -62.0
   * - detailed route, extracted
     - 8,377
     - +72.7
     - -17.2
   * - detailed route, repaired and routed again
     - 9,945
     - +76.1
     - +10.8
   * - ECO stage
     - 10,218
     - +75.6
     - +10.8

The route stage put one BUFx4 before the clock pins of ``u_ch0``,
``u_ch1``, ``u_ch2`` and ``u_port``; ``u_ch3`` and the ring clock gained
nothing. The ECO stage still buffered 273 output ports whose last cell was
a hold cell; it now counts a hold cell as the port's buffer.

The strip is 608.688 um by 106.92 um (5.69:1, 65,081 um²) and holds
4 x 19,672 + 40,283 + 10,218 = 129,189 cells. The top's flops joined the
scan chains so that the core chains hold 2,123 to 2,275 flops. The global
route cuts M6 over ``u_ch0`` with 627 wires on 1,206 free tracks (52%) and
the spine under ``u_ch1`` with 388 wires on 931 tracks; 34 tracks of
overflow remained at global route (14 in the spine), which detailed
routing cleared.

Flat timing
-----------

``make flat-timing`` read both levels' netlists and extracted parasitics
with the port delays counted from the top's own registers (the register
nearest their mean, 509.2 ps at SS over 1,265 registers). Every slack
held: setup +76.8 ps and hold +22.2 ps at SS, hold +10.4 ps at FF, in both
modes. 8 of 384 checks failed, all of them the channels' PHY input budget:

.. code-block:: text

   FAIL func SS budget u_ch0 phy input arrival 478.6 ps, at most 450 (u_ch0/phy_rddata[124])
   FAIL func SS budget u_ch3 phy input arrival 517.4 ps, at most 450 (u_ch3/phy_rddata[74])

The link inputs of ``u_ch3`` now arrive at 480.8 ps and its resets at
571.1 ps against 700 ps, where the strip of ``top-layout-1`` read 710 ps and
822 ps. The PHY inputs carry no hold cells any more (498 of 520 pass only
the port buffer), so the excess is in the budget itself. A path through
``u_ch3/phy_rddata[74]``:

.. code-block:: text

   539.7 ^ g_link[3].u_reset_mid.q[1]$_DFF_P_/CLK (reference register)
   420.0  959.7 ^ input external delay
    57.1 1017.9 ^ port_input_buffer_972/Y (BUFx2_ASAP7_75t_L)
    96.9 1114.9 ^ u_ch3/input105/Y (HB2xp67_ASAP7_75t_L)
         429.8   slack (MET)

The reference register's late arrival lies 39 ps after the channel
registers' mean, and the BUFx2 drives the channel's own wire to its input
cell (16.7 fF). The channel's PHY input budget was derived as 420 ps plus
30 ps for a buffer alone. It is now 550 ps, derived from this worst
context with 30 ps of margin (``doc/spec.rst``, Budgets per partition),
and the top's input port buffers are BUFx4, the driver that the budgets
assume. The channel keeps 591 ps inside, where its capture registers need
about 160.

Sign-off's DRC on this layout
-----------------------------

``signoff run signoff/dmc_top.toml --only drc`` on this layout (135 of its
671 windows) found no V6.S.1-2-3 and no M4.W.3 marker, where
``signoff-top-2`` had 48,372 and 1,330: the M5-to-M8 stacks now have an
80 nm cut pitch, and the register files' M4 supply pins had M4 covers
120 nm tall. It found a new class instead:

.. code-block:: text

   fail rule/M4.S.2: 298 of 'Min. horizontal spacing between M4 : 40nm' at (348.49, 19.01) in dmc_top, ...

The covers began where the pins begin, 24 nm from the macros' signal pins
at the pins' ends, on which the router's wires end. The covers were then
cut short (``runs/signoff-strip-1.rst``) and finally replaced.

The channel's own run of the same day (``signoff run
signoff/dmc_channel.toml`` on run E of ``runs/partitions-route-3.rst``)
passed every check but ``exceptions`` and ``record``. Its PHY input budget
was changed in ``constraints/dmc_channel.sdc`` while it ran, so the check
read the file's old line numbers against the new file, and ``record``
compared with the figures of ``signoff-channel-5`` because the run was
not recorded.

Not run on this layout: the whole sign-off run of the top, which is made
by ``make signoff`` on the layouts built with the new budget.

.. image:: top-layout-4.png
   :width: 640
