Placement without its own repair
================================

Run inverters-1 found that most inverter pairs of the port come from the
repair inside timing-driven global placement, not from synthesis. This
run laid out the netlists of release 1.0 with that repair kept from
changing the netlist (``global_placement -timing_driven
-keep_resize_below_overflow 0`` in the partitions' placement step), so
that ``repair_design`` after placement buffers the nets alone. The change
is not kept: the partitions and flat timing pass, but sign-off's slack
check at the top failed on one hold path, and the margins that closed
it in the stage log took most of the gain and nearly all the top's setup
slack.

Cause and effect
----------------

The placer's repair had rebuilt 2,468 nets of the port as chains of
inverter pairs and buffers (2,333 inverters and 3,002 buffers), and put
364 inverters and 720 buffers into the channel. Without it the
partitions keep the inverters of synthesis only, and ``repair_design``
buffers the same nets for slew and load with plain buffers (923 in the
channel, 2,982 in the port). Inverter pairs in the port fell from 1,469 to 232.
The slack after placement fell (channel 168.5 to 68.5 ps, port 120.8 to
70.3 ps in the stage logs), and repair after the clock tree made it up.

Counts from each ``final.def`` without fill, tap and decap cells, with
slack and hold from the finish stage's log:

.. list-table::
   :header-rows: 1

   * - Level, layout
     - Buffers
     - Inverters
     - HB
     - All
     - Slack / hold (ps)
   * - channel, release 1.0
     - 1,738
     - 3,156
     - 1,841
     - 19,727
     - 147.6 / 11.1
   * - channel, placer's repair held
     - 2,024
     - 2,891
     - 1,677
     - 19,584
     - 149.9 / 10.7
   * - port, release 1.0
     - 6,420
     - 5,585
     - 4,529
     - 40,283
     - 68.2 / 11.5
   * - port, placer's repair held
     - 7,030
     - 3,933
     - 4,402
     - 39,114
     - 79.4 / 12.1
   * - top, release 1.0
     - 4,903
     - 1,371
     - 1,765
     - 9,443
     - 77.5 / 8.1
   * - top on these partitions
     - 4,563
     - 1,371
     - 2,459
     - 9,797
     - 19.1 / 5.2
   * - top, routed hold margin 5 ps
     - 4,192
     - 1,371
     - 3,647
     - 10,614
     - 3.3 / 10.3
   * - top, 5 ps in the shift-mode repair only
     - 4,485
     - 1,371
     - 2,825
     - 10,085
     - 1.6 / 6.4

Flops, logic, clock gates and ties are those of release 1.0 in every
row. The strip would hold 127,247 cells against 128,634, and 16,868
inverters against 19,580.

Checks
------

``signoff run --only slack,electrical`` passed on both partitions
(channel setup 0.150 ns and hold 0.011 ns, port 0.087 and 0.012 ns), and
``make flat-timing`` passed with 0 of 384 checks failed (func SS setup
+25.0 ps, shift FF hold +6.0 ps). The top failed::

   FAIL  slack        41 of 42 items passed, 210 s
           fail hold/shift/FF: -0.002867 ns (at least 0), scan_in[6] to g_link[1].u_to_channel.q[135]$_DFF_P_/SI; 1 of 5424 endpoints miss, by 0.002867 ns in all
   figures: period_ns=1.176 setup_slack_ns=0.018017 hold_slack_ns=-0.002867

The path runs from the scan input through one repair buffer to the first
flop of the chain, and lies wholly in the top, whose shift-mode hold is
repaired to 2 ps before the last detailed route. It changed only because
the top was laid out again around the new partition views. The port's
slower input cones also took the top's setup slack from 0.068 to 0.018
ns (``host3_wdata_valid`` into ``u_port``, whose view asks 52.8 ps of
setup at that pin against 10.1 ps in release 1.0). A routed
hold margin of 5 ps at the top closed hold in the stage log but took
1,188 more hold cells and left 3.3 ps of setup. The same margin in the
shift-mode repair alone took 366 more hold cells and left 1.6 ps. Neither
was checked further.

Not run
-------

Equivalence, the RTL check, DRC, LVS and the benches were not run on
these layouts. The change and the top's margin were taken back.
