Design review
=============

The plan of Pomelo-DMC was reviewed against the requirements before design
work began. The review worked concrete cases through the plan: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the hazards of the design itself. Only faults
that could be shown with a failing case were kept. Rows DR-1 to DR-17 come
from the first review of the plan. Rows R2-1 to R2-5 come from a second
reading of the plan after those fixes. Each fix is part of the plan as it
now stands in `Specification <spec.rst>`__ and `Interface <interface.rst>`__.

A row is open until the run that covers it has been made and has passed. The
runs named here are runs of the top-level testbench (``test=NAME``), layout
runs and sign-off checks. None of them has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 27 22 6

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
     - DRAM model of the testbench, which checks data-bus occupancy and
       every timing parameter. ``test=rowmix`` alternates row-hit reads and
       writes across banks. ``test=refresh`` refreshes under traffic.
     - open
   * - DR-2
     - high
     - Writes were granted on the request while their beats may lag. A write
       to an open row issued its column command before its beats reached the
       write buffer, and the DRAM stored a stale line. Waiting for all four
       beats before the grant instead put the queue entry at edge 9, past the
       bound of 6.
     - Grant on the request. A write-data-complete flag per entry gates the
       write's column command. Beats fill lines in grant order per channel.
     - ``test=random`` with beats lagging their request by up to the
       interface's 16 cycles. The DRAM model checks every line written.
     - open
   * - DR-3
     - high
     - The core reset reached ``dmc_port`` last on assertion too. A host
       holding a credit sent a request in the cycles after the channels had
       entered reset. It was lost, with the remaining beats of a write.
     - ``dmc_port`` is reset first and released last.
     - ``test=core_reset``, core reset alone in mid-traffic with a write
       half sent.
     - open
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
       rises.
     - open
   * - DR-5
     - high
     - A core reset alone forgot the DRAM's state. An open bank got a second
       activate, up to eight postponed refreshes were lost, the beats of a
       read in flight landed in a line that no read owned, and
       ``phy_phase`` restarted and gave the DRAM a short clock period.
     - Recovery before ready rises: no command during reset, read beats
       ignored, power-down exit, precharge all, the lost refreshes issued.
       ``phy_phase`` keeps its four-cycle cadence.
     - ``test=core_reset`` with a bank open, seven refreshes owed and a read
       in flight. The DRAM model checks protocol, refresh interval and clock
       period.
     - open
   * - DR-6
     - high
     - The kit's models of ``fakeregfile_64x64`` and ``fakeregfile_128x64``
       have pins unlike the LEF and OR new data into old. A correct design
       read back X, or old OR new.
     - The project's own model of each macro, with the LEF's pins,
       overwrite, a one-cycle read and a stated read-during-write outcome,
       used in every simulation.
     - All tests on the RTL and the netlists. ``test=random`` writes one
       line twice in succession.
     - open
   * - DR-7
     - high
     - M6 over ``u_ch0`` could not carry the links to channels 1 to 3:
       1,017 link wires plus clock, reset and scan would fill about 94% of
       the 1,110 tracks that the M8 stacks leave, more than the router can
       complete.
     - A south spine of about 14 um owned by the top carries channel 3's
       link and station, the ring return, the reset pipeline and the clock
       trunks. About 700 wires remain over ``u_ch0``.
     - First top-level global route: M6 use over ``u_ch0`` and overflow in
       the spine, recorded in ``runs/``.
     - open
   * - DR-8
     - high
     - The top's own rows had M1 rails and M8 and M9 straps only. M1 and M8
       both run east to west, so most rails in a gap met no via and floated.
     - The top's rows get M1 and M2 rails and M5 straps stacked up to M8.
     - Unconnected-supply check of the flow in CI, and the grid check at the
       top.
     - open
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
       partition's figures.
     - open
   * - DR-10
     - medium
     - Same-line ordering needed the column, which was held only in the
       payload macro with its one read port. Chains of three requests to one
       line could not be ordered, and an entry that arrived as the older
       one's column command was picked could wait forever.
     - The column within the row is in flops. Each entry waits for the
       youngest older request to its line. The same-cycle case is defined.
     - ``test=random`` with read, write, read chains on one line from several
       ports and an entry arriving in the pick cycle. The protocol models
       (``make model``).
     - open
   * - DR-11
     - medium
     - The request bound could not be decided from the PHY command. The plan
       fixed neither the edge at which an entry may first be picked nor the
       offset to the PHY, and an idle channel may be in power-down or owe
       refreshes.
     - The interface fixes both. The bound is measured with power-down
       disabled and no refresh owed, at all four phase alignments and for
       every channel. A request path delayed by one cycle must fail it.
     - ``test=latency``, and the fault that delays the request path by one
       cycle.
     - open
   * - DR-12
     - medium
     - The address map was changed over the ring under traffic. ``u_port``
       switched its channel bits about 34 core cycles before ``u_ch3``
       changed its bank, row and column fields, so two lines could decode
       to one DRAM location.
     - The map and the timing parameters change only while the port and
       every channel are disabled, with queues empty and no credit
       outstanding, and are committed to every node in one step.
     - ``test=reconfig``: disable, drain, reprogram, enable, traffic.
     - open
   * - DR-13
     - medium
     - Row hits issued their only command in arrival order, so batching never
       acted and a mixed row-hit stream paid a turnaround at each change of
       direction.
     - Arrival order binds row commands only. Column commands are picked
       oldest ready, with batching.
     - ``test=rowmix``, which prints the turnaround count.
     - open
   * - DR-14
     - medium
     - A slow host stalled other hosts' writes to the same channel, and
       deadlocked if it held a write's data until a read to another write's
       line returned.
     - The interface requires all four beats within 16 cycles of the request
       and never held back for a response.
     - Assertions of the testbench's host driver, in all tests.
     - open
   * - DR-15
     - medium
     - Sizing the outline at 53% from the first synthesis overshoots. Scan,
       about 2,000 hold buffers on the channel's 394 macro inputs and repair
       add 20% to 40%, which lands at 60% to 68%.
     - Partitions are sized from the synthesized area with scan plus the
       growth, and the outline is fixed at RTL freeze from measured areas.
     - Utilization check on the routed partitions.
     - open
   * - DR-16
     - medium
     - All channels are in R0 with their ring output on the east edge, so the
       ring output pins of ``u_ch3`` sat on the edge of the strip with no
       room to route the return.
     - An east margin of about 3 um, and the ring return in the spine.
     - First top-level global route, and the routed top with no open on the
       ring.
     - open
   * - DR-17
     - medium
     - Scan shift toggled the PHY outputs into a live DRAM stack.
     - While ``scan_en`` is high, ``phy_cs_n`` is held high and ``phy_cke``
       low.
     - Scan shift simulation, which checks both outputs during the shift.
     - open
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
     - ``test=core_reset`` with resets just after a REF, an ACT and a WR,
       and timing parameters other than the reset values.
     - open
   * - R2-2
     - medium
     - An older request needs row A of a bank in which row B is open, and
       younger row-hit writes to row B keep arriving. The oldest-ready pick
       keeps serving row B and the precharge waits for every request to row
       B, new ones too. Row A waits until a forced refresh closes the bank,
       up to eight tREFI.
     - A younger row hit is held while an older request needs a different
       row in the same bank. The precharge for the older request waits only
       for the older requests to the open row.
     - ``test=rowmix``, with an older row miss behind a stream of row-hit
       writes to the same bank.
     - open
   * - R2-3
     - high
     - Nothing initialized the DRAM or wrote its mode register. The first
       activate after power-up reached a DRAM that had had no tINIT, PREA or
       REF, with a CAS latency that need not match RL.
     - The start-up sequence runs at the commit in which ``CTRL.init`` first
       reads 1: ``T_INIT`` with ``cke`` low, PREA, two REF, MRS with
       ``MODE``. A core reset alone skips it.
     - Each test starts with it, and the DRAM model rejects any command
       before it. ``test=core_reset`` checks that a core reset alone does
       not repeat it.
     - open
   * - R2-4
     - high
     - The asynchronously asserted synchronizer output drove synchronous-reset
       logic directly. Assertion falls anywhere in the cycle, so some flops
       of a unit took the reset one edge before the others, or went
       metastable.
     - The synchronizer output passes two plain registers before any use as
       a synchronous reset, the port's reset included. Only ``hostN_ready``,
       and ``ring_out_ready`` in the ring domain, are gated asynchronously
       at the top, so that they fall in the first cycle.
     - ``test=core_reset`` with the reset asserted at varying points of the
       cycle, and the crossing check at sign-off.
     - open
   * - R2-5
     - high
     - A core reset pulse shorter than the pipeline released ``dmc_port``
       before the channels had been reset. With the port's reset made from
       the synchronized reset and the last stage only, the port left reset
       while the pulse was still inside the pipeline, took requests, and
       the channels then lost them.
     - The port's reset is registered from the OR of the synchronized reset
       and every pipeline stage.
     - ``test=core_reset`` with the shortest ``core_rst_n`` pulse.
     - open

Points to measure
-----------------

These were noted in the review without a failing case. Each is measured by
an early run.

.. list-table::
   :header-rows: 1

   * - Point
     - Measured by
   * - The one-cycle pick, with batching and the arrival-order rule in
       series, may exceed the period at SS.
     - First synthesis of the channel, slack of the pick path.
   * - The skew at port registers may drift between corners along the strip.
     - Flat timing across both levels at SS and FF.
   * - The storage of the port partition, about 18,000 bits in flops, may
       not fit its planned width (see the specification, "Partition
       sizing").
     - First synthesis of the port partition, area with scan.
