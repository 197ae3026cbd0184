Sign-off of release 2.0 with the faults of its sources mended
=============================================================

Five faults of release 2.0's sources were mended in the RTL, each with a
test of the project's own that fails on the unmended RTL: a stray read beat
taken for a read (``rtl/chan_read_buffer.sv``), a ring word after a ring
reset shorter than a ring period and registers that took the
asynchronously set ``ring_rst_early`` (``rtl/top_ring.sv``), a reload that
copied the ring side with nothing to keep a ring write away, and an
unbounded ``ring_landing`` (``rtl/dmc_ring_node.sv``, ``rtl/chan_regs.sv``,
``rtl/port_config.sv``). Every level was laid out anew from synthesis. The
locked bench's credits run now waits until the channels are quiet before
it counts, and passes at 1.0 ns.

Closing the top
---------------

The first layout of the changed RTL, with release 2.0's flow, met the
channel (+105.8 ps) and the port partition (+13.0 ps) but not the top,
whose host inputs missed in sign-off's timing check:

::

  FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.020546 ns (at least 0), host1_wdata[70] to u_port/host1_wdata[70]; 35 of 5409 endpoints miss, by 0.2001 ns in all

Flat timing gave the same picture: the latest host input reached the
port's pins 698.3 ps after the port's mean clock arrival at SS, against
the port's budget of 690 ps. The host outputs had room in sign-off
(+56.8 ps) but only +4.3 ps in flat timing, because the route stage's hold
pass had put up to three delay cells on a host output (HB2, an HB1 as port
buffer and HB2, 148 ps at SS) that sign-off, one corner at a time, did not
need: a host output with its port buffer alone stood 74.9 ps clear of hold
at FF. The route stage reads the port budgets from a reference register
that ``at_mean_arrival`` chooses over all corners at once, 496 ps at SS
against sign-off's 589 ps.

Three attempts followed, each judged on sign-off's timing check and ``make
flat-timing`` of a build:

1. A BUFx4 before ``u_port/core_clk`` in the top's ECO stage, after every
   repair, to move the port's mean later, and the route stage's hold cells
   off the host outputs with their port buffers made BUFx4f in SLVT. The
   working build passed both checks (sign-off +3.2 ps, flat timing
   +3.6 ps), but the first clean build put the port's clock pin 18 ps later
   than the working build of the same commit, and flat timing read the
   host outputs 18.0 ps short there. The window that the host inputs and
   outputs share across the levels was then about 7 ps wide.
2. The port partition's host output budget from 670 ps to 695 ps, so that
   the port's own paths leave 55 ps to the top instead of 30. With the
   BUFx4 still in place the working build kept +0.8 ps of hold at FF on a
   host input; without it, sign-off read +9.6 ps of setup and +9.9 ps of
   hold, and flat timing +19.9 ps and +10.2 ps. The BUFx4 came out.
3. The second clean build, with the same inputs as that working build, made
   another top: the route stage's hold pass had made 33 host input port
   buffers delay cells, the latest host input came 704.8 ps after the
   port's mean, and sign-off's top check failed by 18.6 ps on
   ``host2_wdata_valid``. The ECO stage now takes those cells off the host
   inputs too, since the port partition repairs the host inputs' hold
   itself. The top rebuilt with it came out as the working build's.

.. list-table:: The top's host paths at SS, and flat timing
   :header-rows: 1

   * - Build
     - Sign-off, top setup
     - Flat timing, setup
     - Flat timing, hold at FF
     - Latest host input after the port's mean
   * - first layout, working build
     - −20.5 ps
     - −15.4 ps
     - +6.1 ps
     - 698.3 ps
   * - attempt 1, working build
     - +3.2 ps
     - +3.6 ps
     - +6.1 ps
     - 671.5 ps
   * - attempt 1, first clean build
     - +14.8 ps
     - −18.0 ps
     - 
     - 649.9 ps
   * - attempt 2 with the BUFx4, working build
     - +32.6 ps
     - +10.4 ps
     - +0.8 ps
     - 643.2 ps
   * - attempt 2 without it, working build
     - +9.6 ps
     - +19.9 ps
     - +10.2 ps
     - 669.0 ps
   * - attempt 2, second clean build
     - −18.6 ps
     - −8.3 ps
     - 
     - 704.8 ps
   * - attempt 3, that build's top made again
     - +9.6 ps
     - +20.1 ps
     - +10.3 ps
     - 669.0 ps

