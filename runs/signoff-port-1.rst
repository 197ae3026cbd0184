First sign-off of the routed port
=================================

``signoff run signoff/dmc_port.toml`` ran on the first routed layout of
``dmc_port`` (48,994 cells without fill, before the scan enable repair of
``partitions-route-1``) with ``-j 4``. It took 47 minutes, most of them in
the timing audit of the 2,563 ports. The verdict was ``SIGNOFF FAIL``.

Every layout check passed on that layout but one: placement, grid, routing,
drc, lvs, parasitics, corners, slack, clocks, sdc, constrained, exceptions,
crossings, equiv and rtl. Antenna and macros had nothing to judge. They
still failed as pending rows under which nothing failed, because
``signoff/pending`` held them for every level. The rows are now kept for
the top alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack
     - 78.8 ps
   * - Hold slack
     - 8.6 ps
   * - Cell area
     - 8,157 um2
   * - Signal wire
     - 426,920 um
   * - Timed endpoints
     - 55,772

Failing items
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``electrical`` slew/func/SS and slew/shift/SS
     - 238 pins over 0.2 ns, worst 0.292 ns (``load_slew20821/A``)
     - The scan enable net, held by case analysis, was left out of repair
   * - ``electrical`` slew/func/TT and slew/shift/TT
     - 7 pins over, worst 0.209 ns
     - The same net
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir``
     - the bench does not build (``fakeregfile_128x64`` not found)
     - ``rtl/dmc_rf128x64.sv`` is among the port's files, and
       ``signoff/dmc_port.toml`` names no ``[[macro]]`` model for the
       register files
   * - ``structure`` unread_input
     - 120 unread inputs (``host0_req[25]`` to ``host0_req[29]`` and 115 more)
     - Not listed under ``[[allow]] what = "unread_input"``
   * - ``record``
     - no row in ``runs/signoff.csv``
     - No run has been made with ``--record``

The scan enable was repaired in the layout that ``signoff-port-2`` judges.
The register file models were added to ``signoff/dmc_port.toml`` while
this run was under way, and the reserved host request bits were listed as
unread inputs after it, so neither needed a pending row for the second
run.
