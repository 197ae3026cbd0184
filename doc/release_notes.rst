Release notes
=============

Release 2.0
-----------

Release 2.0 is the 1 GHz grade of the strip: ``core_clk`` at 1.000 ns in
``func``, the DRAM clock at 250 MHz, every other target as in release 1.2.
It is not released yet. One ``make signoff SIGNOFF_RECORD=1`` on a
clone of ``88cfc7a`` gave SIGNOFF PASS at every level and passed
every project check (``runs/signoff-grade-2.rst``).
The run with the release bars, the hand-off and a second DRC draw are
still to come.

Changes against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.2's ring-reset change, an ECO patch until now, is part of
  ``rtl/`` and ``tb/``, and every level is laid out anew from synthesis.
- The host ingress's write-data queue writes its free slot in every cycle
  and keeps it only on a push, so the host's ``wdata_valid`` reaches no
  clock gate. At 1.0 ns that path failed by 96.8 ps (``runs/grade-1.rst``).
- A read is outstanding from the second edge after its RD, so a stray beat
  sampled at the edge after the RD is dropped instead of being taken as the
  read's beat 0. RL must be at least 1.
- No register takes the asynchronously set ``ring_rst_early``. The ring
  input, ready and return registers are cleared from registered forms of
  the ring reset, and ``ring_out_valid`` is gated like ``ring_out_ready``,
  so no word in flight comes out after a ring reset of any width.
- Each ring node samples its ring-side registers into a core-side stage a
  fixed number of core edges after every ring edge, and the reload after a
  core reset copies that stage, as a commit does. A ring write that reaches
  a node around the reload is copied whole or not at all.
- ``ring_landing`` ends after 63 core cycles, so a ring reset pulse that
  only the core side's synchronizer sees no longer keeps the next reload,
  recovery and ``hostN_ready`` waiting.
- Budgets: link, reset and ring-hold pins of both partitions 595 ps (700),
  the port's host inputs 690 ps (720) and host outputs 695 ps (670).
- The host inputs' hold is repaired in the port partition alone, and the
  top's ECO stage takes the route stage's hold cells off the host outputs.
- The host must program the timing registers and ``T_INIT`` for 250 MHz
  before the first commit of ``CTRL.init`` (``doc/interface.rst``, Timing
  parameters; values in ``doc/integration.rst``), and the interface's
  validity rules now bound tREFI from below and require RL of at least 1.

Known misses
~~~~~~~~~~~~

- Setup at the top is +9.6 ps, and where the top's tree puts the
  port's clock pin differs between builds of one commit by about 20 ps,
  which the host paths' margins only just absorb.
- A ring reset pulse that only the core side's synchronizer sees leaves
  ``ring_out_ready`` high, and a commit that reaches a node in the 63
  cycles of ``ring_landing`` after it is dropped without a sign to the
  host (``doc/protocol_models.rst``). The interface's rule that both
  domains see every pulse leaves this case out.

Release 1.2
-----------

Release 1.2 is release 1.1 with one functional change, made as an ECO on
release 1.1's routed layouts. A ring reset alone that falls near the
release of a core reset had an outcome that depended on the pulse's width:
after a long pulse the reloads copied the ring side's reset values, after
a 3 ns pulse falling 19 to 22 cycles after the release they copied the old
values. The interface now states the outcome by the ``core_clk`` edge at
which ``ring_rst_n`` falls, for every pulse width, and the design follows
it.

Release 1.2 is commit ``a829670``. One ``make signoff`` from a clean
checkout of that commit, with an empty ``build/``, rebuilt release 1.1's
layouts byte for byte, applied the ECO to every level, gave SIGNOFF PASS
with the release bars for the channel, the port partition and the top,
and the project's checks passed in the same run. ``make handoff`` followed
on the same build, and a second draw of DRC windows passed on the build of
a first run whose layouts are the same file for file
(``runs/signoff-strip-5.rst``).

The rule
~~~~~~~~