Two builds of the same commit made different tops, and what made them
differ was not found: the synthesized netlist, the floorplan and both
partitions were the same file for file, and the tops differed from
placement on (6,446 against 6,445 cells). A top that misses this way can
come again.

The run
-------

``make signoff SIGNOFF_RECORD=1`` ran on a clone of commit ``88cfc7a``
(sign-off at ``-j 14``, the router at 5 threads). Its layouts were built
in that clone by make from an empty ``build/`` at ``f48359f``; after the
ECO stage's change, make redid the partitions' ECO stage (the same files
as before) and the top from placement. Sign-off ran on the channel, the
port partition and the top in turn, each with ``--record``, and then the
project's checks. Every level gave SIGNOFF PASS at 1.0 ns and every
project check passed. ``runs/signoff.csv`` holds its figures.

::

  SIGNOFF PASS dmc_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS dmc_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS dmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  targets: PASS (0 failed)
  PASS flat timing: 0 of 412 checks failed
  scan-shift: pass (build/gate_sim/scan/scan.log)
  xstate-rtl: pass (build/gate_sim/xstate/rtl.log)
  xstate-gate: pass (build/gate_sim/xstate/gate.log)
  gate-latency: pass (build/gate_sim/latency/latency.log)
  bench-credits: pass (build/gate_sim/bench/credits.log)

.. list-table:: Sign-off figures against release 2.0's first recorded run (``signoff-grade-1``)
   :header-rows: 1

   * - Figure
     - ``dmc_channel``
     - ``dmc_port``
     - ``dmc_top``
   * - cells as placed
     - 19,385 (19,066)
     - 40,197 (39,604)
     - 8,521 (11,043)
   * - outline
     - 96.768 x 88.56 um (95.904)
     - 174.528 x 88.56 um (174.096)
     - 611.28 x 106.92 um (607.392)
   * - utilization
     - 53.19% (52.75%)
     - 50.50% (50.35%)
     - 78.0% (78.2%)
   * - setup at SS, func
     - +105.8 ps (+69.8)
     - +22.4 ps (+22.5)
     - +9.6 ps (+8.5)
   * - hold at FF
     - +10.7 ps (+10.5)
     - +10.0 ps (+10.1)
     - +9.9 ps (+8.5)
   * - power at the workload, SS
     - 39.9 mW (39.9)
     - 6.2 mW (6.1)
     - 168.5 mW (168.2)
   * - static drop, worst rail
     - 0.421% (0.421%)
     - 0.261% (0.310%)
     - 1.010% (0.999%)
   * - mutants, all and control
     - 90% and 95%
     - 93.3% and 80%
     - 93.3% and 90%
   * - latency, request and response; cycles per line
     - 5, 6; 4.00
     - 5, 6; 4.00
     - 5, 6; 4.00

The strip holds 126,258 cells (1.070 times the estimate of 118,000)
and 20 macros, SLVT on 4.84% of them. The channel's outline widened by
one step of 0.864 um to hold 53% with the stage of its 129 ring-side
register bits, and the strip with it. The drop at the top and in the
channel sums to 1.431% on VDD and 1.353% on VSS against 2.5%. Flat
timing passed all 412 checks with setup of +20.1 ps at SS and hold of
+10.3 ps at FF; the latest host input reached the port 669.0 ps after
its mean (budget 690), the earliest 14.8 ps at FF, and ``ring_hold``
reached ``u_ch3`` at 424.1 ps (budget 595). The credits run passed with
the locked bench's wait for quiet channels.

What was not run
----------------

- ``make signoff`` with the release bars (``--release``) on this build,
  ``make handoff`` and a second draw of DRC windows.
- A build of the final commit from an empty ``build/`` in one go; the
  second clean build above shows that its top can differ.

The picture of the routed top is ``runs/signoff-grade-2.png``.
