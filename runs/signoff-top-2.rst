Top sign-off
============

``signoff run signoff/dmc_top.toml -j 8 --record`` judged the routed strip
of ``top-layout-1`` after its ECO stage, with the partitions of
``signoff-channel-5`` and ``signoff-port-4`` merged into its GDS, at commit
``e94c0a1`` of the flow and the stream of the commit after it.

``signoff-top-1``, the first run, was stopped once its layout checks had
reported. Against the same layout it read::

   fail gds/cells: 1 cells differ between the GDS and the database: dmc_port is not drawn as in its library

The stream read the partitions' streams one after the other, and a via
cell of one name in both, drawn differently, was redrawn by the channel's
copy inside the port. Each partition's via cells now take its name
(``flow/common/stream_gds.py``). Before that run, a layout check of the
same layout had failed the scan ports' hold in ``shift``, the ports that
met a channel's PHY pins without a buffer, five slews over the limit, the
allowance for the reserved request bits (which the ECO stage's buffers now
read) and the crossing from ``scan_in`` in ``func``. Those are described in
``top-layout-1.rst`` and were mended before ``signoff-top-1``.

``signoff-top-2`` took 47 minutes, most of it in the DRC deck, which ran on
161 of the die's 804 windows as sign-off samples them, so the other 643
were not checked. The verdict was::

   SIGNOFF FAIL dmc_top (not signed off): 27 passed; failed: equiv, rtl, drc; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-top-2``
   * - Setup slack, SS
     - 5.5 ps (``host0_wdata_valid`` into ``u_port``)
   * - Hold slack, FF
     - 10.3 ps (a scan link between stations)
   * - Static drop, VDD / VSS
     - 0.759% / 0.947% (at most 2.0%)
   * - Placed cells of the top
     - 22,642 (117,349 with the partitions' own, as sign-off counts them)
   * - Power at SS, workload
     - 153.3 mW for the strip
   * - Clock skew, latency at SS
     - 17.9 ps, 622 ps at the top's registers
   * - Mutants caught at the top, all / control
     - 27 of 30 / 18 of 20

The levels check found both partitions' runs passing on the same GDS and
RTL. The failing items::

   fail rule/M4.W.3: 1330 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (333.10, 17.81) in dmc_top ...
   fail rule/V6.S.1-2-3: 48372 of 'Min. spacing between V6 : 45nm' at (168.58, 89.23) in dmc_top ...
   error run: [[inserted]] ports: u_port/scan_in* matches no port of the final netlist

The V6 markers lie at the stack points of the partitions' supply pins
(19.2 um, 24.2 um and on up the strip), where pdngen builds the M5-to-M8
stacks of the top at its default cut pitch. The M4.W.3 markers lie on the
top's own M4, 0.1 to 3.5 um above the partitions' south edges, and were
not traced further. Neither was mended before landing.

The equivalence and RTL checks did not run because ``[[inserted]]`` does
not take instance pins as ports. Holding the partitions' scan inputs at 0
instead is the entry committed now, and a run of those two checks alone
(``signoff run signoff/dmc_top.toml --only equiv,rtl``) passed with it::

   PASS  equiv        6 of 6 items passed, 61 s
   PASS  rtl          6 of 6 items passed, 62 s


.. image:: top-layout-1.png
   :width: 640
   :alt: the routed strip
