Design review
=============

The plan of Pomelo-DMC was reviewed against the requirements before design
work began. The review worked concrete cases through the plan: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the hazards of the design itself. Only faults
that could be shown with a failing case were kept. Rows DR-1 to DR-17 come
from the first review of the plan. Rows R2-1 to R2-5 come from a second
reading of the plan after those fixes. R2-6 is a change of the plan made at
the first synthesis and is reviewed like the plan. R2-7 was found by the
testbench. Rows R3 and R4 come from reviews of changes made after release
1.0. Each fix is part of the design as it now stands in
`Specification <spec.rst>`__ and `Interface <interface.rst>`__.

The runs named here are runs of the top-level testbench (``test=NAME``,
listed in ``tb/README.rst``), layout runs recorded in ``runs/`` and sign-off
checks. All twelve testbench runs pass in sign-off's bench check. A row is
covered when the named run checks its failing case and passes, partly
covered when only part of that has been run, and open otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 26 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - tCCD was kept per bank. A read to bank 0 at DRAM clock n and one to
       bank 1 at n + 1 put beats of both on the shared data bus in three
       DRAM clocks. Writes collide the same way. No timer held off an
       activate for tRFC after a refresh.
     - tCCD, at least the burst length, and tRFC are channel timers.
     - The DRAM model of the testbench checks data-bus occupancy and every
       timing parameter in every run. ``test=mixed`` mixes row-hit
       reads and writes across the four banks of channel 0.
       ``test=refresh`` refreshes under traffic.
     - covered
   * - DR-2
     - high
     - Writes were granted on the request while their beats may lag. A write
       to an open row issued its column command before its beats reached the
       write buffer, and the DRAM stored a stale line. Waiting for all four
       beats before the grant instead put the queue entry at edge 9, past the
       bound of 6.
     - Grant on the request. A write-data-complete flag per entry gates the
       write's column command. Beats fill lines in grant order per channel.
     - ``test=random`` (both profiles) with beats lagging their request by
       up to the interface's 16 cycles. The DRAM model checks every line
       written.
     - covered
   * - DR-3
     - high
     - The core reset reached ``dmc_port`` last on assertion too. A host
       holding a credit sent a request in the cycles after the channels had
       entered reset. It was lost, with the remaining beats of a write.
     - ``dmc_port`` is reset first and released last.
     - ``test=core_reset`` (both profiles), a core reset alone in
       mid-traffic with a write half sent. ``hostN_ready`` must be low at
       the first edge, and every host must end with all its credits.
     - covered
   * - DR-4
     - high
     - Credits held by the host survived a core reset alone. A host holding
       k of its C credits was offered C again, held C + k, and the ingress
       FIFO overflowed at request C + 1.
     - ``hostN_ready`` per port, low from the first cycle of reset until the
       full credit count is offered again. The host then discards its
       credits, unsent beats and tags. The ring has ``ring_out_ready``.
     - ``test=core_reset`` and ``test=ring_reset``, each in mid-traffic with
       credits held, then an access in the first cycle after the ready
       rises. The host agent fails if it ever holds more than C credits.
     - covered
   * - DR-5
     - high
     - A core reset alone forgot the DRAM's state. An open bank got a second
       activate, up to eight postponed refreshes were lost, the beats of a
       read in flight landed in a line that no read owned, and
       ``phy_phase`` restarted and gave the DRAM a short clock period.
     - Recovery before ready rises: no command during reset, read beats
       ignored, power-down exit, precharge all, the lost refreshes issued.
       ``phy_phase`` keeps its four-cycle cadence.
     - ``test=core_reset`` profile ref, with a bank open, seven refreshes
       owed and a read in flight. The DRAM model checks protocol, refresh
       interval and clock period.
     - covered
   * - DR-6
     - high
     - The kit's models of ``fakeregfile_64x64`` and ``fakeregfile_128x64``
       have pins unlike the LEF and OR new data into old. A correct design
       read back X, or old OR new.
     - The project's own model of each macro, with the LEF's pins,
       overwrite, a one-cycle read and a stated read-during-write outcome,
       used in every simulation.
     - Every run uses the project's models on the RTL, and ``test=random``
       writes lines twice in a row. Sign-off's gatesim check runs the bench
       with the same models on the synthesized and final netlists of every
       level (signoff-channel-5, signoff-port-4, signoff-top-2).
     - covered
   * - DR-7
     - high
     - M6 over ``u_ch0`` could not carry the links to channels 1 to 3:
       1,017 link wires (339 bits each, before the request word was
       narrowed) plus clock, reset and scan would fill about 94% of
       the 1,110 tracks that the M8 stacks leave, more than the router can
       complete.
     - A south spine of about 14 um owned by the top carries channel 3's
       link and station, the ring return, the reset pipeline and the clock
       trunks.
     - The routed top (``runs/top-layout-1.rst``): the links take 608 of
       the 1,395 free M6 tracks over ``u_ch0`` (43.6%) at global route, no
       gcell edge is short of free tracks, and detailed routing ends with
       no violation.
     - covered
   * - DR-8
     - high
     - The top's own rows had M1 rails and M8 and M9 straps only. M1 and M8
       both run east to west, so most rails in a gap met no via and floated.
     - The top's rows get M1 and M2 rails and M5 straps stacked up to M8.
     - Unconnected-supply check of the flow in CI, and sign-off's grid
       check on the routed top, which passes (``runs/signoff-top-1.rst``).
     - covered
   * - DR-9
     - high
     - The IR split of 1.5% at the top and 1.0% in a partition gave the
       margin to the wrong level. Point feeds on thin M9 were estimated at
       1.7% to 2.7% at the top, while a partition fed along whole M5 straps
       was estimated at about 0.2% and left out the drop along M5 between
       stacks.
     - Bumps are fed over their pad footprints. The partitions' supply pins
       are the stack points on an M8 pitch of at most 10 um. The split is
       2.0% at the top and 0.5% in each partition.
     - ``signoff ir`` at each level, and the sum of the top's and a
       partition's figures (``make check-targets``). The channel read
       2.25% with thin M5 straps and reads 0.372% on VDD and 0.311% on VSS
       with 0.408 um straps at 2.7 um and its register files centred
       between them (signoff-channel-5). The port reads 0.155% and 0.195%
       (signoff-port-4). The top reads 0.759% and 0.947%, and the sums per rail
       are 1.131% and 1.257% against 2.5% (signoff-top-2, ``make
       check-targets``).
     - covered
   * - DR-10
     - medium
     - Same-line ordering needed the column, which was held only in the
       payload macro with its one read port. Chains of three requests to one
       line could not be ordered, and an entry that arrived as the older
       one's column command was picked could wait forever.
     - The column within the row is in flops. Each entry waits for the
       youngest older request to its line. The same-cycle case is defined.
     - ``test=random`` checks read, write, read chains on one line from
       every port. The channel model's ``channel_queue`` run (``make
       model``, 2,279,461 states, pass) lets a request to an entry's line
       arrive in the cycle in which that entry's column command is picked,
       and checks the data order. ``test=latency`` sweeps a second request
       from the same port across the column pick of a first one to its
       line, read then write and write then read, and counts from the ports
       the arrivals in the pick cycle. Every channel counts one of each
       order with the scoreboard's data-order check on, in ``signoff run
       signoff/dmc_top.toml --only lock,design,bench,coverage -j 4`` of
       2026-12-21 at 52efbe9, where the bench check passes. The run fails
       when a count stays 0, and also when such an arrival waits forever.
     - covered
   * - DR-11
     - medium
     - The request bound could not be decided from the PHY command. The plan
       fixed neither the edge at which an entry may first be picked nor the
       offset to the PHY, and an idle channel may be in power-down or owe
       refreshes.
     - The interface fixes both. The bound is measured with power-down
       disabled and no refresh owed, at all four phase alignments and for
       every channel. A request path delayed by one cycle must fail it.
     - ``test=latency`` measures 5 cycles on the request path and 6 on the
       response path. The fault ``tests/faults/request_delay.patch`` adds
       one register to the port's request input, and ``test=latency`` then
       reports 6 and fails (sign-off's faults check passes).
     - covered
   * - DR-12
     - medium
     - The address map was changed over the ring under traffic. ``u_port``
       switched its channel bits about 34 core cycles before ``u_ch3``
       changed its bank, row and column fields, so two lines could decode
       to one DRAM location.
     - The map and the timing parameters change only while the port and
       every channel are disabled, with queues empty and no credit
       outstanding, and are committed to every node in one step.
     - ``test=reconfig``: drain, disable, new ``CH_SHIFT``, ``BANK_SHIFT``
       and timings, enable, and traffic on lines that map to the places used
       before.
     - covered
   * - DR-13
     - medium
     - Row hits issued their only command in arrival order, so batching never
       acted and a mixed row-hit stream paid a turnaround at each change of
       direction.
     - Arrival order binds row commands only. Column commands are picked
       oldest ready, with batching.
     - ``test=mixed`` counts 28 turnarounds over 240 column commands against
       a bound of 62.
     - covered
   * - DR-14
     - medium
     - A slow host stalled other hosts' writes to the same channel, and
       deadlocked if it held a write's data until a read to another write's
       line returned.
     - The interface requires all four beats within 16 cycles of the request
       and never held back for a response.
     - Assertions of the testbench's host agent, in every run.
     - covered
   * - DR-15
     - medium
     - Sizing the outline at 53% from the first synthesis overshoots. Scan,
       about 2,000 hold buffers on the channel's 394 macro inputs and repair
       add 20% to 40%, which lands at 60% to 68%.
     - Partitions are sized from the synthesized area with scan plus the
       growth, and the outline is fixed at RTL freeze from measured areas.
     - ``make check-targets`` on the routed partitions: the channel
       routes at 49.9% and the port at 49.5% (``partitions-route-2``),
       against 53% and 50%. The port's outline is now sized for the 27%
       growth that was measured.
     - covered
   * - DR-16
     - medium
     - All channels are in R0 with their ring output on the east edge, so the
       ring output pins of ``u_ch3`` sat on the edge of the strip with no
       room to route the return.
     - An east margin of about 3 um, and the ring return in the spine.
     - The routed top has no open or router violation, the ring return
       included (``runs/top-layout-1.rst``), with an east margin of 3.024
       um.
     - covered
   * - DR-17
     - medium
     - Scan shift toggled the PHY outputs into a live DRAM stack.
     - While ``scan_en`` is high, ``phy_cs_n`` is held high and ``phy_cke``
       low.
     - ``test=scan`` raises ``scan_en`` in mid-traffic and checks both
       outputs on both clock edges while it is high. ``make scan-shift``
       shifts every chain of the routed netlists and checks both outputs
       of every channel throughout (``tb/gate/README.rst``).
     - covered
   * - R2-1
     - high
     - Recovery after a core reset alone could break a tRFC, tRAS or tWR
       that was still running. A reset one DRAM clock after a REF led to
       PREA and REF within tRFC of it. Recovery also counted with the reset
       values, because the core side had been cleared, so a DRAM programmed
       with slower parameters was driven too fast.
     - The channel reloads its core-side parameters from the ring side
       before recovery and waits W = max(tRFC, tRAS, WL + 4 + tWR, RL + 4)
       DRAM clocks before its first command.
     - ``test=core_reset``, profile ref with a reset one DRAM clock after a
       REF and profile act with resets right after an ACT and a WR, with
       tREFI programmed to 64 against 828 at reset. The DRAM model checks W
       and every parameter after the release.
     - covered
   * - R2-2
     - medium
     - An older request needs row A of a bank in which row B is open, and
       younger row-hit writes to row B keep arriving. The oldest-ready pick
       keeps serving row B and the precharge waits for every request to row
       B, new ones too. Row A waits until a forced refresh closes the bank,
       up to eight tREFI.
     - Row runs. A request is a hit at arrival only while no request of its
       bank waits for a row command, an ACT opens only the head's run, and
       the head's PRE waits until its bank has no opened entry.
     - ``test=mixed``, a row-miss read behind a stream of row-hit writes to
       the same bank, served in 585 cycles against a bound of 1,192.
     - covered
   * - R2-3
     - high
     - Nothing initialized the DRAM or wrote its mode register. The first
       activate after power-up reached a DRAM that had had no tINIT, PREA or
       REF, with a CAS latency that need not match RL.
     - The start-up sequence runs at the commit that first sets
       ``CTRL.init``: ``T_INIT`` with ``cke`` low, PREA, two REF, MRS with
       ``MODE``. A core reset alone skips it.
     - Every run starts with it, and the DRAM model rejects any command
       before it and checks the MRS value. ``test=core_reset`` checks that a
       core reset alone runs the recovery instead.
     - covered
   * - R2-4
     - high
     - The asynchronously asserted synchronizer output drove synchronous-reset
       logic directly. Assertion falls anywhere in the cycle, so some flops
       of a unit took the reset one edge before the others, or went
       metastable.
     - The synchronizer output passes two plain registers before any use as
       a synchronous reset, the port's reset included (``top_reset.sv``).
       Only ``hostN_ready``, and ``ring_out_ready`` in the ring domain, are
       gated asynchronously at the top, so that they fall in the first
       cycle.
     - ``test=core_reset`` asserts the reset at three points of the cycle
       and passes. Sign-off's crossing check passed at every level in
       ``signoff-strip-2``, the reset ports taken as asynchronous through
       the reset synchronizers.
     - covered
   * - R2-5
     - high
     - A core reset pulse shorter than the pipeline released ``dmc_port``
       before the channels had been reset. With the port's reset made from
       the synchronized reset and the last stage only, the port left reset
       while the pulse was still inside the pipeline, took requests, and
       the channels then lost them.
     - The port's reset is registered from the OR of the synchronized reset
       and every pipeline stage. ``host_block`` holds ``hostN_ready`` low
       until the port's internal reset has reached its ready register.
     - ``test=core_reset`` profile ref, with a ``core_rst_n`` pulse of 0.4
       core cycles and a request waiting at every port for the rise.
     - covered
   * - R2-6
     - medium
     - The plan's response buffer of 12 beats per channel made the port
       partition about 35,300 cells. A smaller buffer is safe only if it
       covers the credit loop. With fewer credits than a channel delivers
       during the loop, the channel waits for credits and the rate falls
       below one line per 4 core cycles.
     - 4 beats (one line) per channel, 4 response credits. The loop is
       about 8 core cycles and a channel delivers at most one beat per DRAM
       clock (4 core cycles), so 4 credits last 16 cycles, twice the loop.
     - ``test=workload`` measures 4.00 core cycles per line.
     - covered
   * - R2-7
     - high
     - A commit word that passed a node just before the node's ring reset
       had its copy land after the ring-side registers were reset, so the
       core side took reset values and every ``hostN_ready`` fell on a ring
       reset alone. ``test=ring_reset`` showed it with ``core_clk`` at 10 ns.
     - ``ring_hold``, the ring reset synchronized into ``core_clk``, gates
       every core-side copy without a register. It acts at least 10 ns
       before the ring-side registers are reset, at the 10 ns period of
       ``shift``. A reload after a core reset that meets it is retried.
     - ``test=ring_reset``, ten ring resets with a write or commit word in
       flight, five of them with ``core_clk`` at 10 ns and its edge at five
       offsets to the ring edge. ``hostN_ready`` must never fall.
     - covered

Changes after release 1.0
-------------------------

Two changes made for the cell count of release 1.1 were reviewed like the
plan, each on the specification and the change alone, before they landed.
Rows R3-1 to R3-4 come from the review of the least external delays of the
partition inputs and the top's tree balanced on the partitions' mean clock
arrival. Rows R4-1 and R4-2 come from the reviews of the queue depth, first of 35
entries and then of 37, which the layout took (R4-1).

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 26 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R3-1
     - medium
     - The derivation let the top's registers lead a partition's mean by
       15 ps, yet the host and read-data inputs kept 0 ps because the top's
       buffer and wire (8.4 ps and 13.3 ps) were taken to cover that lead.
       At a 15 ps lead the host input reaches ``u_port`` 6.6 ps before its
       mean, and both partitions still pass on their own.
     - The lead is a condition on the top, stated beside the least delays,
       and flat timing checks hold at the capture registers of these inputs
       in every copy at FF and SS in both modes.
     - ``make flat-timing``: hold slack across the levels and the earliest
       arrival of every input group against its least delay.
     - covered
   * - R3-2
     - medium
     - The ring outputs had to arrive 28 ps after their own mean and the
       next partition's inputs assumed 20 ps, so the pair left 8 ps for the
       skew between two partitions' ring trees, against 9.3 ps measured.
     - The ring outputs must arrive 40 ps after their mean (an output delay
       of −32 ps), which leaves 25 ps of skew at a least input delay of
       15 ps.
     - Each partition's sign-off timing on ``ring_out_*``, and flat timing
       of the ring inputs of every copy.
     - covered
   * - R3-3
     - low
     - The 20 ps least delay took the lead off an arrival whose launch
       clock already led, and left out the 5% early derate. The port's
       ``core_rst`` has 31.6 ps of clock-to-output and 7.1 ps of wire,
       36.8 ps derated, which leaves 1.8 ps above 20 ps at a 15 ps lead.
     - 15 ps for every link, reset and ring input, from the smallest
       derated clock-to-output and wire less the lead and 5 ps.
     - ``make flat-timing``, earliest arrival at ``u_port`` ``core_rst``
       and ``ring_hold``.
     - covered
   * - R3-4
     - medium
     - The least delays are properties of the context but were handed off
       as properties of the partition. A faster station cell at the top
       (about 10 ps less clock-to-output) would bring ``u_ch0`` ``xb_*``
       below its least delay, and only flat timing would show it.
     - The specification and the integration notes state the conditions
       (clock-to-output and wire of the driving register, the top's lead),
       and flat timing must pass after every change of the top.
     - ``make flat-timing`` in every ``make signoff`` run.
     - covered
   * - R4-1
     - medium
     - At depth 36 the channel fills only 51.7% of its 95.904 um by 88.56 um
       outline once the layout's buffers, hold cells and ties are reduced.
       A first choice of depth 35 would leave it further under 53%, and the
       narrower outline that the sizing formula gives breaks the macro
       row's floor.
     - A channel of 92.448 um with 14.58 um zones, and channels of 85.32 um
       and 86.4 um height at depth 35, did not route
       (``runs/outline-1.rst``). The outline stays at 95.904 um by 88.56 um,
       and depth 37 fills it near 53%.
     - ``make check-targets`` (utilization of both partitions, the strip's
       cells) and the channel's sign-off on the routed layout.
     - covered
   * - R4-2
     - low
     - The specification and interface still gave 36 entries and the
       figures of depth 36 beside the new depth. A start-up returns 37
       queue credits to each channel's counter in the port partition.
     - The documents give depth 37 and its figures.
     - The documents, and every testbench run and proof at depth 37.
     - covered

Points to measure
-----------------

These were noted in the review without a failing case.

.. list-table::
   :header-rows: 1

   * - Point
     - Measured by
     - Result
   * - The one-cycle pick, with batching and the arrival-order rule in
       series, may exceed the period at SS.
     - First synthesis of the channel, slack of the pick path.
     - The pick (``u_pick``) is not among the channel's latest paths
       (``runs/synthesis.rst``).
   * - The skew at port registers may drift between corners along the strip.
     - Flat timing across both levels at SS and FF (``make flat-timing``).
     - Every slack holds across the levels in both modes (func setup
       +11.5 ps at SS, hold +27.8 ps at SS and +10.1 ps at FF). The top's
       registers are clocked within 20 ps of the partitions' registers at
       SS and at FF (``runs/top-layout-1.rst``). The channel's input budget
       does not hold in every copy, because the top's hold cells on the
       PHY inputs sit between pin and channel (``signoff/pending``).
   * - The storage of the port partition, about 18,000 bits in flops in the
       plan, may not fit its planned width (see the specification,
       "Partition sizing").
     - First synthesis of the port partition, area with scan.
     - It did not fit: 27,874 cells and 6,446 um² with scan. The partitions
       were made taller (``runs/partitions-place-1.rst``).
   * - After a start-up each channel's counter in the port partition should
       hold exactly 37 queue credits, and a 38th request should wait in
       the port with the queue full.
     - A directed testbench run that fills one channel's queue.
     - Not run. The testbench is held unchanged in this release. The
       proofs at depth 37 (``make proofs``) and every testbench run pass.
   * - With one more entry, the channel's pick and head search may lose
       setup slack at SS.
     - The channel's sign-off at depth 37.
     - Setup holds at +103.2 ps at SS. The least slack runs from
       ``core_rst`` to the command registers, not through the pick
       (``runs/signoff-strip-4.rst``).
