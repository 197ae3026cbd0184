First synthesis
===============

Each level was synthesized alone by ``make synth`` with the constraints in
``constraints/`` and the LVT and SLVT libraries at SS, and the channel
again at other queue depths by ``make synth-sweep``. The top was built with
``u_port`` and ``u_ch0`` to ``u_ch3`` as black boxes. Counts come from
``build/syn/LEVEL/counts.tsv`` of that run, on the RTL as it stood then.
Inverters are counted apart from buffers because every flop of the kit
that has a scan twin drives only ``QN``, so a register that must keep the
true value gets an inverter behind it. The slack is synthesis's own
estimate of the layout, not a timing of a placed design.

Cells per level
---------------

The channel is given at ``QUEUE_DEPTH`` 48, the default when the run was
made, and at 52, the depth chosen from the sweep below (counts of
``build/syn/sweep/depth_52/counts.tsv``).

.. list-table::
   :header-rows: 1

   * - Level
     - Logic
     - Flops
     - Clock gates
     - Buffers
     - Inverters
     - Ties
     - Macros
     - All cells
     - SLVT
     - Planned
     - Slack (ps)
   * - ``dmc_channel``
     - 10,654
     - 5,478
     - 174
     - 136
     - 3,861
     - 2
     - 5
     - 20,310
     - 228 (1.1%)
     - 22,000
     - 5
   * - ``dmc_channel``, depth 52
     - 11,559
     - 5,864
     - 182
     - 212
     - 3,972
     - 2
     - 5
     - 21,796
     - 201 (0.9%)
     - 22,000
     - 13
   * - ``dmc_port``
     - 10,363
     - 13,216
     - 180
     - 606
     - 3,508
     - 1
     - 0
     - 27,874
     - 717 (2.6%)
     - 20,000
     - 20
   * - ``dmc_top``
     - 10
     - 1,475
     - 0
     - 7
     - 1,475
     - 2
     - 5 (the partitions)
     - 2,974
     - 0
     - 10,000
     - 171

With four channels at depth 48 the strip holds 112,083 cells (the five
partition instances of the top left out), and at depth 52 it holds 118,027,
against about 118,000 planned. At depth 48, 1.5% of them are SLVT against
the limit of 32%. Each synthesis run fails, and
removes its netlist, when the SLVT share of its level passes 32%; with the
limit set to 0.5% for a trial, the channel at depth 32 (0.8%) failed as it
should. The port partition is 39% over its
planned size. Its flops are mostly the ingress request and write-data
FIFOs and the response buffers, so its size follows their depths rather
than synthesis settings. An earlier RTL state of the same partition gave
37,420 cells with 18,787 flops, and with response buffers of 12 beats per
channel it came to about 35,300 cells. The count above is with 4 beats
(one line) per channel.

The top's count was taken before the link request word was narrowed from
64 to 34 bits. The top has 1,357 registers since.

In a later run on the RTL after its next changes (20,311 cells), the
channel's latest path runs from a queue entry's valid bit through the head
search of the queue, 26 cells deep, and meets the period with the extra 5%
late derate of synthesis:

.. code-block:: text

   Path from u_queue.valid_q[44]$_SDFF_PP0_/QN to u_queue.head_pre_q$_SDFF_PP0_/D:
   starts at 0.000, arrives at 1067.885, is needed at 1068.174, slack 0.289

The pick itself (``u_pick``) is not among the latest paths.

Queue depth
-----------

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Channel cells
     - Flops
     - Area (um2)
     - Slack (ps)
     - Strip cells
   * - 32
     - 14,415
     - 4,094
     - 3,501
     - 14
     - 88,503
   * - 48
     - 20,310
     - 5,478
     - 4,392
     - 5
     - 112,083
   * - 52
     - 21,796
     - 5,864
     - 4,635
     - 13
     - 118,027
   * - 56
     - 23,742
     - 6,266
     - 4,907
     - 0
     - 125,811

A queue entry costs 370 to 430 cells, more at the larger depths because
the age matrix grows with the square of the depth. The depth 52 point was
run by hand (``make build/syn/sweep/depth_52/netlist.v``) beside the three
of the sweep.

``QUEUE_DEPTH`` is set to 52, the default in ``rtl/dmc_channel.sv``. It gives
21,796 cells per channel, the nearest of the four depths to the planned
22,000, and 118,027 cells in the strip against the planned 118,000, with
13 ps of slack. The default must change with any later choice, because the
design checks and the testbench read the RTL's default and the top may not
override it.

Queue depth at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