``doc/interface.rst``, A ring reset near a core reset: a fall up to edge 2
acts as both resets, from edge 3 to edge 22 every node keeps its reset
values, at edge 23 only the port partition does, and from edge 24 the
reloaded values stand, each boundary with one edge of band. Where the
committed values are left in neither domain, every ``hostN_ready`` stays
low and the host rewrites and commits. ``ring_out_ready`` stays low from
the assertion until the eighth ring edge after the release, for any width.
The rule was model-checked first (``doc/protocol_models.rst``, Reload
model: release 1.1's reload fails it in 9 steps), and the change was
reviewed on the specification and the change alone
(``doc/design_review.rst``, R5-1 to R5-15).

The patch
~~~~~~~~~

``eco/ring_reset_rtl.patch`` and ``eco/ring_reset_tb.patch``, applied by
make to a copy of ``rtl/``, ``tb/`` and ``model/``:

- The ring node keeps ``ring_busy`` from ``ring_hold`` until its ring side
  has left the reset and is seen live (a new register, ``ring_landing``,
  spans the gap after a short pulse). A reload in that time waits and
  copies the reset values; a commit in that time is dropped.
- ``top_ring`` holds its ready register low while the early ring reset, or
  its copy one ring edge later (a new register, ``early_seen``), is high:
  after a pulse shorter than a ring period, ``ring_out_ready`` had risen
  for two ring cycles in the middle of the reset.
- The bench's ``test=ring_reset`` run goes on with the ring window: a
  ring reset alone at every edge from −4 to 33 after a core reset, with
  3 ns and 35 ns pulses, 70 cases, each checking ``hostN_ready``,
  ``ring_out_ready``, the read-back and traffic, with an access in the first
  cycle after each reset. It fails on release 1.1's node (a sign-off fault
  of the top). A credits run counts the 37 queue and 32 write-buffer credits
  of every channel after a start-up and a core reset and fills one queue to
  its depth (``make eco-credits``).

The ECO
~~~~~~~

