Port signed off
===============

``signoff run signoff/dmc_port.toml -j 8 --record`` ran on the port layout
of ``partitions-route-2`` after its ECO stage (49,303 cells without fill),
with the bench of commit ``31b6884``. It took 34 minutes. The verdict was::

   SIGNOFF PASS dmc_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

``signoff-port-3``, the run before it on the same layout, had every check
passing but mutants, whose only failing item was the pending row of the
old survivors: the run had read ``signoff/pending`` before the row was
removed. It was stopped and is not recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-port-2``
     - ``signoff-port-4``
   * - Outline (um)
     - 158.544 x 101.520
     - 163.728 x 101.520
   * - Utilization
     - 51.0%
     - 49.5%
   * - Setup slack, SS
     - 100.2 ps
     - 99.1 ps
   * - Hold slack, FF
     - 9.6 ps
     - 9.4 ps
   * - Static drop, VDD / VSS
     - 0.20% (worst rail)
     - 0.155% / 0.195%
   * - Mutants caught, all / control
     - 25 of 30 / 16 of 20
     - 29 of 30 / 17 of 20
   * - Placed cells
     - 48,841
     - 49,303
   * - Clock skew, latency at SS
     - 25.8 ps, 277 ps
     - 36.1 ps, 288 ps
   * - Signal wire
     - 425,930 um
     - 432,241 um

The worst paths::

   setup/func/SS: 0.099083 ns (at least 0), xb1_rsp_valid to g_response[1].u_buffer.u_port_queue.data[3]$_DFFE_PP_/D
   hold/func/FF: 0.00939 ns (at least 0), g_ingress[3].u_ingress.u_ingress.g_entry[0].value[27]$_DFF_P_/QN to g_ingress[3].u_ingress.u_ingress.g_entry[1].value[27]$_DFF_P_/SI

The surviving mutant and the three control survivors are explained in
``tb/README.rst``. The DRC deck found no violation, and 13,924 markers of
rules that stock blocks break too, which sign-off does not judge.

.. image:: partitions-route-2-port.png
   :width: 500
   :alt: the routed port