The first routed strip held about 184,000 cells as placed, against the
specification's 118,000, because layout adds far more than the sweep above
assumed (hold and repair cells, the port's scan links). Once those were cut
at their causes, the depth was chosen again, on the RTL after its later
changes, by synthesizing the channel at the depths below
(``make build/syn/sweep/depth_N/netlist.v``, counts of ``counts.tsv``).

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Channel cells
     - Flops
   * - 32
     - 14,380
     - 4,096
   * - 36
     - 15,627
     - 4,418
   * - 38
     - 16,303
     - 4,585
   * - 40
     - 17,188
     - 4,756
   * - 42
     - 17,797
     - 4,931
   * - 44
     - 18,598
     - 5,110

At depth 32 the strip would come nearest 118,000 cells, but a channel at
53% utilization would then be narrower than its macro row (95.904 um) unless
the partitions were made about 82 um tall, which stretches the strip to
about 6.2:1. ``QUEUE_DEPTH`` is 36, the smallest depth at which the channel
fills the macro row's width at a partition height of 88.56 um and the
strip stays near 5.5:1 (``doc/spec.rst``, Partition sizing). The
testbench's throughput and latency runs pass at 36 as at 52.

Constraints before layout
-------------------------

``signoff run signoff/LEVEL.toml --early build/syn/LEVEL/netlist.v`` was
run on each level. The first runs failed on two counts. The partitions'
configurations had no port budgets, and the core-to-ring crossing bound
matched no path in either partition, because ring words reach the core
side only and nothing returns.

.. code-block:: text

   fail input_delay/func: core_rst, xb0_ready, xb0_req_credit and 574 more: no [[timing.port]] gives input_ns
   fail paths: 2 of 5 exceptions match no path in any mode: set_max_delay at constraints/dmc_port.sdc:87, set_false_path at constraints/dmc_port.sdc:88

The budgets now stand as ``[[timing.port]]`` entries in
``signoff/dmc_channel.toml`` and ``signoff/dmc_port.toml``, and only the
ring-to-core bound is kept. The top's configuration gained entries for the
shift mode, the scan ports, the clocks and the resets.

.. list-table::
   :header-rows: 1

   * - Level
     - First run
     - After the changes
   * - ``dmc_channel``
     - exceptions failed
     - SIGNOFF PARTIAL, on the netlist and on the placed DEF
   * - ``dmc_port``
     - sdc and exceptions failed
     - SIGNOFF PARTIAL, on the netlist and on the placed DEF
   * - ``dmc_top``
     - sdc failed
     - SIGNOFF PARTIAL, on the placed DEF

The top's synthesized netlist can't be read by the timer while
``rtl/dmc_top.sv`` passes ``QUEUE_DEPTH`` to each channel. Synthesis then
writes the black boxes with that parameter, and the timer stops at it:

.. code-block:: text

   [ERROR STA-0171] build/syn/dmc_top/netlist.v line 4752, syntax error

The layout drops the parameter from its copy of the netlist, so the early
run of the top was made on its placed DEF. The same override fails the
design check of ``dmc_channel`` (``bench/parameters``), so the channels
must be instantiated without it.

A further early run of the top read the partitions' timing views from the
placement (``make build/syn/dmc_top/netlist.v TOP_BLOCK_LIBS=...``, one
view for every corner, in a configuration kept under ``build/``). It
found 120 station registers without a constraint:

.. code-block:: text

   fail endpoints/func: 120 endpoints are unconstrained: g_link[0].u_to_channel.q[164]$_DFF_P_/D ...

They carry request bits 63 to 34, which the port partition ties low, so
its timing view has no arc to those pins. ``constraints/dmc_top.sdc`` now
holds the pins at 0 by case analysis, and the run then found nothing
unconstrained. Its remaining failure, a 5% derate on views that the run
took for typical-only, came from using one view for every corner.

Equivalence
-----------

``make equiv`` proved the synthesized channel equal to the RTL in under
a minute, from reset, with ``scan_en`` held at 0. A copy of that netlist
with one AND2 replaced by an OR2 was found not equivalent (exit 1), so the
target does fail on a faulty netlist. The placed netlist of the layout,
with its scan flops and taps, was then proved equal to the RTL in 13 s.

Not yet checked
---------------

- Crossings, which need the final DEF.
- Timing of the top against the partitions' views at every corner. The
  layout writes one view, at the slow corner, and the top's configuration
  names ``LEVEL_slow.lib``, ``LEVEL_typical.lib`` and ``LEVEL_fast.lib``.