``scripts/eco_plan.py`` finds the changed registers by simulating both
synthesized netlists on the same random values, and writes their cones as
edits; ``flow/common/partition_functional_eco.tcl`` builds them on each
routed database with every start cell locked, stitches each new register
into its neighbour's scan chain, and routes only the changed nets, the
others held as special wires (``runs/eco-1.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Cells removed
     - Cells moved
     - Nets rerouted
     - Goals (added, removed, moved, rerouted)
   * - ``dmc_channel``
     - 26
     - 5
     - 0
     - 52
     - 26, 24, 0, 74
   * - ``dmc_port``
     - 13
     - 5
     - 0
     - 37
     - 13, 9, 0, 44
   * - ``dmc_top``
     - 3
     - 0
     - 0
     - 10
     - 3, 0, 0, 13

Ports, pins, pin order, outline, placement and clock tree are kept at
every level (sign-off's ``frozen`` check). Setup at SS: channel +41.1 ps
(+103.2 ps in 1.1), port +41.5 ps (+40.7), top +45.4 ps (+45.4); hold at
FF +10.6, +11.6 and +7.0 ps (+10.6, +11.6, +8.0); across the levels +52.9 ps
of setup and +10.8 ps of hold, as in 1.1. Power at SS with the workload's
activity: channel 35.35 mW (35.34 in 1.1), port 4.107 mW (4.106), top
147.75 mW (147.73). Cells as placed: 124,821 (124,726 in 1.1).

Open items
~~~~~~~~~~

``signoff/pending`` is empty. Outside the checks (the README's Open):

- **Mutants** at the port level (16 of 20 in control logic, 17 in 1.1) and
  the channel level (27 of 30, 28 in 1.1) are one below release 1.1's,
  each from a survivor in the changed ring node, with neither a test nor
  a proof; port mutant 103 (1.1's 102) is settled within the reload model
  only.
- **Ring reset:** ``ring_landing`` has no bound of its own (design review
  R5-2); the table's boundaries other than edge 23 are not tested for
  their band; no run at the ``core_clk`` of ``shift``.
- **Channel setup** at SS fell to +41.1 ps, on the new path from
  ``ring_hold``.
- The items of release 1.1 stand: cells over the estimate, the inverters
  and hold cells not recovered, the host input budget of 720 ps, and the
  estimates through the register files' views.

Release 1.1
-----------

Release 1.1 is release 1.0 with fewer cells. The RTL differs only in the
queue depth, 37 entries where 1.0 had 36. The buffers, hold cells and
ties that the layout added were reduced at their causes, and the outline
and depth were set again from the result. Every target of the
specification holds as in 1.0, and no function was removed.

Release 1.1 is commit ``2506847``. One ``make signoff`` from a clean
checkout of that commit, with an empty ``build/``, built every level and
gave SIGNOFF PASS for the channel, the port partition and the top, and the
project's checks passed in the same run. ``make handoff`` followed in the
same checkout, and ``make gate-latency`` passed on the same build once its
reading of the bench's log was mended at ``8394395``
(``runs/signoff-strip-4.rst``).

Changes against 1.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Cause it removes
     - Run
   * - The register files' constant pins share a tie cell in runs of 16
       neighbours, kept from repair.
     - One tie cell a pin, 369 a channel.
     - ``buffers-1``
   * - Hold repair may use the HB3 and HB4 delay cells.
     - Strings of up to four HB1 or HB2 cells on one input.
     - ``buffers-1``
   * - The port partition has no fanout limit, BUFx4 input buffers and no
       BUFx2 or BUFx3 repeaters.
     - Fanout buffers that slew did not need, and weak repeaters that
       global routing then found over the slew limit.
     - ``buffers-1``
   * - Each register file's clock buffer is fed one level above its leaf.
     - Register files clocked 17 ps after the registers that feed them.
     - ``partition-hold-1``
   * - Scan chains are stitched in the order of the clock tree.
     - Scan links between leaves clocked apart, 845 hold cells in the port.
     - ``partition-hold-1``
   * - Link, reset and ring inputs of the partitions have a least external
       delay of 15 ps, and ring outputs must arrive 40 ps after their mean.
     - Hold padding for a 0 ps context that no placement gives.
     - ``hold-budget``, design review R3
   * - The top's clock tree is balanced on the partitions' mean register
       arrival.
     - The top's registers clocked up to 40 ps after the channels'.
     - ``hold-budget``
   * - The port partition's host input budget is 720 ps.
     - Host inputs reaching the port after its budget at SS.
     - ``outline-1``
   * - Queue depth 37, and the partitions' growth measured again.
     - A channel at 51.7% of its outline at depth 36 once the cells were
       reduced.
     - ``outline-1``, design review R4

Tried and not taken: registers stored in the complement (sign-off's RTL
check cannot pair them), the inverting gates of fractional drive (more
cells once routed), placement without its own repair (more hold cells at
the top), a narrower or shorter channel (did not route) and the
constraints read again after global routing (more hold cells). Runs
``inverters-1``, ``inverters-2``, ``outline-1`` and ``port-gated-1`` record
them.

Cells and power
~~~~~~~~~~~~~~~

Counted by ``make cell-census`` on the routed layouts of each release.

.. list-table::
   :header-rows: 1

   * - Class
     - Strip, 1.0
     - Strip, 1.1
   * - flops
     - 32,260
     - 32,592
   * - logic
     - 42,584
     - 43,315
   * - clock gates
     - 780
     - 788
   * - buffers
     - 18,275
     - 20,551
   * - inverters
     - 19,580
     - 19,102
   * - hold cells
     - 13,658
     - 8,261
   * - ties
     - 1,497
     - 117
   * - all
     - 128,634
     - 124,726

At depth 36 the recovered strip held 120,463 cells. Depth 37, which
fills the channel's outline at 53%, adds about 940 cells to each channel
copy (``runs/outline-1.rst``). The tables of each level are in
``runs/signoff-strip-4.rst``.

Sign-off's power at SS with the activity of ``test=workload``, an
estimate because the register files' power is fixed:

.. list-table::
   :header-rows: 1

   * - Level
     - 1.0
     - 1.1
   * - ``dmc_channel``
     - 35.2 mW
     - 35.3 mW
   * - ``dmc_port``
     - 4.1 mW
     - 4.1 mW
   * - ``dmc_top``
     - 147.3 mW
     - 147.7 mW

Setup slack at SS fell with the cells removed (channel +147.1 to
+103.2 ps, port +81.9 to +40.7 ps, top +68.3 to +45.4 ps), and hold held
(+10.6, +11.6 and +8.0 ps at FF).

Open items
~~~~~~~~~~

``signoff/pending`` is empty. Outside the checks:

- **Cells.** 124,726 as placed, 5.7% over the specification's estimate.
  The depth that comes nearest 118,000, 35, leaves the channel at about
  51% in the smallest outline that routes.
- **Cells not recovered.** The inverters behind the flops' ``QN``
  outputs, since sign-off's RTL check cannot pair registers stored in the
  complement, and the port's repeaters and host-input hold cells.
- **Host input budget.** 720 ps, because the top's hold repair makes some
  host port buffers hold cells for a cause not yet found.
- **Surviving mutants.** Top 92 and port 102 have neither a test nor a
  proof, and channel mutant 95 rests on the read buffer's lemmas.
- **A ring reset soon after a core reset** can leave every ``hostN_ready``
  low until the host commits its configuration again.
- **Sampled DRC.** The deck runs on a sample of each die's windows.
- **Not run.** A testbench run that counts the 37 queue credits, the
  release bars (``signoff run --release``) on the release build, and DRC
  with another seed.

The estimates of release 1.0 stand: timing and power through the register
files rest on their typical-only views and fixed power.

Release 1.0
-----------

Pomelo-DMC 1.0 is the four-channel Wide I/O SDR DRAM controller as one
hard block, ``dmc_top``, in ASAP7 at 850 MHz. It holds the port partition,
which decodes, arbitrates and switches the four host ports through a 4x4
crossbar, and four copies of the channel partition, which queue and
schedule requests and drive the 128-bit PHY interfaces on the north edge.
The RTL is frozen at commit ``0b0d087``. Three changes followed the first
freeze at ``31412e2``, each for a report named in its commit: two
registered reset stages of each channel's own, fifteen scan chains of
about 2,200 flops, and a queue depth of 36. The layout is built by ``make
signoff`` from a clean checkout.

Release 1.0 is commit ``6ffe97e``. One ``make signoff`` from a clean
checkout of that commit, with an empty ``build/``, built every level and
gave SIGNOFF PASS for the channel, the port partition and the top, and the
project's checks passed in the same run. ``make handoff`` followed in the
same checkout (`Release commit and sign-off figures`_).

Contents
~~~~~~~~

``make handoff`` writes the release's views into ``build/handoff``. They
are described in `Integration notes <integration.rst>`__ ("Hand-off
views").

.. list-table::
   :header-rows: 1

   * - View
     - Levels
   * - GDS, routed netlist, SPEF, LEF
     - ``dmc_top``, ``dmc_port``, ``dmc_channel``
   * - Liberty at SS, TT and FF
     - ``dmc_top``, ``dmc_port``, ``dmc_channel``
   * - constraints of ``func`` and ``shift``
     - ``dmc_top``, ``dmc_port``, ``dmc_channel``
   * - partition budgets
     - ``dmc_port``, ``dmc_channel``
   * - PHY pin order, scan chains and M9 feed points, as tables
     - ``dmc_top``
   * - insertion delay of each clock pin, as a table
     - ``dmc_top``, ``dmc_port``, ``dmc_channel``
   * - ``MANIFEST`` with the SHA-256 of every file
     - all

Checks
~~~~~~

Each level is judged by the ``signoff`` command, configured in
``signoff/`` with the locked limits of the specification. It runs the
self-checking top-level testbench on the RTL and the netlists with
coverage and mutants, equivalence, clock-domain crossings, setup and hold
in both modes at SS and FF on extracted parasitics with 5% OCV, port
budgets and skew at the port registers, slew, capacitance and fanout,
placement, routing, antennas, the power grid and its static drop, DRC and
LVS. The project's own checks cover the rest:

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
   * - utilization, gaps, SLVT share, cells and macros, summed drop
     - ``check-targets``
   * - timing across the levels with every level's parasitics
     - ``flat-timing``
   * - scan shift through every chain of the routed netlists
     - ``scan-shift``
   * - control outputs known after reset from an unknown state
     - ``xstate``
   * - PHY pin order, scan chains and insertion delays of the hand-off
     - ``handoff``
   * - six surviving mutants that change no output, by formal proof
     - ``proofs``

Each of these has a fault case that must fail (``check-targets-fault``,
``flat-timing-fault``, ``scan-shift-fault``, ``xstate-fault`` and
``handoff-fault``, and one for each proof).

Figures of the release, each with its run, are in the README ("Targets
and results") and in ``runs/signoff-strip-3.rst``.

Open items
~~~~~~~~~~

``signoff/pending`` is empty. Outside the checks:

- **A ring reset soon after a core reset** can leave every ``hostN_ready``
  low until the host commits its configuration again. A probe of a
  surviving mutant found it; the interface does not define the case, and
  the RTL is unchanged.
- **Surviving mutants.** At the release commit three survivors of the
  top and port levels (top 5 and 92, port 102) had neither a test nor a
  proof, and eight survived at the channel level. Top 5 has since been
  shown by a proof, and five of the channel's survivors are caught by the
  bench. Top 92 and port 102 stay open (``tb/README.rst``).
- **Cells.** 128,634 as placed, 9% over the specification's estimate, most
  of it in the port partition's write-data FIFOs.
- **Sampled DRC.** The deck runs on a sample of each die's windows.

Estimates
~~~~~~~~~

- Timing through the register files rests on their typical-only Liberty
  views, used at every corner with a 10% derate.
- The register files' power is fixed at 2.2 mW (128x64) and 1.4 mW (64x64),
  so the power, current and static drop of every level are estimates.
- The drop is computed with feed points on an assumed 40 um bump pattern,
  not on the chip's bump map.

Not checked
~~~~~~~~~~~

- The timing models were not compared with flat timing in a chip context.
- The LEF abstract was not read back by a chip-level router.
- Scan capture and any pattern beyond a shift were not simulated.
- Hand-offs built with other router thread counts, or on other machines,
  were not compared. Two built from scratch at one commit with four
  threads were identical file by file (``make handoff-compare``).

Release commit and sign-off figures
-----------------------------------

The release commit is ``6ffe97e``. ``make signoff`` ran once, unbroken,
from a clean clone of it with an empty ``build/`` on 2026-12-21 and took
1 h 54 min (``runs/signoff-strip-3.rst``).

.. list-table::
   :header-rows: 1

   * - Level or check
     - Result
   * - ``dmc_channel``
     - SIGNOFF PASS, 27 checks
   * - ``dmc_port``
     - SIGNOFF PASS, 26 checks
   * - ``dmc_top``
     - SIGNOFF PASS, 30 checks
   * - ``check-targets``, ``flat-timing``, ``scan-shift``, ``xstate``
     - passed (flat timing 0 of 384 items failed)
   * - ``make handoff``
     - 33 files, ``MANIFEST`` naming ``6ffe97e`` and a clean tree
   * - ``make gate-latency``
     - 5 cycles on the request path and 6 on the response path to every
       channel

The routed layouts are equal byte for byte to those of the earlier run
``signoff-strip-2``. Each level passed again as a whole at the release
commit with ``signoff run --release``, which fails on any open item
(channel 28 checks, port partition 27, top 31), with the same figures.

Commits after ``6ffe97e`` change the testbench, its fault cases and their
list in the top's sign-off configuration, the proofs, CI and the
documents. They change neither the RTL, nor the constraints, nor the
layout scripts. They add a same-line sweep that covers DR-10 of the
design review, bench steps that catch five of the channel level's eight
surviving mutants, and proofs for top mutant 5 and channel mutants 10 and
28. They were not part of the release run. They were checked by the runs
named in ``tb/README.rst``, and every level passed again as a whole under
the release bars at ``0099c9b`` on the release's layouts
(``runs/signoff-after-release-1.rst``).
