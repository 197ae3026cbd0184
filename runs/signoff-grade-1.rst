Sign-off of release 2.0, first run
==================================

``make signoff SIGNOFF_RECORD=1`` ran from a clean clone of commit
``0f5ba60`` with an empty ``build/`` (``make -j3 PNR_THREADS=5``, sign-off
at ``-j 14``). It rebuilt every level from the RTL to GDS with the
configuration of ``runs/grade-1.rst`` (trial 12), ran sign-off on the
channel, the port partition and the top in turn, each with ``--record``,
and then the project's checks. Every level gave SIGNOFF PASS at 1.0 ns and
every project check passed except the credits run. The run took 46
minutes. ``runs/signoff.csv`` holds its figures.

::

  SIGNOFF PASS dmc_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS dmc_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS dmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  targets: PASS (0 failed)
  PASS flat timing: 0 of 412 checks failed
  SCAN PASS
  XSTATE PASS
  gate-latency: pass (build/gate_sim/latency/latency.log)
  BENCH FAIL at 5714.000 ns (cycle 5714): ch3 idle after traffic after the start-up with 117 queue credits for 118 requests
  bench-credits: FAIL, exit 0 (build/gate_sim/bench/credits.log)

.. list-table:: Sign-off figures at 1.0 ns against release 1.2's at 1.176 ns (``signoff-strip-5``)
   :header-rows: 1

   * - Figure
     - ``dmc_channel``
     - ``dmc_port``
     - ``dmc_top``
   * - cells as placed
     - 19,066 (19,178)
     - 39,604 (39,053)
     - 11,043 (9,056)
   * - utilization
     - 52.75% (52.99%)
     - 50.35% (50.61%)
     - 78.2% (78.0%)
   * - setup at SS, func
     - +69.8 ps (+41.1)
     - +22.5 ps (+41.5)
     - +8.5 ps (+45.4)
   * - hold at FF
     - +10.5 ps (+10.6)
     - +10.1 ps (+11.6)
     - +8.5 ps (+7.0)
   * - power at the workload, SS
     - 39.9 mW (35.3)
     - 6.1 mW (4.1)
     - 168.2 mW (147.8)
   * - static drop, worst rail
     - 0.421% (0.372%)
     - 0.310% (0.184%)
     - 0.999% (0.743%)
   * - mutants, all and control
     - 90% and 95%
     - 96.7% and 80%
     - 90% and 90%
   * - latency, request and response; cycles per line
     - 5, 6; 4.00
     - 5, 6; 4.00
     - 5, 6; 4.00

The strip holds 126,911 cells (1.076 times the estimate of 118,000) and
20 macros, SLVT on 4.95% of them. The drop at the top and in the channel
sums to 1.420% on VDD and 1.132% on VSS against 2.5%. Power rose by 13% in
the channel, where the register files take 36.2 of the 39.9 mW, and by
49% in the port partition, whose write-data queues now clock their free
slot in every cycle that the queue is not full.

Flat timing passed all 412 checks with setup of +0.3 ps at SS, inside
``u_port`` on a host path, and hold of +9.9 ps at FF. The latest host input
reached the port's pins 681.6 ps after its mean at SS (budget 690), the
earliest 22.1 ps at FF, and ``ring_hold`` reached ``u_ch3`` at 446.6 ps
(budget 595). The top's reference register sat at 539.0 ps at SS, against
552.0 ps in trial 12: this run's layouts are not trial 12's, because
trial 12 routed the top on 8 threads and this run on 5, and the router's
results depend on the thread count. The top's +8.5 ps and the strip's
+0.3 ps are the thinnest figures of the run.

The credits run
---------------

The credits run of the locked bench (``make bench-credits``) failed on
``u_ch3``: when the hosts went idle after traffic, the channel had returned
117 queue credits for 118 requests and 65 write-buffer credits for 66
writes, and 47 for 48 after the core reset. The same run fails alike on
release 1.2's RTL at 1.0 ns (commit ``935fc52``) and passes on release
2.0's RTL at 1.176 ns, so the RTL change of release 2.0 is not its cause.
In a scratch copy of the bench that counts again 200 cycles later, the
counts after the start-up matched: the last credit was still on its way
when the bench counted. The bench is locked in this release, so the run
stays a listed miss in ``signoff/pending``, and CI reports it as one.
Whether a credit can be lost in some other traffic was not examined
beyond that.

What was not run
----------------

- ``make signoff`` with the release bars (``--release``) on this build,
  ``make handoff`` and a second draw of DRC windows.
- The queue depth was not set again from the placed channel.

The picture of the routed top is ``runs/signoff-grade-1.png``.
