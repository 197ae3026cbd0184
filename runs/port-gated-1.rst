Port hold cells and the budgets' reference register
====================================================

The integrated port layout had 3,040 hold cells (HB masters) among its
38,662 cells, and 2,877 of them sat on host and link inputs (1,501 and
1,376). This run looked for the cause in the port's clock tree first, and
found it in the order in which the route stage reads the constraints. Both layouts were made with ``make final-dmc_port
views-dmc_port`` from the same placed database.

Clock arrival of the gated registers
------------------------------------

The write-data FIFO entries are clocked behind their clock gates, and
they hold 8,192 of the port's 13,160 registers, so they largely set the
mean arrival themselves. On the extracted routed layout they came 11 ps
before to 15 ps after the mean at SS (313 ps) and 8 ps before to 11 ps
after it at FF (187 ps). The order FIFOs came up to 12 ps after, and the
free registers and response buffers 4 to 9 ps before on average. No group
was 45 ps late.

A host input's hold check reads the reference register's early clock
against the entry's late clock, with no reconvergence credit, because
the launch clock is that of the reference register. The 5% derates on
both clock paths therefore take 10% of the latency (31 ps at SS, 19 ps
at FF), and the 8 ps hold uncertainty comes on top. This, and not the
gates, makes up most of the 60 ps between launch and capture clocks in
the hold paths at SS (this path has four hold cells, three of them added
on the global routes):

.. code-block:: text

   Startpoint: host0_wdata[5] (input port clocked by core_clk)
   Endpoint: g_ingress[0].u_ingress.u_wdata.g_entry[10].value[5]$_DFF_P_
   Corner: slow
                         282.9  282.9   clock network delay (propagated)
                           0.0  282.9 v input external delay
                         343.3  343.3   clock network delay (propagated)
                           8.0  351.3   clock uncertainty
                           0.0  351.3   clock reconvergence pessimism
                                 86.8   slack (MET)

Reference register picked before the wires
------------------------------------------

The constraints take the port budgets from the register nearest the mean
arrival, picked when they are read. The route stage read them right after
loading the clock-tree database, before the global-route parasitics, and
picked ``g_egress[0].u_egress.queue_available``. On the global routes that
register sat 13.6 ps before the mean at SS and 5.3 ps before it at FF,
and every input was repaired against it:

.. list-table::
   :header-rows: 1

   * - Reference on the old global routes
     - Input endpoints under 10 ps hold slack, SS
     - Same, FF
   * - picked before the wires
     - 501
     - 1,865
   * - picked on the global routes
     - 5
     - 1,433

Hold repair on the global routes found 1,473 endpoints and added 1,122
cells. The final reports had the same fault, 8.3 ps at SS on the
extracted wires.

The route stage now reads the constraints again once the global-route
parasitics are estimated, and the final reports read them after the
extraction. The clock-tree stage reads them again before its repair, once
its estimates are in: read after the estimates there too, it gave the
same layout to the cell. The repair on the extracted routes already read
them after the SPEF.

A trial in the tree failed
--------------------------

Gated branches whose registers came more than 3 ps after the mean at FF
lost their first level of buffers, so that the gate drove the leaves
directly. It was tried at the clock-tree stage and dropped. It applied to
17 branches, the hold cells after the tree rose from 1,617 to 2,147
(host data inputs from 565 to 1,169), and setup before repair fell to
-17.5 ps. A gate of two drive strengths
(``g_egress[0].u_egress.u_wdata_gate``) then drove a leaf with a delay
of 57 ps, so its branch came later, not earlier. The gates themselves
stay where they are, because their enables carry the port's least setup
slack (``host0_wdata_valid`` to a gate's ``ENA``, 74 ps at sign-off).

Results
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Before
     - After
   * - Cells
     - 38,662
     - 38,302
   * - Hold cells (HB)
     - 3,040
     - 2,380
   * - on host inputs
     - 1,501
     - 1,253
   * - on link inputs
     - 1,376
     - 971
   * - Cells inserted by hold repair, every master
     - 2,876
     - 2,509
   * - Buffers (BUF)
     - 7,693
     - 7,993
   * - Inverters (INV)
     - 4,210
     - 4,210
   * - Hold cells added at the route stage
     - 1,423
     - 763
   * - Setup WNS at SS, flow's final report
     - 58.9 ps
     - 65.7 ps
   * - Hold WNS, flow's final report
     - 11.6 ps
     - 11.6 ps
   * - Setup WNS at SS, sign-off
     - not run
     - 74.1 ps
   * - Hold WNS at FF, sign-off
     - not run
     - 11.3 ps

The buffers grew by 300 because hold repair inserted 150 more BUF cells
in place of HB cells, and 143 input buffers stayed BUF where repair had
resized them to HB cells before. The counts are of
the masters in ``final.def``.

Sign-off ran ``slack``, ``clocks`` and ``electrical`` on the new layout
(``signoff run signoff/dmc_port.toml --only slack,clocks,electrical``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 570 s
   PASS  slack        30 of 30 items passed, 572 s
   PASS  clocks       16 of 16 items passed, 2852 s
   port_skew/func/SS/core_clk  0.016269 ns (at most 0.0588), ... mean 0.3118; 0 of 11942 port registers over
   port_skew/func/FF/core_clk  0.011424 ns (at most 0.0588), ... mean 0.1868; 0 of 11942 port registers over
   slew/func/TT                30.527 ps (at most 60), ... 0 of 13217 pins over

The worst setup path at SS runs from ``host2_wdata_valid`` to
``g_ingress[2].u_ingress.u_wdata.count[4]``, and the worst hold path at
FF is a scan link inside a write-data FIFO entry. The clock check took
48 minutes, nearly all of it in the port-path audit at SS.

Open points
-----------

The host inputs still carry 1,253 hold cells, about five a data bit. They
come from the derates above, which a least external delay of 0 ps against
the mean leaves to the port. The route and finish scripts are shared with
the channel, whose layout was not run again here. The layout checks
(``drc``, ``lvs``) and the rest of sign-off were not run on this layout.

Not taken
---------

On the integrated layouts of release 1.1, with least delays of 15 ps and
the queue depth of 37, the same change gave the port partition 3,100 hold
cells against 2,863 without it, and the channel 904 against 893
(``runs/outline-1.rst``). The flow keeps reading the constraints where it
did.
