Channel signed off
==================

``signoff run signoff/dmc_channel.toml -j 8 --record`` ran on the channel
layout of ``partitions-route-2`` after its ECO stage (28,077 cells without
fill), at commit ``dbc47f5`` of the flow. It took 20 minutes. The verdict
was::

   SIGNOFF PASS dmc_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-channel-2``
     - ``signoff-channel-5``
   * - Setup slack, SS
     - 128.3 ps
     - 108.6 ps
   * - Hold slack, FF
     - 10.9 ps
     - 10.1 ps
   * - Static drop, VDD / VSS
     - 2.11% / 2.25%
     - 0.372% / 0.311%
   * - Placed cells
     - 28,211
     - 28,077
   * - Utilization
     - 50.1%
     - 49.9%
   * - Power at SS, workload
     - 36.59 mW
     - 36.64 mW
   * - Clock skew, latency at SS
     - 22.5 ps, 244 ps
     - 33.5 ps, 272 ps
   * - Signal wire
     - 252,000 um
     - 256,146 um

The drop now peaks at the middle of ``u_read_buffer.u_rbuf_lo``::

   drop/VDD: 0.3719 % (at most 0.5), 2.34 mV at u_read_buffer.u_rbuf_lo.u_macro (71.626, 13.92)
   drop/VSS: 0.31063 % (at most 0.5), 1.96 mV at u_read_buffer.u_rbuf_lo.u_macro (71.626, 13.92)

The worst setup path starts at ``core_rst``, which the ECO stage
buffered, and the worst hold path is a scan link::

   setup/func/SS: 0.10858 ns (at least 0), core_rst to u_command.addr_q[7]$_SDFFE_PP0P_/D
   hold/func/SS: 0.027357 ns (at least 0), u_command.addr_q[5]$_SDFFE_PP0P_/QN to u_command.addr_q[6]$_SDFFE_PP0P_/SI

The register files have a typical view only and their power is what
Liberty and the specification's 2.2 mW and 1.4 mW give, so the power and
the drop are estimates. The DRC deck found no violation, and 24,595
markers of rules that stock blocks break too, which sign-off does not
judge.

.. image:: partitions-route-2-channel.png
   :width: 400
   :alt: the routed channel
