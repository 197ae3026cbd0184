Second sign-off of the routed port
==================================

``signoff run signoff/dmc_port.toml -j 8`` ran on the port layout of
``partitions-route-1`` (48,841 cells without fill). It took 37 minutes, of
which the timing audit of the 2,563 ports took most. The verdict was
``SIGNOFF FAIL``: 25 checks passed, mutants failed and record was open.
Every layout check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-port-1``
     - ``signoff-port-2``
   * - Setup slack
     - 78.8 ps
     - 100.2 ps
   * - Hold slack
     - 8.6 ps
     - 9.6 ps
   * - Scan enable pins over 0.2 ns at SS
     - 238
     - 0
   * - Cell area
     - 8,157 um2
     - 8,153 um2
   * - Signal wire
     - 426,920 um
     - 425,930 um
   * - Power
     - not run
     - 4.18 mW
   * - Static drop
     - not run
     - 0.20 % (1.24 mV)

The mean core_clk arrival is 277 ps at SS. Clock skew is 25.8 ps, the port
registers lie within 12.5 ps of the mean, and the worst clock pin slew at
TT is 27.8 ps. The worst paths::

   setup/func/SS  0.10016 ns   xb3_rsp_valid to g_response[3].u_buffer.u_port_queue.data[5]$_DFFE_PP_/D
   hold/func/SS   0.020819 ns  host2_wdata[127] to g_ingress[2].u_ingress.u_wdata.g_entry[0].value[127]$_DFF_P_/D
   hold/func/FF   0.009566 ns  g_ingress[0].u_ingress.u_ingress.g_entry[0].value[26]$_DFF_P_/QN
                               to g_ingress[0].u_ingress.u_ingress.g_entry[1].value[26]$_DFF_P_/SI

Failing items
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``mutants`` all
     - 83.3 % caught, 25 of 30 (at least 85 %)
     - The bench lets through the channel-shift compares of
       ``port_host_ingress`` (lines 62 and 70), an arbiter grant bit, the
       egress ``buffer_available`` term and an inverted scan enable at a
       clock gate
   * - ``record``
     - no row in ``runs/signoff.csv``
     - No run has been made with ``--record``

The mutants item concerns the bench, not the layout, and stands in
``signoff/pending`` with these figures. Antenna and macros had nothing to
judge. The drc deck ran on 36 of the die's 176 windows, so the other 140
were not checked in this run, and 14,571 of its markers lie in 8 rules
that stock blocks break too and are not judged.

After this run the stream was made repeatable (no dates in the GDS
records) and the final check of the routed database moved to
``drt::check_drc``, which found no violation. The GDS in the build folder
was streamed again from the same DEF, and KLayout's layout comparison finds
it equal to the one judged here.
