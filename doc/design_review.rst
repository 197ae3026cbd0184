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

Review of the ring reset near a core reset
------------------------------------------

The change to the reset scheme was reviewed on the specification and the
change alone: the new text in Interface ("Core reset alone", "Ring reset
alone", "A ring reset near a core reset", "Both resets") and the new
``ring_landing`` and ``ring_busy`` logic of ``dmc_ring_node``, in the
first form of the change, before the commit gating and the change to
``top_ring``. The reset pipeline was taken from Partitions and links
("Resets inside the strip", "Ring hold") and the Specification
("Crossings", "Resets"), since the top's reset logic was not part of the
change. The cases were derived from the documents and enumerated over the
phases of ``core_clk`` and ``ring_clk`` against the documented pipeline,
with each synchronizer stage allowed to resolve one edge late when its
input changes close to the edge. Nothing was simulated
and no layout was run. Edge counts follow the new table, so "edge k" is a
fall after edge k − 1 and no later than edge k, counted from the rise of
``core_rst_n``. With the documented pipeline the ring node of a channel
leaves core reset at edge 7 and that of the port partition at edge 8, so
the channel copies at edge 24 under ``ring_hold`` of edge 23, and the port
partition one edge later.

Severity is given as defect, question or clarification. The fixes are
the review's proposals; the last two columns say what covers each row now.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 26 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R5-1
     - defect
     - A commit in flight still loads reset values after a short pulse
       when ``core_clk`` is slow. The text now says that a pulse of any
       width never loads reset values into a core side, but the commit
       copy is still gated by ``ring_hold`` alone (``assign core_load =
       load_request && !ring_hold;``), and the commit term of
       ``load_request`` ignores ``ring_busy``. At the 10 ns period of
       ``shift``, a commit word that passes node 0 at the third
       ``ring_clk`` edge after the fall (a channel at the fourth) has its
       copy 20 to 30 ns after the ring-side registers were reset, because
       ``live_sync`` still reads 1 when the toggle change is seen. After
       a pulse shorter than 10 ns ``ring_hold`` has fallen by then, so the
       core side takes the reset values in every phase enumerated. Wider
       pulses do so in part of the phases, up to about 25 ns in node 0
       and 35 ns in a channel. At a 2.5 ns core period it happens in about
       5% of the phases. At 1.176 ns and
       1.7 ns the copy lands before the reset. The new comment in the RTL
       names exactly this gap ("later than ring_hold falls after a short
       pulse") but closes it for the reload only. For the same reason the
       RTL does not do what the new section says, that a node never copies
       from the second edge after the fall until its ring side has left
       reset. At 850 MHz a commit copy still passes between the fall of
       ``ring_hold`` and the fall of ``live_sync``, although it then takes
       the values from before the reset.
     - Gate the commit copy with ``ring_landing`` as well, for example
       ``core_load = load_request && !ring_hold && !ring_landing``. In the
       same enumeration no phase then copies reset values. Commits that
       would have copied the old values before the reset landed are then
       lost, which the commit rule already allows.
     - Fixed in the patch: the commit term of ``load_request`` is
       gated by ``ring_busy``, which ``ring_landing`` keeps set
       until the ring side has been seen in reset, so no commit is
       copied from ``ring_hold`` until the ring side has left its
       reset. The reload model's rule
       ``COMMIT_GATED_BY_RING_BUSY`` fails without it
       (``doc/protocol_models.rst``), and the ring window of
       ``test=ring_reset`` passes on the RTL and the netlists at
       850 MHz. Not run: a testbench run at the 10 ns core period
       of ``shift``.
     - closed
   * - R5-2
     - defect
     - ``ring_landing`` can stay set for good, and the next reload then
       never happens. It is cleared only at a ``core_clk`` edge that sees
       ``ring_hold`` low and ``live_sync`` low, so it relies on the core
       side seeing ``ring_live`` low. Three cases break that. (1) At the
       10 ns ``shift`` period, a pulse shorter than a ``ring_clk`` period
       whose assertion is resolved one edge late by the first plain
       register of the ring-side reset resets the ring side at one edge
       only, so ``ring_live`` is low for one period. The core samples it
       at one edge, and if that sample resolves to 1, ``live_sync`` never
       falls (found in the enumeration for node 0 and for a channel). (2)
       A pulse narrower than the set pulse width of one of the two
       ``dmc_reset_sync`` cells reaches one domain only. (3) A ring reset
       with ``ring_clk`` stopped. Before this change none of these could
       block a reload. Now the next core reset alone leaves every affected
       node with ``reload_pending`` set, the channel sequencer waits in
       RELOAD, no refresh is issued and ``hostN_ready`` never rises,
       unless the host happens to commit.
     - Bound ``ring_landing``, for example by clearing it after a count
       of ``core_clk`` cycles that covers the latest ring-side reset at
       the fastest ``core_clk``, and keep ``ring_live`` low for at least
       two ``ring_clk`` cycles after any ring-side reset so that the core
       side always sees it. State a minimum width for ``ring_rst_n`` in
       the interface and in the integration notes, and drop "any width".
     - ``ring_landing`` is a count of 63 core cycles from
       ``ring_hold``, ended early by ``ring_live`` seen low, so a
       pulse seen by one domain only no longer blocks a reload:
       ``make case-ring_hold_pulse`` drives ``ring_hold`` alone
       for 2 to 4 cycles into a channel and the port partition,
       and each reloads and recovers after the next core reset,
       while the bench fails with the unbounded flag put back.
       The Interface now requires ``ring_clk`` to run whenever
       ``core_clk`` runs and gives ``func`` a ``core_clk`` period
       of 1.000 ns to 1.176 ns, which leaves out a stopped
       ``ring_clk`` and the 1:1 ratio of ``shift``. ``ring_live``
       was not lengthened and no minimum pulse width was stated,
       since the count does not rely on either.
     - closed
   * - R5-3
     - defect
     - The new table still holds the unfilled fields ``{CH_WAIT}``,
       ``{PORT_EDGE}`` and ``{PORT_AFTER}``. With the documented pipeline
       and a clean release they are 22, 23 and 24. The words "in the
       reload's own cycle" do not fit these figures, because a fall in the
       channel's reload cycle (after edge 23) no longer stops the channel's
       copy, as ``ring_hold`` comes two edges after the fall.
     - Put in the figures with their derivation from the reset pipeline
       and ``SETTLE_CYCLES``, and describe the last blocking fall by its
       edge instead of "the reload's own cycle".
     - The table gives 22, 23 and 24, which the patched bench
       measured (``tb/README.rst`` of the patch, Ring reset near a
       core reset), with the last row described by its edge.
     - closed
   * - R5-4
     - defect
     - The new paragraph says the ring-side registers are reset "from the
       fourth ``ring_clk`` edge after the fall ... until the third after
       the rise". For a pulse inside one ``ring_clk`` period, the edges
       after the fall and after the rise are the same edges, so the
       interval is empty and the registers would never be reset. A
       two-stage synchronizer followed by the assertion pipeline releases
       at least two edges later than it asserts, which with the fourth
       edge at assertion gives the fifth edge after the rise in node 0
       (the sixth in a channel). The margins of R5-1 and R5-2 depend on
       this figure.
     - Derive both counts from the ring-side reset pipeline and state
       them once, for a long pulse and for a pulse within one period.
     - The text now gives the fourth ``ring_clk`` edge after the
       fall (the fifth in a channel) until the seventh after the
       rise (the sixth in a channel), read from ``top_reset``'s
       pipeline. Not measured in a testbench run.
     - closed
   * - R5-5
     - defect
     - Every row boundary of the new table carries one edge of
       uncertainty, not only the port partition's. The release of
       ``core_rst_n`` through ``dmc_reset_sync`` can take one more edge,
       which moves every reload one edge later, and the first plain
       register behind the asynchronously set ``ring_rst_n`` synchronizer
       samples an asynchronous change, which can put ``ring_hold`` at the
       third edge after the fall. With both effects, a fall at edge 22
       can leave the channels reloaded (against row 2), a fall at edge 23
       can leave every node at reset values (against row 3, "The channels
       keep the reloaded values"), and a fall at edge 24 can leave the
       port partition at reset values (against row 4). A fall at edge 2
       or 3 can act as both resets or not, which decides between a
       start-up (``phy_phase`` restarts and ``cke`` goes low) and a
       recovery. The statement that the outcome "depends only on when
       ``ring_rst_n`` falls" holds only to within these edges, and
       "from the second ``core_clk`` edge" is the second or the third.
     - Give each boundary as a range of two edges and say which outcomes
       are possible inside it. Attribute the port partition's row to its
       release one cycle after the channels, not to the synchronizer.
     - The text now says that each boundary may move by one edge
       either way. The bench places each fall inside a cycle and
       accepts either outcome only at edge 23, where the RTL's own
       outcome lies; the other boundaries are not tested for the
       band.
     - closed
   * - R5-6
     - defect
     - Three documents still state the old rule. Integration ("Resets")
       says for a ring reset alone that traffic goes on with the
       committed values and that the chip rewrites the registers before
       the next commit or core reset, with no exception near a core
       reset and no commit of ``CTRL.init`` and ``CTRL.enable``.
       Partitions and links ("Ring hold") and the Specification ("Ring
       node") say that a reload held off by ``ring_hold`` is retried until
       it has been copied. It now waits for ``ring_busy`` and copies reset
       values. The exception list in Partitions and links says that
       ``ring_hold`` gates the copy without a register, but it now also
       feeds ``load_request`` and ``ring_landing``. Integration
       ("Start-up and recovery") gives 16 core cycles before the reload,
       which is now a least figure.
     - Bring the three documents in line with Interface and describe
       ``ring_landing`` and ``ring_busy`` in "Ring hold" with their
       margin at the 10 ns period.
     - The Integration resets table has a row for a ring reset
       soon after a core reset, and the Specification's Ring node
       section and ``doc/partitions.rst`` (Ring hold) describe
       ``ring_busy``.
     - closed
   * - R5-7
     - question
     - In the first three rows the channels wait with ``CTRL.init`` = 0
       until the host's commit, and no refresh is issued meanwhile, since
       refreshes fall due only from the end of the recovery. The
       interface allows up to eight owed refreshes when a reset starts,
       so the DRAM can miss its refresh once the wait exceeds about one
       tREFI (828 DRAM clocks, 3.9 us at the reset values) less the time
       to the recovery's first REF. The host's rewrite of every register
       and commit must fit in that time, or the data is lost, and the
       text says neither.
     - State a deadline for the host's commit after a ring reset in these
       rows, or state that DRAM contents are undefined after them, or let
       a waiting channel keep refreshing.
     - The text now has the host commit within one tREFI of
       ``ring_out_ready`` rising, since the commit's recovery
       issues eight REF. Not tested against a late commit.
     - closed
   * - R5-8
     - question
     - A reload held by ``ring_busy`` copies two ``core_clk`` edges after
       ``live_sync`` returns, which is 30 to 50 ns after the ring side
       leaves reset at the 10 ns period and about 4 to 6 ns at 850 MHz.
       The host may write from the first cycle after ``ring_out_ready``
       rises. If ``ring_out_ready`` rises no later than
       the ring side of node 0 leaves reset, the first words can land
       before the copy, which then takes a mix of rewritten and reset
       values, not the reset values that the text states. If ``CTRL`` is
       written first, a node can take ``enable`` or ``init`` = 1 with reset
       timing parameters or ``CH_SHIFT`` = 0, and the port could raise
       ``hostN_ready`` before the host's commit.
     - State the order of ``ring_out_ready`` against the last node's
       reload, or require the host to write ``CTRL`` last (as the
       programming order in Integration does) and say that the copy may
       take the first words.
     - At 850 MHz and 100 MHz the delayed reload copies about 5 ns
       after the port's ring side is seen live, and the host's
       first write reaches a node two ring edges later, so no
       rewrite is copied; at the 10 ns period of ``shift`` the
       design has no function. Reasoned from the RTL, not
       simulated.
     - closed
   * - R5-9
     - clarification
     - "Both resets" now counts a fall of ``ring_rst_n`` within two edges
       after ``core_rst_n`` rises, but ``cold_rst`` is ``ring_hold``
       ANDed with ``core_rst_sync``, and ``ring_hold`` stays high for about
       four edges after ``ring_rst_n`` rises. A core reset that falls
       within about two edges after ``ring_rst_n`` rises therefore also
       acts as both resets, although the two were never low together.
       The text does not say so.
     - State the mirror case, or state that the host rule (rewrite before
       a core reset) excludes it.
     - The text now counts a ring reset that ends within about two
       edges before a core reset as both resets, too. Not tested.
     - closed
   * - R5-10
     - clarification
     - The host's recovery commit is said to change nothing in a node that
       had already reloaded. That holds only if the host rewrites the same
       values. In row 3 the commit also changes the port partition's
       ``CH_SHIFT`` from its reset value while every channel is enabled,
       which the reconfiguration rule in Interface ("Registers") forbids.
       It is harmless only because no request has been taken since the
       core reset.
     - Say that the host rewrites the values that it had committed, and
       name this commit as allowed because ``hostN_ready`` has been low
       since the core reset.
     - The text now has the host rewrite the values it last
       committed, so the commit changes nothing in a node that had
       reloaded.
     - closed
   * - R5-11
     - question
     - The reload after a core reset can now wait for the whole ring reset
       and up to about seven ``ring_clk`` cycles after it. If the channel
       sequencer leaves RELOAD on a count instead of on ``core_load``, it
       starts the recovery with pre-reload values. If it waits for
       ``core_load``, R5-2 leaves it there for good. The change does not
       show which.
     - State in the Specification ("Start-up and recovery") that RELOAD
       ends on the reload's ``core_load`` and has no bound of its own, or
       give it one.
     - The channel's sequencer leaves RELOAD on the first copy;
       every reload now comes once ``ring_busy`` clears, and the
       reload model checks that every reload happens. R5-2 remains
       the case in which it does not.
     - closed
   * - R5-12
     - question
     - ``ring_landing`` and ``ring_busy`` combine ``ring_hold`` and
       ``live_sync``, two separate synchronizations of one ``ring_rst_n``
       event whose order is not fixed. This is a reconvergence that the
       crossing check should report, and its correctness rests on the
       margin between the release of ``ring_hold`` and the return of
       ``live_sync``. At the 10 ns period node 0 has two ``core_clk``
       edges at which ``ring_landing`` can clear when no stage resolves
       late, none in the case of R5-2, and none at all with the counts
       that the text gives (R5-4). There is no written reason for it.
     - Add the crossing to the Specification ("Crossings") with its
       margin at both periods, and give the sign-off crossing check a
       written reason once R5-2 is fixed.
     - Sign-off's crossings check passes with ``ring_landing`` fed
       by the synchronized ``ring_live`` and by ``ring_hold``, a
       ``core_clk`` input of the partition. The margin at the
       clocks of ``func`` is the two ``ring_clk`` periods of R5-2;
       no written reason beyond ``doc/partitions.rst`` (Ring
       hold).
     - open
   * - R5-13
     - question
     - ``ring_landing`` is a new ``core_clk`` scan flop in each of the five
       nodes. One chain in each partition grows by one flop, so the chain
       table and figures of the hand-off are stale. In an engineering
       change on the routed database the flop must be added as a scan flop
       and stitched, or it is the only functional flop out of scan. In
       capture its clear input comes from ``live_sync``, a synchronizer
       stage outside scan.
     - Stitch the new flop in the change script, keep the four channels'
       chains alike, and regenerate the chain table.
     - ``ring_landing`` is stitched into its neighbour's chain by
       the ECO stage, and ``early_seen`` at the top likewise;
       ``make scan-shift`` passes on the ECO's netlists in the
       release run (``runs/signoff-strip-5.rst``).
     - closed
   * - R5-14
     - question
     - ``ring_hold`` enters each partition without a register and now
       feeds two more cones (``ring_busy`` into ``load_request``, and
       ``ring_landing``) besides the ``core_load`` gating of every core-side
       register. The path into ``ring_landing`` is short, with a least
       external delay of 15 ps at FF, so it may need hold repair. The added
       load on the ``ring_hold`` net adds delay to the existing gating path
       inside its 441 ps.
     - None expected beyond hold repair.
     - Sign-off of every level and ``make flat-timing`` on the
       ECO's layouts (``runs/signoff-strip-5.rst``).
     - closed
   * - R5-15
     - clarification
     - ``ring_landing`` has no reset and is defined only once ``ring_hold``
       has been high. After power-up with both resets held for four cycles
       this is so well before the first reload. Without a ring reset since
       power-up it stays unknown while ``live_sync`` is 1, and in a
       four-state simulation the reload then never happens or takes
       unknown values.
     - State that the reload after a core reset needs a ring reset since
       power-up, which the power-up and after-scan sequences already give.
     - ``make xstate`` passes on the patched RTL and the ECO's
       netlists; a state left by a scan shift followed by a core
       reset alone is part of R5-2.
     - open

Review of release 2.0
---------------------

The plan of release 2.0 (``core_clk`` at 1.000 ns in ``func``, the
partitions' budgets at that period, one change of the write-data queue in
the host ingress, a hold cell at each host write-data pin of the port
partition and its setup margin after the tree) was reviewed on the
Specification, the Interface and the plan alone, before the RTL change
landed. No RTL, test or run record was read for the review, and nothing
was run for it. The change of the write-data queue comes from the routed
1.0 ns trial of release 1.2's RTL (``runs/grade-1.rst``, trial 1), where
the host's ``wdata_valid`` reached 16 clock gate enables and failed by
96.8 ps. Severity is given as must fix, should fix or note. A row is
covered when the named run or proof checks its case and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 26 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R6-1
     - must fix
     - The Interface still gives ``core_clk`` at 850 MHz and says that the
       reset values of the timing registers suit the DRAM at 212.5 MHz.
     - State both grades in the Interface ("Clocks and resets", "Timing
       parameters").
     - The Interface's text.
     - closed
   * - R6-2
     - must fix
     - At 250 MHz every minimum time of the reset values is 15% short
       (tRFC 112 ns against 131.8 ns, ``T_INIT`` 170 us against 200 us).
       A host that commits ``init`` without programming the registers
       drives the DRAM out of its timing.
     - No RTL change. The Interface states that at 1 GHz the reset values
       are no operating point, and that the host writes every timing
       register and ``T_INIT`` with the values of the integration notes
       before the first commit of ``init``.
     - The Interface's text. No run drives a DRAM model that checks its
       timing in ns, so the rule is not simulated.
     - partly covered
   * - R6-3
     - must fix
     - The plan gives no RL, WL, tRTW, tCCD or ``MODE`` at 250 MHz and
       does not say that the DRAM is rated for tCK 4.0 ns. ``T_INIT`` of
       50,000 must count DRAM clocks.
     - The integration notes give every register at 250 MHz, with RL, WL,
       tRTW and ``MODE`` marked as resting on the DRAM's figures, which
       the documents don't give, and ``T_INIT`` in DRAM clocks.
     - The integration notes' table.
     - open (DRAM figures at tCK 4.0 ns not given)
   * - R6-4
     - should fix
     - Rules counted in core cycles meet the unchanged ``ring_clk`` at a
       ratio of 10 instead of 8.5 (the 16-cycle reload wait, the commit
       within 8 core and 3 ring cycles, the table of a ring reset near a
       core reset), and those cases were not run at that ratio.
     - None in the design. The bench runs at the grade's period.
     - Sign-off's bench check at ``+period_ns=1.0`` runs the reset cases
       at the one phase that the bench uses. The phase of ``ring_clk`` is
       not swept.
     - partly covered
   * - R6-5
     - must fix
     - The host input budget of 690 ps rested on one arrival (683.7 ps)
       with 6.3 ps to spare, not known to be taken after the top's hold
       repair.
     - The budget is the top's own path in flat timing after all of the
       top's repair, with no hold cell of the top on a host input.
     - ``make flat-timing`` on the routed strip: latest host input 680.8 ps
       after the port's mean at SS, earliest 22.7 ps at FF, no hold cell
       on the top's host inputs (``runs/grade-1.rst``, trial 12).
     - covered
   * - R6-6
     - must fix
     - The host inputs' hold was repaired in the partition and again at
       the top.
     - The top no longer moves the port partition's clock pin, whose host
       budgets count from the mean arrival that the top's tree sets.
     - Cell census of the host inputs at the top: no hold cell
       (``runs/grade-1.rst``, trial 12); flat timing hold at FF +8.1 ps.
     - covered
   * - R6-7
     - should fix
     - The hold cell at each host pin costs setup and area, and it was not
       said which pins get one.
     - One HB2 at each of the 512 ``hostN_wdata`` pins, none on the valid
       or request pins, whose fan-out is small.
     - Routed port: host inputs +29.0 ps at SS, 39,604 cells at 50.4%
       (``runs/grade-1.rst``, trial 10).
     - covered
   * - R6-8
     - must fix
     - The queue change keeps the function only if the pointers, count
       and flags are unchanged, the gate enable keeps "not full", no slot
       is read unless it holds a pushed beat, and no output depends on
       the free slot.
     - The push stays ``ready && host_wdata_valid``, and the enable keeps
       ``!full``.
     - The proof ``wdata_free_slot`` in ``make proofs`` (every output of
       the ingress equal to release 1.2's, the write data while
       ``beat_valid`` is high, with a lemma that the egress reads it only
       then; lane 0 of the write data free, the other lanes tied), and the
       locked bench at every level in sign-off (``runs/signoff-grade-1.rst``).
     - covered
   * - R6-9
     - must fix
     - Equivalence with matched registers cannot pass on the change, so it
       needs an unbounded proof against release 1.2's ingress, seen to fail
       on a copy without "not full".
     - A sequential proof with a fault case.
     - ``make proof-wdata_free_slot``: induction and PDR decide it, and the
       fault case with the gates enabled on a full queue fails in frame 41.
       The equivalence of the changed RTL with its netlists is sign-off's
       equiv check at every level.
     - covered
   * - R6-10
     - must fix
     - The host outputs failed in the trial (−7.5 ps in the port, −15.8 ps
       at the top), and the ready gating met by 7.7 ps behind a hold cell.
     - The top's shift-mode hold pass no longer touches func paths with
       less than 150 ps of setup, and the port's clock pin is not delayed.
     - Routed: port host outputs +17.3 ps, top +3.2 ps, ``hostN_ready``
       +13.0 ps (``runs/grade-1.rst``, trial 12).
     - covered
   * - R6-11
     - should fix
     - A setup margin of 0 after the tree leaves nothing for the loss from
       placement to routing.
     - The margin goes to 0 only where routing closes with it.
     - Routed port with margins of 10 and 0 ps: +23.9 and +22.9 ps, 41,045
       and 39,776 cells (``runs/grade-1.rst``, trials 4 and 6).
     - covered
   * - R6-12
     - must fix
     - The link, reset and ring-hold budget of 595 ps holds only on release
       1.2's layout, and the longest legs exceed the derivation's 230 um.
     - Flat timing of the 2.0 strip at every copy.
     - ``make flat-timing``: every link and reset input within 595 ps
       (``ring_hold`` at ``u_ch3`` 468.4 ps) (``runs/grade-1.rst``,
       trial 12).
     - covered
   * - R6-13
     - must fix
     - Power and static drop at 1 GHz are not planned, and the queue change
       clocks each host's free slot in every cycle that the queue is not
       full.
     - Power and drop at the workload for every level at 1.0 ns.
     - Sign-off's power and drop checks of release 2.0 in the recorded
       run: channel 39.9 mW, port 6.1 mW, top 168.2 mW; drop 1.420% in
       all on VDD (``runs/signoff-grade-1.rst``). The run with the release
       bars is still to come.
     - partly covered
   * - R6-14
     - note
     - Latency and the peak of 4.00 cycles a line hold in core cycles.
       Figures that depend on the programmed values change (write-to-read
       turnaround 5 DRAM clocks, mixed row hits 89% of the peak).
     - None.
     - The bench's latency and workload runs at ``+period_ns=1.0`` run
       with the reset values, not the 250 MHz ones.
     - partly covered
   * - R6-15
     - note
     - The top's port delays at 1 GHz rest on the PHY's and the fabric's
       figures, and the paths through the register files are estimates,
       since their views are typical only.
     - None.
     - Nothing.
     - open
