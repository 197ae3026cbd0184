Specification
=============

Pomelo-DMC is the DRAM controller of a mobile application processor. It
sits on the logic die under a stacked Wide I/O DRAM and drives the four SDR
channels of that DRAM, each 128 bits wide with four banks and a burst of
four. Four host ports from the system fabric enter at the west end of a long
strip, and the PHY pins of each channel lie on the north edge under that
channel's microbump field. The design is built in ASAP7 for 1 GHz from release 2.0 (850 MHz up to
release 1.2) and holds about 118,000 cells and 20 register-file macros.

The ports, registers and the outcome of each case in which requests meet
are specified in `Interface <interface.rst>`__. The partition ports, the
links and the reset signals inside the strip are specified in
`Partitions and links <partitions.rst>`__. This document is the plan that
implements them.

Levels
------

The strip is built in three levels. Each partition is hardened once and
placed as a block. The channel partition is one layout placed four times in
orientation R0.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - First synthesis
     - Macros
     - Signal layers
   * - top
     - ``dmc_top``
     - 1
     - 10,000 (top cells only)
     - about 2,900 (top cells only)
     - none
     - M1 to M7
   * - port partition
     - ``dmc_port``
     - ``u_port``
     - 20,000
     - 27,874
     - none
     - M1 to M5
   * - channel partition
     - ``dmc_channel``
     - ``u_ch0`` to ``u_ch3``
     - 22,000 each
     - 21,796 each
     - 5 each
     - M1 to M5

The planned counts are the plan's estimates. The measured counts come from
the first synthesis of each level (``runs/synthesis.rst``), the channel at
``QUEUE_DEPTH`` = 52. The strip then held about 118,000 cells (118,027) as
synthesized, but the port partition is about 40% over its plan because of
the 16-beat write-data FIFOs of the four hosts (see `Port partition`_).
Counted as placed, which is how the specification counts them, the strip
is larger, and the depth was set to 36 at RTL freeze and to 37 in release
1.1 (`Partition sizing`_).
The top's count was taken before the link request word was narrowed, and
the top has 1,357 registers since. M8 and M9 carry power only. Each level
has a sign-off configuration in ``signoff/``, named after its module.

The top level holds the pipeline stations of the links, the reset
synchronizers and the reset pipeline, the return leg of the configuration
ring, the gating of ``hostN_ready`` and ``ring_out_ready`` and one buffer on
each top port.

Data flow
---------

A request enters a host port, is decoded to a channel in the port
partition, crosses the top on its link and is written into the queue of
that channel. Write data follows its request over the same link into the
channel's write buffer. Read data returns from the PHY through the
channel's read return buffer, crosses back over the link into a response
buffer of the port partition and leaves on the host port that made the
request.

Each partition port is registered just inside the partition, with the few
exceptions listed in `Partitions and links <partitions.rst>`__, and each
link has one pipeline station at the top in each direction. The path to each
channel therefore has the same number of edges, and all four channels have
the same latency whatever their distance from the port partition.

Request path
~~~~~~~~~~~~

Edges are counted on ``core_clk`` from the edge at which the port partition
registers the request.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Register
   * - 1
     - ``u_port``
     - host request register
   * - 2
     - ``u_port``
     - channel select, ingress FIFO written (its head is a register, so an
       entry into an empty FIFO is at the head at once)
   * - 3
     - ``u_port``
     - round-robin grant and crossbar output register (``xbN_req``)
   * - 4
     - ``dmc_top``
     - pipeline station
   * - 5
     - ``u_chN``
     - channel input register (``xb_req``)
   * - 6
     - ``u_chN``
     - queue entry written (state flops and payload macro)

The queue entry is written 5 cycles after edge 1, against the bound of 6 in
`Interface <interface.rst>`__ ("Latency"). The rule that ties the entry to
the first command on the PHY is also given there. The pick that follows
starts at the next edge after which ``phy_phase`` reads 0 and is described
in `Scheduler`_.

Write data path
~~~~~~~~~~~~~~~

A beat is written into a free slot of its host's write-data FIFO (edge 1),
which serves as its input register, and leaves on the crossbar write-data
register of its channel (edge 2 at the earliest) no earlier than the cycle
after its request left. It then passes the station and the channel input
register, and is written into the write buffer at the next edge. The channel
allocates a write-buffer line when the write request reaches its input
register, so a beat that follows its request by at least one cycle always
finds its line.

Beats reach a channel in the order of that channel's write requests, four
per write. The write-data-complete flag of the queue entry is set when the
fourth beat is written, and only then may the write's column command be
picked.

Response path
~~~~~~~~~~~~~

Edges are counted from the edge at which the channel registers a beat from
``phy_rddata``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Register
   * - 1
     - ``u_chN``
     - PHY read register
   * - 2
     - ``u_chN``
     - read return buffer write
   * - 3
     - ``u_chN``
     - read return buffer read
   * - 4
     - ``u_chN``
     - channel response register (``xb_rsp``)
   * - 5
     - ``dmc_top``
     - pipeline station
   * - 6
     - ``u_port``
     - port response input register
   * - 7
     - ``u_port``
     - host response register

The beat reaches the host response register 6 cycles after edge 1, against
the bound of 8.

Credits
~~~~~~~

A transfer that could be refused is covered by a credit, so no link
carries back-pressure.

.. list-table::
   :header-rows: 1

   * - Credit
     - Held by
     - Count
     - Returned when
   * - request
     - host, per port
     - 4
     - the request has been granted and, for a write, its fourth beat has
       left the write-data FIFO
   * - queue entry
     - ``u_port``, per channel
     - ``QUEUE_DEPTH``
     - the channel frees the entry at its column command
   * - write-buffer line
     - ``u_port``, per channel
     - 32
     - the fourth beat of the line has left for the PHY
   * - response beat
     - channel
     - 4
     - the beat leaves the response buffer in ``u_port``

The response buffer of each channel in ``u_port`` holds 4 beats, one line.
A credit spent when the channel reads a beat from its read return buffer
(edge 3 of the response path) comes back when the beat leaves the port's
buffer for the host response register (edge 7). The credit pulse then
passes the station and the channel's credit input register and can be
spent again about 8 core cycles after it was spent. A channel delivers at
most one beat per DRAM clock, four core cycles, so four credits last 16
core cycles, twice the loop. A beat that waits up to three cycles while
the host's response arbiter serves the other three channels still leaves
the loop shorter than 16 cycles. The credit loop therefore never stalls a
channel in steady state, and ``test=workload`` measures 4.00 core cycles
per line with this buffer (``tb/README.rst``).

The plan had 12 beats (three lines) per channel. With them the port
partition came to about 35,300 cells, too large for its area and width,
so the buffer was cut to one line (`Design review <design_review.rst>`__,
R2-6).

Throughput
~~~~~~~~~~

On a stream of row-hit reads each channel issues one RD every tCCD = 4 DRAM
clocks, which moves one line of four beats every 16 core cycles. Only one
of the four command slots in that time is used, so row commands for the
next rows fit into the other three. The four channels together move one
line every 4 core cycles. One host response link takes one beat per cycle,
which is the read rate of the whole design, so a stream that goes to one
host alone is not slowed by its link.

Two effects lower the rate below this peak:

- A change of direction costs tRTW − tCCD = 3 DRAM clocks from read to
  write and WL + 3 + tWTR − tCCD = 4 DRAM clocks from write to read at the
  reset values. With ``BATCH`` = 8, a mixed stream of row hits moves 16
  lines in about 64 + 7 DRAM clocks, or about 90% of the peak.
- Refresh is postponed while requests are queued, up to eight owed. A
  stream that starts with no refresh owed therefore runs at the peak for
  eight tREFI (6,624 DRAM clocks, 26,496 core cycles at the reset values).
  After that the channel refreshes until four remain owed, so one PREA and
  the activates that follow serve four refreshes. That costs about
  tRP + 4 tRFC + tRC = 129 DRAM clocks in every 4 tREFI (3,312), about 4%
  of the time at the reset values (estimate). Under uniform load the four
  channels can pay it at the same time.

The queue depth does not change the peak rate, which needs only one entry
per 16 cycles per channel. It sets how far the scheduler can look for row
hits and ready banks.

Channel partition
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Storage
     - Function
   * - request queue
     - ``QUEUE_DEPTH`` entries (37, accepted range 32 to 56). State in
       flops, payload in one 64x64 macro.
     - Holds requests in arrival order until their column command issues.
   * - write buffer
     - 32 lines in two 128x64 macros side by side
     - Holds write data from the link until its beats leave for the PHY.
   * - read return buffer
     - 16 lines in two 64x64 macros side by side
     - Holds read beats from the PHY until they leave on the link.
   * - bank and channel timers
     - flops
     - Count the timing parameters in DRAM clocks and give registered
       ready bits.
   * - refresh
     - flops
     - Counts tREFI and the owed refreshes.
   * - power-down
     - flops
     - Takes ``cke`` low ``PD_IDLE`` + 1 DRAM clocks after the first idle
       one.
   * - scheduler
     - flops
     - Picks one command per DRAM clock.
   * - sequencer
     - flops
     - Runs the start-up and recovery sequences.
   * - PHY interface
     - registers under the north edge
     - Drives commands and write data, captures read data, counts
       ``phy_phase``.
   * - ring node
     - ring-side and core-side registers
     - Holds the channel registers of `Interface <interface.rst>`__.
   * - link registers
     - flops on the west edge
     - Register the ``xb_*`` ports.

Request queue
~~~~~~~~~~~~~

Each entry holds in flops: valid, direction, bank, row, column within the
row, its row-run number, the row-opened flag, the write-data-complete flag,
the same-line fields and a row of the age matrix. The same-line fields are
a wait flag, a flag that marks the youngest request to its line, and the
index of the request that waits for this one. The tag, the host port and
the write-buffer line are stored in the payload macro, written with the
entry at edge 6 and read after the entry is picked. Bank, row and column
are in flops so that the row-run, row-hit and same-line checks can compare
a new request against all entries in one cycle.

A new request finds the youngest older entry to its line, records itself
as that entry's follower and waits. The wait is cleared at edge P + 2 of
the older entry's pick (see `Scheduler`_). An entry written at P + 1, the
edge of that grant, is still recorded as the follower and is released at
P + 2 as well, before the next pick. Chains of requests to one line are
served in channel arrival order.

Each bank keeps the row of its last arrival and its current run number,
and a request's run number is taken from them at arrival
(`Interface <interface.rst>`__, "Row runs"). An ACT sets the row-opened
flag of every entry of its bank with the head's run number, and PREA
clears every flag.

An entry is freed at the edge after its column command is picked, and its
queue credit is sent one edge later. ``QUEUE_DEPTH`` is 37. The first
synthesis had set it to 52, where 52 entries gave 21,796 cells per channel,
the nearest of the depths tried to the planned 22,000. Counted as placed,
that strip held about 184,000 cells. At RTL freeze the depth became 36,
the smallest that kept the channel at 53% and the strip near 5.5:1, and
once the layout's cells were reduced, 37 filled the channel's outline at
53% again (`Partition sizing`_, ``runs/outline-1.rst``).
The upper end of the accepted depth, 56, stays inside the 64 rows of the
payload macro. The age matrix grows with the square of the depth and is
the main reason that the depth moves the channel's size.

Write buffer and read return buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 128-bit beat is one row across a pair of macros, 64 bits in each. The
write buffer holds 32 lines of four beats, which fills the 128 rows of its
two 128x64 macros. The read return buffer holds 16 lines, which fills the 64
rows of its two 64x64 macros.

A write-buffer line is allocated when its write request arrives and is
freed when its fourth beat has been read for the PHY. The row of a beat is
read in the core cycle before the DRAM clock in which it goes out, so that
it is on ``phy_wrdata`` from the edge after which ``phy_phase`` reads 0.

A read-return line is allocated when its RD is picked, and an RD is not
ready while no line is free. Beats are written in the order of the read
commands and read out toward the link while the channel holds a response
credit. Each line keeps the tag and host port that it took from the payload
after the pick, and is freed when its fourth beat has left.

No macro is ever read and written at one row at the same edge. A freed
queue entry is written again at edge P + 3 at the earliest, after its
payload was read at P + 2. A write-buffer line is reused only after its
fourth beat has been read. A read-return row is written at edge 2 of the
response path and read at edge 3 or later.

Timers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Scope
     - Parameters
   * - per bank
     - tRCD, tRP, tRAS, tRC, tWR, tRTP, and the open row
   * - per channel
     - tRRD, tWTR, tRTW, tCCD, tRFC, tXP, tMRD, and the direction of the
       last column command

tCCD and tRFC are channel timers because all four banks share one data bus
and a refresh acts on all banks. A tCCD below 4 is counted as 4, so bursts
never overlap. The timers count DRAM clocks from the values that the ring
node holds on its core side. Each timer drives a registered ready bit, so
the scheduler reads flops only.

Refresh and power-down
~~~~~~~~~~~~~~~~~~~~~~

The rules are those of `Interface <interface.rst>`__ ("Refresh",
"Power-down"). The refresh counter adds one owed refresh every tREFI while
the channel runs. A forced flag is set at eight owed and cleared at four.
While it is set, the queue issues no command and the sequencer precharges
all banks and refreshes.

Rows stay open after their last column command (open-page policy), and
power-down is entered only with all banks closed. An idle channel with
open rows therefore waits for its next refresh to close them, and with the
power-down enable bit of ``CTRL`` set, power-down begins at most about
tREFI + tRP + tRFC + ``PD_IDLE`` + 1 DRAM clocks after the last column
command's idle window (`Interface <interface.rst>`__, "Power-down").
The exit for a request or a due refresh raises ``cke`` and waits tXP before
the next command.

Scheduler
~~~~~~~~~

The scheduling policy is the one of `Interface <interface.rst>`__
("Scheduling"). It follows two published controllers:

- "EV7 (Alpha 21364) overview", in its part on the memory controller and
  DRAM scheduling, places requests in a FIFO so that each makes its first
  access to the memory in order, and serves them in any order after that.
  Its CAS queue is split into reads and writes so that they can be batched
  and fewer bus turnarounds are paid. The controller balances the order of
  arrival, which keeps latency low and preserves the program's intent,
  against reordering, which gains bandwidth.
- "Cell Broadband Engine Interconnect and Memory Interface", section
  "Memory Interface Controller", interleaves the physical address across
  channels and internal banks and reorders commands so that they come in
  groups of 8 or 16 of one direction before the bus is switched.

Here the first access of a request is its row command, so row commands
(PRE and ACT) follow arrival order. A row hit needs no row command and goes
straight to the column pick, which takes the oldest ready request and
batches reads and writes. ``BATCH`` resets to 8, the smaller of the group
sizes of the Cell controller. Two choices differ from those controllers.
The EV7 controller rejects a request that conflicts with one in progress and
retries it later, while here the request stays in the queue and waits on its
dependency, because the host link has no retry. The Cell controller keeps
banks closed for random traffic, while here rows stay open, because row
hits are the stream that sets the throughput target.

One command is picked per DRAM clock. The pick reads only flops: the entry
state, the age matrix and the registered ready bits of the timers. Edges
are counted from edge P, after which ``phy_phase`` reads 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - P
     - The permissions and ready bits for the pick are registered. The pick
       is made in the phase-0 cycle that follows.
   * - P + 1
     - The grant is registered. A column pick frees its queue entry.
   * - P + 2
     - The picked entry's fields are loaded into the command registers, the
       payload macro is read, a same-line follower is released and the
       queue credit is sent.
   * - P + 3
     - ACT, PRE and PREA update the open-row table and the row-opened
       flags, the timers load, and the read-return line takes its tag.
   * - P + 4
     - The PHY output registers load. The command is on the PHY.

This pipeline gives the rule of `Interface <interface.rst>`__ ("Latency")
that ties a queue entry to its first command on the PHY.

Candidates are taken in this order of priority:

1. A command of the sequencer: start-up and recovery, refresh (forced, or
   owed with the queue empty), and power-down entry and exit.
2. A column command. Among ready entries the oldest of the current
   direction is taken. For the choice of direction, readiness leaves out
   tRTW, tWTR and tCCD. Otherwise a stream of reads keeps tRTW running, no
   write ever counts as ready and ``BATCH`` never acts.
3. The row command of the head, the oldest entry whose row is not open.

tCCD is at least 4, so a stream of column commands leaves three of every
four DRAM clocks to row commands, and the head's row command is never
starved. Row runs keep a stream of younger row hits from holding off an
older request that needs another row in the same bank. A request is a hit
at arrival only while its bank has no request waiting for a row command,
an ACT opens only the head's run, and a PRE for the head waits until its
bank has no opened entry (see `Design review <design_review.rst>`__,
R2-2).

The pick closes in one core cycle: ready bits of all entries, the age
matrix row across all entries, the grant and the state update. In the
first synthesis the pick itself (``u_pick``) is not among the channel's
latest paths. The latest runs from a queue entry's valid bit through the
head search of the queue (``runs/synthesis.rst``).

Start-up and recovery
~~~~~~~~~~~~~~~~~~~~~

The sequencer runs the start-up sequence and the recovery sequence given
in `Interface <interface.rst>`__ ("Start-up and enable", "Core reset
alone"). A flag that only ``cold_rst`` clears records that a start-up has
finished. A rise of ``CTRL.init`` runs the start-up only while that flag is
clear, so a ring reset and its rewrite leave an initialized DRAM alone.
After a core reset the channel runs the recovery if ``init`` reads 1, and
if ``init`` reads 0 it waits for a rise, which then runs the recovery or,
with the flag clear, the start-up. Credits are returned once after each
core reset.

Before recovery starts, the ring node reloads the core side from the ring
side, so the sequence counts with the programmed parameters and not with
reset values. The wait W = max(tRFC, tRAS, WL + 4 + tWR, RL + 4) lets a
refresh, an activate, a write and a read that were in flight at the reset
end before the first command. At the reset values W is 28 DRAM clocks and
the whole recovery takes about 260 DRAM clocks (about 1,040 core cycles)
before the credits are returned. The start-up sequence at the reset values
takes about 42,565 DRAM clocks (about 200 us), most of it ``T_INIT``.

PHY interface
~~~~~~~~~~~~~

The command, write-data and read-capture registers sit in a band under the
north edge, next to the PHY pins. ``phy_phase`` is a two-bit counter that
is restarted only by ``cold_rst``. Command and write-data outputs are
loaded at the edge after which ``phy_phase`` reads 0 and hold for four
cycles.

While ``scan_en`` is high, ``phy_cs_n`` is forced high and ``phy_cke`` low by
one gate after the output register. These two ports are the only partition
outputs with logic between register and pin.

Read beats are captured in the cycle in which ``phy_rddata_valid`` is high.
A counter adds four expected beats for each RD two edges after the RD is on
the PHY outputs and takes one off for each beat it accepts. A beat that
arrives while none is expected is dropped, so a stray beat sampled at the
edge after the RD is dropped too, as the Interface requires ("Data
timing"). With RL of at least 1 no beat of the read itself comes that
early. The counter is cleared by a core reset, so the beats of reads in
flight at the reset are dropped as well.

Ring node
~~~~~~~~~

Each channel has one ring node on ``ring_clk``. It passes each ring word on
after one register and acts on words that name it, as specified in
`Interface <interface.rst>`__ ("Configuration ring"). The ring-side
registers change only at a ``ring_clk`` edge. A marker that moves at every
``ring_clk`` edge outside a ring reset crosses to ``core_clk`` through a
two-stage synchronizer, together with the commit toggle and the ring-live
flag. Three core edges after a move of the marker is seen, the core side
samples every ring-side register into a stage of its own. That is at least
two core periods after the ring edge and, at the slowest ``func`` period
of 1.176 ns, more than four before the next one, so the stage always holds
values that the ring side kept stable. Every copy to the core side is
taken from the stage in one ``core_clk`` cycle. A commit copies the first
stage sampled after its toggle is seen, two or three core cycles after the
toggle. The host sends no ring write until the commit word has come out of
``ring_out``, so that stage holds the committed values.

The copy is gated by ``ring_hold`` while a ring reset is under way, so a
commit word that passed the node just before the reset never copies reset
values (`Partitions and links <partitions.rst>`__, "Ring hold"). After a
core reset the core side reloads from the stage after 16 core cycles, so
that a ring reset released with it has settled first. The stage is then at
most one ``ring_clk`` period and five core cycles old, and a ring write
that reached the node in that time is copied at the next commit. No copy
is requested while ``ring_busy`` is set, from ``ring_hold`` until the ring
side has left its reset and the stage has sampled it: a commit in that
time is dropped, and a reload waits and then copies the ring side's reset
values (`Interface <interface.rst>`__, "A ring reset near a core
reset").

Port partition
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - host ingress
     - 4, one per host
     - Host request register, ingress request FIFO of 4 entries and
       write-data FIFO of 16 beats, both sized by the host's 4 credits.
       Beats are written straight into the free slot of the write-data
       FIFO, which is written in every cycle in which the FIFO is not full
       and kept only on a push, so the host's valid gates no clock. Returns
       host credits.
   * - address map
     - 4
     - Takes the channel bits at ``CH_SHIFT`` and forms the channel-local
       line address.
   * - channel arbiter
     - 4, one per channel
     - Round robin over the hosts whose head request names the channel and
       for which the channel has a queue credit and, for a write, a
       write-buffer credit.
   * - crossbar and egress
     - 4x4
     - Sends granted requests and streams the beats of granted writes in
       grant order on the channel's write-data bus.
   * - response buffer
     - 4, one per channel
     - FIFO of 4 beats (one line), returned to the channel as credits. Its
       free slot is the response input register.
   * - host response arbiter
     - 4, one per host
     - Round robin over the channels whose head beat is for the host. One
       beat per cycle into the host response register.
   * - ring node
     - 1
     - Registers ``CTRL`` and ``CH_SHIFT``.

All storage is flip-flops behind clock gates. The partition has no macro.

.. list-table:: Storage in ``u_port`` (bits, from the RTL's FIFO sizes)
   :header-rows: 1

   * - Store
     - Bits
   * - write-data FIFOs, 4 x 16 x 128
     - 8,192
   * - response buffers, 4 x 4 x 140
     - 2,240
   * - link output registers, 4 x 165
     - 660
   * - host request and response registers, 4 x (35 + 139)
     - 696
   * - ingress request FIFOs, 4 x 4 x 37
     - 592
   * - total
     - about 12,400

The first synthesis counts 13,216 flops in the partition, the rest being
pointers, fill counts, credit counters and the ring node. The partition
came to 27,874 cells against the planned 20,000, about 40% over, and most
of its flops are the write-data FIFOs. Each host may have four writes
outstanding, and their 16 beats are held in the port partition until
their channel takes them. This size sets the outline, see `Partition
sizing`_.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Function
   * - pipeline stations
     - gaps and spine
     - One register each way on each link, 309 bits per link (165 toward
       the channel, 144 toward the port partition).
   * - reset synchronizers
     - west margin
     - ``dmc_reset_sync`` on ``core_rst_n`` and on ``ring_rst_n`` in each
       clock, plus the two plain registers behind each.
   * - reset pipeline
     - spine and gaps
     - The stages of `Partitions and links <partitions.rst>`__ ("Resets
       inside the strip").
   * - ready gating
     - west margin
     - ``hostN_ready`` forced low by ``host_block``, and ``ring_out_ready``
       and ``ring_out_valid`` by ``ring_rst_early`` and ``ring_rst_sync``,
       without a register.
   * - ring return
     - east margin and spine
     - Carries the ring from ``u_ch3`` back to ``ring_out`` on the west edge.
   * - port buffers
     - margins
     - One buffer on each top port.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in ``func``
     - Period in ``shift``
     - Drives
   * - ``core_clk``
     - west edge port
     - 1.000 ns (1.176 ns up to release 1.2)
     - 10 ns
     - host, crossbar, queue, scheduler, PHY and macro registers
   * - ``ring_clk``
     - west edge port
     - 10 ns
     - 10 ns
     - ring registers only

No other clock is created. The DRAM clock is ``core_clk`` divided by four
and exists only as the count on ``phy_phase``. The PHY ports are timed on
``core_clk`` without a multicycle path. ``core_clk`` and ``ring_clk`` are
asynchronous.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - operation
   * - ``shift``
     - 1
     - scan shift at 100 MHz on both clocks

Both clocks enter on the west edge and run as trunks along the south spine.
Each partition has a tree of its own, from a clock pin on its south edge.
The top tree balances the stations and the top registers against the mean
clock arrival over each partition's registers, so that the clock at a
station and at the partition port register it talks to arrive together.
A partition's timing view gives its earliest and latest register as the
clock tree path, and the tree balanced on those put the top's registers up
to 40 ps after the channels' at SS. The tree is therefore built on a copy
of each view whose clock tree path is the mean early and late arrival over
the partition's registers, the register files left out. Port budgets count
from the mean clock arrival at the registers of each level.

Clock gating uses ``dmc_clock_gate`` (``ICGx1``) with its test enable on
``scan_en``.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``ring_clk`` commit toggle, ring-live flag and ring-edge marker
     - ``core_clk``
     - ``dmc_sync``, two stages
   * - ring-side registers
     - core-side stage
     - Sampled only under a clock gate that opens three core edges after
       the synchronized marker moves, at least two core periods after the
       ring edge that changed them and more than four before the next.
       Commits and reloads copy the stage, never the ring side.
       ``ring_hold`` blocks the copy during a ring reset, and ``ring_busy``
       keeps it blocked until the ring side has left that reset. Bounded to
       one ``core_clk`` period with no hold check.
   * - ``core_rst_n``, ``ring_rst_n``
     - the clock of the reset
     - ``dmc_reset_sync``, asserted asynchronously, released after two
       stages
   * - ``ring_rst_n``
     - ``core_clk``
     - ``dmc_reset_sync`` and two plain registers, for ``ring_hold`` and
       ``cold_rst``
   * - ``ring_rst_n``
     - ``ring_out_ready``, ``ring_out_valid``
     - ``ring_rst_early`` gates both outputs without a register from the
       fall until ``ring_rst_sync`` takes over, so that no word is taken or
       comes out after the fall, whatever the pulse's width
   * - ``core_rst_n``
     - ``hostN_ready``
     - ``host_block`` gates the outputs without a register

The only paths without a synchronizer are these asynchronous gatings of
``hostN_ready``, ``ring_out_ready`` and ``ring_out_valid``, which are
bounded to one period of their clock. No register takes a synchronizer's
output but the plain register behind it.

Resets
~~~~~~

Functional registers use a synchronous, active-high reset, because the
scan flops of the kit have no asynchronous reset. The reset signals are
made at the top as `Partitions and links <partitions.rst>`__ states. The
rules behind them are:

- The output of a synchronizer is asserted asynchronously and is used
  directly only to force ``hostN_ready``, ``ring_out_ready`` or
  ``ring_out_valid`` low, so that they fall in the cycle of assertion. Any use as a synchronous reset
  comes after two plain registers, so that assertion as well as release
  reaches the logic on a clock edge.
- The core reset reaches the channels through registered stages of equal
  depth. The reset of ``u_port`` is registered from the OR of the
  synchronized reset and all stages. It starts before any channel's reset
  and ends after the last channel's, also for a pulse shorter than the
  pipeline. Each partition registers its reset once more inside.
- ``hostN_ready`` is held low by ``host_block`` from the synchronizer
  output until two cycles after the port's reset has ended, so that a ``core_rst_n``
  pulse shorter than a cycle cannot let it rise before the port's internal
  reset has cleared the port's ready register.
- ``cold_rst`` marks both resets at once. It restarts ``phy_phase`` and
  drives ``cke`` low. A core reset alone keeps the ``phy_phase`` cadence.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Kit macro
     - Rows x bits
     - Size (um)
     - Use
     - Per channel
   * - ``dmc_rf64x64``
     - ``fakeregfile_64x64``
     - 64 x 64
     - 8.36 x 28.0
     - queue payload, read return buffer
     - 3
   * - ``dmc_rf128x64``
     - ``fakeregfile_128x64``
     - 128 x 64
     - 8.36 x 33.6
     - write buffer
     - 2

The sizes are those of the kit's LEF abstracts. All signal pins are on M4
on one long edge (west in R0), and the macros block M1 to M4. The wrappers
tie both clocks to ``core_clk`` and the write mask high. The kit's
simulation models of these macros have other pins and OR new data into
old, so the project simulates models of its own (``rtl/macros/``), whose
behaviour is given in `Interface <interface.rst>`__ ("Memory models").

The Liberty views of the macros exist for the typical corner only. They are
used at all corners with a 10% derate in place of the 5% of the cells.
Timing figures through a macro, and power figures of a macro, are
therefore estimates. For the IR drop, each 128x64 macro is taken at 2.2 mW
and each 64x64 macro at 1.4 mW, as the specification's limits state.

Test
----

Scan flops replace all functional flops after the floorplan, except the
stages of ``dmc_sync`` and ``dmc_reset_sync``. Chains are stitched by
placement, and each chain holds flops of one clock only. Partitions
declare their scan ports in the RTL with ``scan_out`` tied low, and the
layout connects the chains.

Each chain of ``core_clk`` is one chain of a partition, so that the chains
shift in about the same time. A channel's flops take two chains of
``core_clk``, which must be alike in all four copies, and the port
partition's flops are split into as many chains of the same length, six.
At ``QUEUE_DEPTH`` = 37 a channel has about 4,330 flops of ``core_clk``
and the port partition about 13,050, so every chain holds about 2,200
flops and one pattern shifts in in about 22 us at the 100 MHz shift clock,
where the three chains of the earlier plan took up to 70 us. The strip
then has 15 chains and 15 pairs of scan pins on its west edge.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Clock
     - Passes through
   * - 0 to 5
     - ``core_clk``
     - ``u_port`` chains 0 to 5
   * - 6 to 13
     - ``core_clk``
     - ``u_ch0`` to ``u_ch3``, chains 0 and 1 of each, one to a top chain
   * - 14
     - ``ring_clk``
     - chain 6 of ``u_port`` and chain 2 of ``u_ch0`` to ``u_ch3``, in ring
       order

The top-level flops join the chains of the nearest partition of their
clock, each to the chain that has taken the fewest of them.
``scan_en`` is buffered as a tree at the top and in each partition. While
``scan_en`` is high, each channel holds ``phy_cs_n`` high and ``phy_cke``
low, so shifting never sends a command to the DRAM. The scan shift
simulation shifts a pattern through each chain of the top netlist and
checks both outputs during the shift. On the RTL, whose chains are not yet
stitched, ``test=scan`` checks the two outputs while ``scan_en`` is high.

Floorplan
---------

North is the PHY and microbump field, south the GPU and west the fabric.
The partitions stand in one row, the port partition at the west end and
the channels west to east each under its PHY field. The top owns a spine
along the south edge, narrow margins on the other edges and the gaps
between partitions. The figures below are those of the routed strip of
release 1.1 (``runs/outline-1.rst``).

.. list-table:: Strip, west to east (x from the south-west corner)
   :header-rows: 1

   * - Region
     - x (um)
     - Width (um)
     - Holds
   * - west margin
     - 0 to 5.184
     - 5.184
     - port buffers of host ports, ring, clocks, resets and scan, and the
       reset synchronizers
   * - ``u_port``
     - 5.184 to 178.848
     - 173.664
     - host ports on its west side, links to channels 0 to 2 on its east
       side and channel 3's link on its south side
   * - gap
     - 178.848 to 189.216
     - 10.368
     - stations of channels 0 and 1
   * - ``u_ch0``
     - 189.216 to 285.120
     - 95.904
     -
   * - gap
     - 285.120 to 295.488
     - 10.368
     - station of channel 2, ring hop
   * - ``u_ch1``
     - 295.488 to 391.392
     - 95.904
     -
   * - gap
     - 391.392 to 401.760
     - 10.368
     - ring hop
   * - ``u_ch2``
     - 401.760 to 497.664
     - 95.904
     -
   * - gap
     - 497.664 to 508.032
     - 10.368
     - ring hop, and channel 3's link entering ``u_ch3``
   * - ``u_ch3``
     - 508.032 to 603.936
     - 95.904
     -
   * - east margin
     - 603.936 to 606.960
     - 3.024
     - start of the ring return

.. list-table:: Strip, south to north
   :header-rows: 1

   * - Region
     - Height (um)
     - Holds
   * - south spine
     - 16.20
     - channel 3's link and its station, the ring return, the reset
       pipeline, the clock trunks
   * - partitions
     - 88.56 (328 rows)
     - ``u_port`` and ``u_ch0`` to ``u_ch3``
   * - north margin
     - 2.16
     - PHY pins, and cell rows for the PHY inputs' hold cells over the
       channels and over the margins and gaps

The outline is 606.96 um by 106.92 um, 64,896 um² and a ratio of 5.68:1,
and the channel pitch is 106.272 um. The partition height is a multiple of
2.16 um, so that cell rows (0.27 um) and M4 tracks repeat together, and
widths are a multiple of 0.432 um, eight sites and nine M5 tracks.

Partition sizing
~~~~~~~~~~~~~~~~

Utilization is the area of standard cells and macros over the core area of
the partition. The targets are 53% for the channel partition and 50% for
the port partition. Each partition width is set from its synthesized area
with all flops counted as scan flops, plus the growth that placement, the
clock tree, hold repair and routing add later, at the common height of the
partitions::

   width = (A_cells_with_scan x (1 + growth) + A_macros) / (utilization x height)

The growth is 12.3% for the channel and 20% for the port, taps included,
the values measured on the routed layouts of release 1.1
(``runs/outline-1.rst``). The channel is never narrower than its macro
row: five macros of 8.36 um, three logic zones of 17.28 um before the
shifts that set each macro's middle between a VSS and a VDD strap, which
leave rows of at least 13.94 um beside the 1 um keep-outs, make 95.904 um.
Below that width the zones shrink to 14.58 um before the shifts, and at
92.448 um the zone between the write buffer's macros did not route.

The height and ``QUEUE_DEPTH`` follow from three targets together: 53% in
the channel, about 118,000 cells in the strip and a strip of about 5.5:1.
At a given height the port partition's width follows from its area alone,
and the strip's ratio from the port and the four channels. The channel's
area shrinks with the queue depth, but once it drops below the macro row's
width at 53%, a shallower queue only lowers the utilization. At 88.56 um
the channel fills its macro row at 53% with depth 37. Depth 35 would bring
the strip nearest 118,000 cells, but it leaves the channel at about 51%,
and channels of 85.32 um and 86.4 um height that filled the row at 53%
and 52.4% overflowed in global routing at the corner of the write
buffer's zone (``runs/outline-1.rst``). The partitions therefore stay
88.56 um tall, with depth 37. The port partition is then 173.664 um wide
at about 50%, and the strip is 5.68:1 with about 124,800 cells, 5.8% over
the specification's estimate. The excess is the port partition, whose four
hosts' write-data FIFOs of 16 beats give it about 39,000 cells as routed
against the 20,000 planned.

.. list-table:: Partition sizes of release 1.1
   :header-rows: 1

   * - Figure
     - Channel
     - Port
   * - synthesized cells
     - 16,013 (``QUEUE_DEPTH`` 37)
     - 27,353
   * - cell area with scan (um²)
     - 2,845
     - 6,404
   * - macros (um²)
     - 1,264
     - 0
   * - outline (um)
     - 95.904 x 88.560
     - 173.664 x 88.560
   * - routed cells, utilization
     - 19,157, 52.97%
     - 39,045, 50.61%

At RTL freeze, before the layout's cells were reduced, depth 36 filled the
channel's row at 52.7% with 19,672 cells as routed, and the port partition
held 40,283 cells at 49.3% in 175.392 um.

The first plan had partitions 86.4 um tall, a channel 106 um and a port
partition 78 um wide, and a strip of about 550 um by 102 um. The port
partition's storage (`Port partition`_) takes 6,438 um² with scan against
the 2,696 um² planned, so at 86.4 um it would be about 180 um wide and the
strip near 5.9:1. The first routed strip used 101.52 um and
``QUEUE_DEPTH`` 52 (664.416 um by 119.88 um, about 184,000 cells).

Channel interior
~~~~~~~~~~~~~~~~

The five macros stand in one row along the south edge of the channel. From
west to east they are the queue payload, the write buffer pair and the read
return buffer pair. The payload macro is in R0 with its pins facing west
toward the queue. In each pair the western macro is in MY and the eastern
in R0, so that their pin edges face one logic zone between them, which
holds the shared address, enable and data registers of the pair. Where two
back edges meet, the macros stand 2.44 um apart, because each is placed
with its middle between a VSS and a VDD strap of the partition grid. The
row therefore has three logic zones, west of the payload macro and inside
each pair, 17.28 um wide before the macros move onto strap pairs and 15.94
to 16.15 um after, so that no cell row beside a macro is shorter than 12
um. The kit's tap cell is also the end cap, so every row segment is tapped
at both ends whatever its length. The last macro's back edge faces the east edge, which
needs no zone of its own. Each macro has a keep-out of 1 um. The macros
take about 42 um of the 95.904 um width and 33.6 um of the height. Their
M4 supply pins are 96 nm tall, an even multiple of the M4 width that the
rules forbid, so the partition grid's V4 arrays onto them keep their own
M4 to the 24 nm of their cuts instead of repeating the pins' height.

The PHY registers fill a band under the north edge. The link registers
stand along the west edge. The queue and the scheduler sit between the west
link registers and the PHY band, above the macro row.

Gaps, spine and margins
~~~~~~~~~~~~~~~~~~~~~~~

The gaps are 10.368 um wide, inside the specification's limit of 12 um.
The gap west of ``u_ch0`` holds the stations of channels 0 and 1, and the gap
west of ``u_ch1`` that of channel 2, each 309 registers and an inverter
behind each, because every flop of the kit that has a scan twin drives
only ``QN``. Station 3 stands in the spine under ``u_ch1``, halfway
between the port partition and ``u_ch3``. The gaps west of ``u_ch2`` and
``u_ch3`` are kept at the same width so that the four channel contexts are
alike. Each channel's reset stages stand in the spine, the last beside its
reset pins and the first halfway back to the reset pipeline's head.

The spine is 16.20 um tall. It carries channel 3's link (309 wires) and
station, the ring return (49), the reset stages, the scan joins and the
two clock trunks. The global route of top-layout-4 cuts it under the middle
of ``u_ch1`` with 388 wires on 931 tracks (M2 141 of 360, M4 145 of 338, M6
102 of 233), under half full. Over ``u_ch0``, where the links to channels
1 and 2 cross on M6, it counts 627 wires on 1,206 free tracks (52%).

The north margin is 2.16 um tall. Its rows over the port were cut
(top-route-1), and those over the channels hold the buffers and hold cells
of the PHY ports beside their pins, which face their partition pins
across it. The west margin of 5.184 um holds the buffers of the host and
ring ports, the reset synchronizers and the ready gating. The east margin
of 3.024 um lets the 49 wires of the ring return turn south from the east
edge of ``u_ch3`` into the spine.

Pins
~~~~

Partitions place pins on M4 on their west and east edges and on M5 on their
north and south edges. The table gives the share of the edge's tracks that
the pins use, at the 48 nm pitch of both layers.

.. list-table::
   :header-rows: 1

   * - Partition
     - Edge
     - Pins
     - Tracks used
   * - ``u_port``
     - west
     - host ports (1,340) and ring input (49)
     - 1,389 of 2,070 on M4 (67%)
   * - ``u_port``
     - east
     - links to channels 0 to 2 (927) and ring output (49)
     - 976 of 2,070 on M4 (47%)
   * - ``u_port``
     - south
     - link to channel 3 (309), clocks, resets and scan
     - about 320 of 3,384 on M5 (9%)
   * - ``u_chN``
     - west
     - link (309) and ring input (49)
     - 358 of 2,070 on M4 (17%)
   * - ``u_chN``
     - north
     - PHY (282)
     - 282 of 2,259 on M5 (12%)
   * - ``u_chN``
     - east
     - ring output (49)
     -
   * - ``u_chN``
     - south
     - clocks, resets, ``node_id`` and scan, in the west logic zone
     -

At the height of 99.36 um the west edge of the port partition takes all
1,340 host pins, so the host responses no longer need the north edge that
the plan gave them. The PHY pin order is written once, in
``flow/dmc_channel/phy_pins.txt``, and is the same for the four channels. At
the top, the PHY pins of channel N lie over ``u_chN`` at the same offsets,
one channel pitch apart.

Routing over the channels
~~~~~~~~~~~~~~~~~~~~~~~~~

Over a partition the top has M6 for east-west wires and M7 for north-south
wires. The links to channels 1 and 2 cross ``u_ch0`` on M6, 618 link wires
with the clock, reset, scan and ring joins. Over the 99.36 um height M6 has
1,553 tracks at its 64 nm pitch, and 192 of them lie under the M8 straps,
whose via stacks onto the partition's M5 block them. That leaves 1,361.

Channel 3's link runs in the spine on M2, M4 and M6 instead, and rises to
``u_ch3`` through the gap west of it. The first top-level global route
measured the result (``runs/top-route.rst``). With station 3 in the spine
(top-route-4) the wires over ``u_ch0`` take 846 of the 1,361 tracks, 62%.
With station 3 in the gap west of ``u_ch3`` (top-route-3) they took 977 and
the route overflowed by 93,828 tracks. Top-route-4 still leaves 4,118
tracks of overflow, 1,362 of them over ``u_ch2`` where link 3 crosses, 855
in the spine, 790 over ``u_port`` and 777 in the west margin. Detailed
routing has not been run.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Structure
   * - top
     - M9
     - pads over the footprint of each supply bump, and vertical straps
   * - top
     - M8
     - horizontal straps over the whole strip, VDD and VSS each on a pitch
       of at most 10 um
   * - top rows (margins, gaps, spine)
     - M1, M2, M5
     - rails on M1 and M2, M5 straps stacked up to M8
   * - port partition
     - M1, M2, M5
     - rails on M1 and M2 and M5 straps of 0.12 um at 5.4 um, with supply
       pins on M5 at the points where the top's stacks land
   * - channel partition
     - M1, M2, M5
     - the same with M5 straps of 0.408 um at 2.7 um, whose stacks to the
       rails keep to two columns of cuts

The supply is fed on M9 over the pad footprint of each bump, on a regular
bump pitch that stands for the chip grid above. A rail in the top's rows
must meet an M5 strap and a stack, because the M1 and M2 rails and the M8
straps all run east to west. The partitions' supply pins are M5 shapes at
the stack points, so the drop inside a partition includes the M5 between
stacks, at most 5 um from the nearest stack.

A register file's current reaches the grid along its own M4 pins to the
V4 cuts where M5 straps cross them, and sign-off's solver feeds each macro
at its middle. With the port's straps a pin had one crossing of two cuts,
and the channel dropped 2.25%. The channel's straps give each pin three
crossings of seven cuts, and each register file is placed with its middle
between a VSS and a VDD strap (``runs/partitions-route-2.rst``).

The static drop limit is 2.5% per rail. The drop in a partition adds to the
drop of the top above it, so the limit is shared as 2.0% at the top and
0.5% in each partition (12.6 mV and 3.2 mV at 0.63 V). The top carries the
current of the whole strip along M8 and M9, and the partitions carry theirs
at most a few um along M5, which is why the top gets the larger share. The
macros of one channel draw 8.6 mW (about 14 mA at 0.63 V). The cell power
comes from the workload run's activity. Sign-off measures the drop at each
level, and the sum of the top's and a partition's figures is held to 2.5%.

Timing budgets
--------------

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF. The setup
uncertainty is 35 ps and the hold uncertainty 8 ps, with 5% derates on
cells and nets, early and late, and 10% on the macros. Cells are LVT, and
SLVT is used on at most 32% of the cells of each level.

From release 2.0 ``core_clk`` runs at 1.000 ns in ``func`` (1.176 ns up to
release 1.2), so the DRAM clock is 250 MHz. The budgets below are set for
that period. Latency and throughput are counted in core cycles and do not
change with it. The top's port delays, the ring and the ``shift`` mode are
those of release 1.2.

Figures at 1.0 ns come from the 1.0 ns trial, in which every level was
synthesized, placed and routed from release 1.2's RTL with the budgets of
this section. ``make path-classes`` sorted its worst setup paths at SS into
classes, on the placed levels with ideal clocks and estimated wires and on
the routed levels with propagated clocks and extracted parasitics.
The trial is trial 1 of ``runs/grade-1.rst``, and the figures of release
2.0's layout come from trial 12 of the same record. Figures at 1.176 ns are release
1.2's sign-off timing at SS on its routed levels, sorted the same way, and
its flat timing (``runs/signoff-strip-5.rst``).

Where the cycle goes
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Worst setup slack of each class of path at SS, in ps
   :header-rows: 1

   * - Level
     - Class
     - Release 1.2, routed, 1.176 ns
     - Trial, placed, 1.0 ns
     - Trial, routed, 1.0 ns
   * - ``dmc_channel``
     - scheduler pick
     - +210.6
     - +163.0
     - +112.5
   * - ``dmc_channel``
     - queue head search
     - +183.9
     - +128.1
     - +72.0
   * - ``dmc_channel``
     - reset fan-out (``core_rst`` to the output registers)
     - +100.8
     - +106.8
     - +62.4
   * - ``dmc_channel``
     - ring-hold gating
     - +41.1
     - +146.0
     - +115.8
   * - ``dmc_channel``
     - link inputs
     - +169.8
     - +242.3
     - +190.7
   * - ``dmc_channel``
     - link outputs
     - +224.9
     - +164.1
     - +138.8
   * - ``dmc_channel``
     - PHY inputs
     - +303.2
     - +269.5
     - +155.3
   * - ``dmc_channel``
     - PHY outputs
     - +218.6
     - +324.4
     - +276.9
   * - ``dmc_port``
     - arbitration and crossbar
     - +172.1
     - +45.4
     - +69.4
   * - ``dmc_port``
     - host inputs
     - +41.5
     - +22.3
     - −96.8
   * - ``dmc_port``
     - host outputs
     - +170.3
     - +69.2
     - −7.5
   * - ``dmc_port``
     - link inputs
     - +54.6
     - +101.7
     - +55.9
   * - ``dmc_port``
     - link outputs
     - +159.1
     - above +104.6
     - +54.6
   * - ``dmc_port``
     - ring-hold gating
     - +206.6
     - above +104.6
     - +93.7
   * - ``dmc_top``
     - link stations
     - +403.8
     - +368.2
     - +193.4
   * - ``dmc_top``
     - ``ring_hold`` to ``u_ch3``
     - +131.6
     - +351.5
     - +238.9
   * - ``dmc_top``
     - reset to ``hostN_ready``, without a register
     - above +160.4
     - −11.1
     - +7.7
   * - ``dmc_top``
     - host inputs
     - +45.4
     - +69.9
     - −96.6
   * - ``dmc_top``
     - host outputs
     - +160.4
     - +60.8
     - −15.8
   * - ``dmc_top``
     - PHY inputs and outputs
     - +356.6 and +207.8
     - +373.1 and +325.0
     - +197.1 and +266.2

``make path-classes`` keeps the 3,000 worst paths of each clock. At the
routed port these are all host paths, up to +45.2 ps, so the port's other
routed figures, and the breakdowns below, come from path reports on the
same databases and constraints. A figure given as "above" lies outside the
3,000 worst. The link stations leave out the scan joins through station
flops, which the class also takes. The top's paths end at the partitions'
timing models, which include each partition's own part of the path.

.. list-table:: Where the 1,000 ps go on the worst routed path of each class (trial, SS, ps)
   :header-rows: 1

   * - Class
     - Path
     - External
     - Inside, register or pin to endpoint
     - Capture clock against the launch or the mean, less pessimism removal
     - Setup and uncertainty
     - Slack
   * - pick
     - ``u_pick.column_enable_q`` to ``u_pick.column_grant_q[0]``
     -
     - 816.2 (clock to output 77.5, 18 cells)
     - 12.6
     - 58.7
     - +112.5
   * - queue
     - ``u_queue.valid_q[5]`` to ``u_queue.head_pre_q``
     -
     - 863.9 (clock to output 103.9, 19 cells)
     - 5.6
     - 58.5
     - +72.0
   * - arbitration
     - ``g_egress[1].u_egress.queue_available`` to itself, through the
       channel arbiter's grant and the queue credit count
     -
     - 875.8 (clock to output 60.0, 28 cells)
     - 0
     - 54.8
     - +69.4
   * - reset fan-out
     - ``core_rst`` to ``u_command.ba_q[0]``
     - 595
     - 254.9 (8 cells)
     - 33.3
     - 54.4
     - +62.4
   * - ring-hold gating
     - ``ring_hold`` to the clock gate of the channel's core-side
       registers
     - 595
     - 84.7 (3 cells)
     - 121.9
     - 82.6
     - +115.8
   * - channel link input
     - ``xb_wdata[79]`` to ``u_write_buffer.wdata_q[79]``
     - 595
     - 121.5
     - 33.3
     - 59.5
     - +190.7
   * - channel link output
     - ``u_read_buffer.xb_rsp_data[119]`` to its pin
     - 595
     - 219.4 (clock to output 67.9, 6 cells)
     - 11.8
     - 35.0
     - +138.8
   * - port link input
     - ``xb2_wb_credit`` to ``buffer_credit[2]``
     - 595
     - 244.4 (7 cells)
     - 52.5
     - 52.2
     - +55.9
   * - port link output
     - ``g_egress[3].u_egress.xb_wdata[20]`` to its pin
     - 595
     - 277.8 (clock to output 69.7, 7 cells)
     - 37.5
     - 35.0
     - +54.6
   * - host input
     - ``host0_wdata_valid`` to the clock gate of a write-data FIFO slot
     - 720
     - 154.3 (8 cells)
     - 142.9
     - 79.7
     - −96.8
   * - host output
     - ``g_host_response[1].u_response.host_rsp_data[99]`` to its pin
     - 670
     - 282.2 (clock to output 68.1, 7 cells)
     - 20.3
     - 35.0
     - −7.5
   * - PHY input
     - ``phy_rddata_valid`` to the clock gate of the capture registers
     - 550
     - 95.0 (2 cells)
     - 120.9
     - 78.8
     - +155.3
   * - PHY output
     - ``u_command.wrdata_q[95]`` to its pin
     - 450
     - 211.3 (clock to output 122.1, 2 cells)
     - 26.8
     - 35.0
     - +276.9

Three kinds of path share the cycle at 1.0 ns:

- Paths inside a level (pick, queue head search, arbitration) take 816
  to 876 ps of register and logic and close with 69 to 113 ps to spare.
  Synthesis at 1.0 ns made them shorter than release 1.2's, whose pick
  took 965 ps of the 1,176.
- An input that ends at a clock gate's enable loses 121 to 143 ps, because
  the gate sits higher in the tree than the registers whose mean sets the
  port budget, and about 45 ps of gate setup. This decides the host inputs
  (the write-data FIFO slots), the ring-hold gating and the PHY inputs.
  The host inputs fail by 96.8 ps on it.
- A register-to-pin output takes 211 to 282 ps inside, most of it the
  scan flop's clock to output, its inverter and repair buffers before the
  output buffer. The host outputs fail by 7.5 ps against the 295 ps that
  their budget leaves.

At the top of the routed trial, ``ring_hold`` leaves an upsized register
in the west margin (clock to output 60.7 ps) and reaches the pin of
``u_ch3`` through ten cells, seven buffers and three inverters
(394.6 ps). The leg from ``u_port``'s ``xb3_wdata`` pin to station 3 takes
seven repeaters (422.2 ps), and the leg from station 3 to ``u_port``'s
``xb3_rsp_data`` pin takes 465.2 ps from the station's clock edge. The
ready gating runs from ``u_reset.core_rst_delay`` through three AND gates
and the port buffer to ``host3_ready`` in 269.2 ps from its clock edge.
With that register clocked 48.1 ps after the reference, derate included,
it keeps 7.7 ps of the 325 ps that the top's 640 ps leave. At placement
its weak drivers were not yet repaired (−11.1 ps). After the top's hold
repair the port buffer on ``hostN_ready`` is a hold cell (``HB1xp67``,
60.1 ps), as on the host inputs.

Release 2.0 closes these classes with one RTL change and the hold changes
of `Budgets per partition`_. The write-data queue's free slot is written
every cycle and kept only on a push, so ``hostN_wdata_valid`` reaches only
the queue's pointer and count and no clock gate. On release 2.0's routed
layout (trial 12) the port's host inputs meet by +29.0 ps and its host
outputs by +17.3 ps, the top's host outputs by +3.2 ps, its host inputs
by +15.7 ps and ``hostN_ready`` by +13.0 ps, with no hold cell of the top
on a host input.

Link budget
~~~~~~~~~~~

A crossing between levels is register, pin, top wire and station, pin,
register. A partition's link port therefore sees one top leg, from its
pin to the station, and the external delay on that port covers the leg.

.. list-table:: Contexts of the link as placed in top-route-4 (leg lengths read from the outline, estimates)
   :header-rows: 1

   * - Channel
     - Station
     - ``u_port`` to station
     - Station to channel
   * - 0
     - gap west of ``u_ch0``
     - about 5 um
     - about 5 um
   * - 1
     - gap west of ``u_ch1``
     - about 120 um
     - about 5 um
   * - 2
     - gap west of ``u_ch2``
     - about 240 um
     - about 5 um
   * - 3
     - spine, x = 237 to 403 um
     - about 70 to 240 um
     - about 130 to 300 um, with the climb over ``u_ch2``

The plan put the stations of channels 0 and 1 in the gap west of ``u_ch0``
and legs of at most about 230 um, which the derivation below assumes. As
placed, the legs of channels 2 and 3 are longer. ``ring_hold`` has no
station and runs from the west margin to every partition, about 500 um to
``u_ch3`` (read from the outline, an estimate). Channels 1 to 3 set the
budget for setup, and channel 0, whose legs are shortest, sets it for
hold.

The external delay keeps its share of the period, 59.5%: 700 ps of 1.176
ns, 595 ps of 1.0 ns. The top's clock-to-output, wire and skew do not
shrink with the period, so the whole cut comes out of the reserve.

.. list-table:: Derivation of the external delay on link, reset and ring-hold pins
   :header-rows: 1

   * - Item
     - 1.176 ns (ps)
     - 1.0 ns (ps)
   * - station clock-to-output at SS (estimate)
     - 60
     - 60
   * - top leg of up to 230 um, repeated, at 1.5 ps/um (estimate)
     - 345
     - 345
   * - skew between station and partition port register (estimate)
     - 100
     - 100
   * - 5% derate on the above
     - 25
     - 25
   * - reserve
     - 170
     - 65
   * - external delay
     - 700
     - 595
   * - setup uncertainty
     - 35
     - 35
   * - left inside the partition, pin to register with setup
     - 441
     - 370

The estimates were checked against release 1.2's flat timing, which gives
the latest arrival at every partition's link and reset pins from the mean
clock arrival at that partition's registers, at SS on the routed strip.

.. list-table:: Latest arrival at the link and reset pins at SS, release 1.2 (ps, against 595)
   :header-rows: 1

   * - Partition
     - Link (``xb``)
     - Reset (``core_rst``, ``cold_rst``, ``ring_hold``)
   * - ``u_ch0``
     - 133.3
     - 261.5
   * - ``u_ch1``
     - 136.4
     - 398.1
   * - ``u_ch2``
     - 158.5
     - 483.8
   * - ``u_ch3``
     - 418.0
     - 551.6 (``ring_hold``)
   * - ``u_port``
     - 484.8 (``xb3_rsp_data``)
     - 111.3

Every arrival fits 595 ps. The latest, ``ring_hold`` at ``u_ch3``, leaves
43.4 ps, and it is the one leg longer than the derivation assumes. Its
register's clock-to-output is 79.4 ps, more than the 60 ps estimate, and
its inverter and six repeaters over about 500 um take 469.6 ps, less than
1.5 ps/um. On the earliest paths that flat timing reports, the driving register's
clock came within 15.1 ps of the receiving partition's mean at SS, against
the 100 ps estimate of skew. The stations' figures at 1.0 ns are in `Where the cycle goes`_.

Least external delay
~~~~~~~~~~~~~~~~~~~~

An input that a register of the top or of another partition drives cannot
change before that register's clock-to-output and the top's wire to the pin
have passed. Its least external delay is what the placed contexts give at
FF, counted from the receiving partition's mean clock arrival, less the
skew that the trees may still add. The figures come from flat timing of
release 1.0's strip (run ``hold-budget-1``), which reports the earliest path
into each group of inputs of every placed copy. Both modes gave the same
figures. Times are in ps at FF, for the copy with the earliest arrival.

.. list-table:: Earliest arrival at the partition inputs in release 1.0 (hold-budget-1)
   :header-rows: 1

   * - Inputs
     - Driven from
     - Launch clock against the receiver's mean
     - Clock to output
     - Wire and repeaters
     - Arrival
   * - ``dmc_channel`` ``xb_*`` (``u_ch0``)
     - station
     - −4.4
     - 39.0
     - 6.1
     - 40.7
   * - ``dmc_channel`` ``core_rst``, ``cold_rst``, ``ring_hold`` (``u_ch0``)
     - reset station
     - −3.7
     - 46.6
     - 7.3
     - 50.1
   * - ``dmc_channel`` ``ring_in_*``, ``ring_rst`` (``u_ch3``)
     - ring node of ``u_ch2``
     - −6.6
     - 30.5
     - 16.8
     - 40.7
   * - ``dmc_port`` ``xb*``
     - station
     - 6.6
     - 36.5
     - 3.9
     - 47.0
   * - ``dmc_port`` ``core_rst``, ``ring_hold``
     - reset pipeline
     - 4.0
     - 31.6
     - 7.1
     - 42.7
   * - ``dmc_port`` ``ring_in_*``, ``ring_rst``
     - ``u_ring``
     - 0.6
     - 29.7
     - 21.3
     - 51.6
   * - ``dmc_channel`` ``phy_rddata*`` (``u_ch0``)
     - top input port
     - −2.0
     - 0
     - 13.3
     - 11.3
   * - ``dmc_port`` ``host*``
     - top input port
     - 7.8
     - 0
     - 8.4
     - 16.2

The link, reset and ring inputs of both partitions get a least external
delay of 15 ps. The smallest clock-to-output and wire among them is
36.8 ps once the 5% early derate is taken off (``dmc_port`` ``core_rst``,
31.6 ps and 7.1 ps). Less 15 ps by which the top's registers may come
earlier against a partition, and 5 ps of margin, that leaves 16.8 ps. The
ring passes from partition to partition without a station, so each
partition's ring outputs must arrive no earlier than 40 ps after its own
mean (an output delay of −32 ps with the 8 ps hold uncertainty). That
leaves the next partition its 15 ps while its ring tree is up to 25 ps
later, against 9.3 ps measured at FF. The ring node's own clock-to-output
is 30 ps, so the outputs take few hold cells for it.

These least delays are conditions on the top. They hold while every
driving register's clock-to-output and wire stay at least 36.8 ps at FF
and the top's registers lead no partition's mean by more than 15 ps. Flat
timing (``make flat-timing``) checks the earliest arrival at every input
group of every placed copy against them, at FF and SS in both modes, and
must pass after every change of the top.

The PHY read data and the host inputs come straight from the top's input
ports, whose least delay stays at 0 ps. Between port and pin lie only the
top's port buffer and wire, 8 to 13 ps, which is no more than the top's
registers may lead a partition's mean by. These inputs keep 0 ps, and
their hold is repaired once, in the partition, where the capture registers
are. The scan inputs also keep 0 ps. Hold at the stations, which the
partitions' outputs feed, is repaired at the top, and hold into the
register files is repaired inside the channel as their views require.

On the strip laid out with these budgets (run ``hold-budget-2``), the
earliest link, reset or ring input arrived 38.1 ps after its partition's
mean at FF (``u_ch3/ring_in_valid``), the earliest read data 14.5 ps and
the earliest host input 10.2 ps. Hold does not depend on the period, and
the least delays stand at 1.0 ns. In release 1.2's flat timing the
earliest link, reset or ring input arrived 36.1 ps after its partition's
mean at FF (``u_ch3/ring_in_valid``).

Budgets per partition
~~~~~~~~~~~~~~~~~~~~~

Delays are in ps, in ``func`` unless stated. "Left inside" is what remains
inside the partition for setup after the external delay and the setup
uncertainty, at 1.0 ns and, for reference, at release 1.2's 1.176 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - External, max
     - External, min
     - Left inside, 1.0 ns
     - Left inside, 1.176 ns
   * - ``dmc_channel``
     - ``xb_*``, ``core_rst``, ``cold_rst``, ``ring_hold``
     - ``core_clk``
     - 595 (700 up to release 1.2)
     - 15 (inputs), 0 (outputs)
     - 370
     - 441
   * - ``dmc_channel``
     - ``phy_rddata*`` (inputs)
     - ``core_clk``
     - 550
     - 0
     - 415
     - 591
   * - ``dmc_channel``
     - other ``phy_*`` (outputs)
     - ``core_clk``
     - 450
     - 0
     - 515
     - 691
   * - ``dmc_channel``
     - ``ring_*``, ``node_id``, ``ring_rst``
     - ``ring_clk``
     - 5,000
     - 15 (inputs), −32 (outputs)
     - 4,965
     - 4,965
   * - ``dmc_port``
     - ``host*`` inputs
     - ``core_clk``
     - 690 (720 up to release 1.2)
     - 0
     - 275
     - 421
   * - ``dmc_port``
     - ``host*`` outputs
     - ``core_clk``
     - 695 (670 up to the first run of release 2.0)
     - 0
     - 270
     - 446
   * - ``dmc_port``
     - ``xb*``, ``core_rst``, ``ring_hold``
     - ``core_clk``
     - 595 (700 up to release 1.2)
     - 15 (inputs), 0 (outputs)
     - 370
     - 441
   * - ``dmc_port``
     - ``ring_*``, ``ring_rst``
     - ``ring_clk``
     - 5,000
     - 15 (inputs), −32 (outputs)
     - 4,965
     - 4,965
   * - both partitions
     - ``scan_in``, ``scan_out`` of the ``core_clk`` chains
     - ``core_clk``
     - half the period, 500 in ``func`` and 5,000 in ``shift``
     - 0
     - 465, and 4,965 in ``shift``
     - 553, and 4,965 in ``shift``
   * - both partitions
     - ``scan_in``, ``scan_out`` of the ``ring_clk`` chain
     - ``ring_clk``
     - 5,000
     - 0
     - 4,965
     - 4,965
   * - ``dmc_top``
     - ``host*``
     - ``core_clk``
     - 640
     - 0
     -
     -
   * - ``dmc_top``
     - ``ch*_phy_*``
     - ``core_clk``
     - 420
     - 0
     -
     -
   * - ``dmc_top``
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5,000
     - 0
     -
     -

The PHY budgets are physical and keep their figures at 1.0 ns. The PHY
output budget of a channel is the top's 420 ps plus about 30 ps for the
top's north port buffer and at most 2 um of wire. The PHY input budget is
derived from the worst of the four placed contexts in flat timing
(top-layout-4): an input reaches its channel pin up to 517 ps after the
channel registers' mean clock arrival. Of that, 420 ps is the top's
external delay, up to 40 ps is the top's reference register, which the
tree clocks later than the channels' registers, and the rest is the top's
port buffer driving the channel's wire to its input cell. With about 30 ps
of margin the budget is 550 ps. With the top's tree balanced on the
partitions' mean (hold-budget-2), the top's registers come 0 to 4 ps after
the partitions' at FF and 7 to 17 ps after at SS, and the latest read data
reach a channel pin 500.5 ps after its mean at SS. In release 1.2 they
reached the pins of the four copies 469.1 to 483.8 ps after the mean. At
1.0 ns the channel keeps 415 ps inside, of which the trial's worst path,
``phy_rddata_valid`` into the capture registers' clock gate, takes 294.7 ps
with setup and uncertainty.

The host output budget of the port partition is the top's 640 ps plus
55 ps for the top's port buffer and wire and the gate on ``hostN_ready``.
It leaves 270 ps at 1.0 ns. With 30 ps for the top, as first planned, the
routed port met its budget, but across the levels the host outputs came
18.0 ps short in a clean build, where the top's tree put the port's clock
pin late against the top's reference (``runs/signoff-grade-2.rst``). The
extra 25 ps widens the window that the host inputs and outputs share
across the levels, so that neither depends on where the tree puts the
pin within about 10 ps.

The host input budget of the port partition is the top's own path from
its host pins to the port's pins: the top's 640 ps, its west port buffer
and wire, and the lag of the top's reference register behind the port's
mean. In release 2.0's flat timing (``runs/grade-1.rst``, trial 12) the
latest host input reaches the port's pins 680.8 ps after the port's mean
at SS, so the budget is 690 ps and leaves 275 ps inside. Up to release 1.2
it was 720 ps, raised to fit because the top's hold repair turned host
port buffers into 42 ps hold cells (700.6 ps in ``runs/hold-budget.rst``,
709.1 ps in ``runs/outline-1.rst`` and 709.4 ps in release 1.2). The cause
was the top's delay before the port's clock pin, which evened the port's
input and output hold windows and so put the port's mean after the top's
reference, against the port's least input delay of 0 ps. The top now
leaves that pin where its tree puts it, and the host inputs' hold is
repaired in the port partition alone: the earliest host input reaches the
port's pins 22.7 ps after its mean at FF with no hold cell of the top on
the way.

The link, reset and ring-hold budget is derived in `Link budget`_. The
ring budgets, and the scan budgets in ``shift``, are half the 10 ns
period. The ``core_clk`` scan budgets follow the period and are 500 ps in
``func``, where the top's scan ports are false paths. The paths that
start at the reset ports and reach ``hostN_ready`` and ``ring_out_ready``
without a register are bounded to one period of their clock, 1,000 ps for
``core_rst_n`` in ``func``.

One channel budget serves all four copies, so it must hold in the
context with the longest legs for setup (``u_ch3``) and in the one with
the shortest for hold (``u_ch0``). In release 1.2's flat timing the four
copies' PHY inputs arrived 469.1 to 483.8 ps after their mean against
550 ps, and their link and reset inputs at most 551.6 ps against the
595 ps of release 2.0, and every link, reset and ring input after its
least external delay of 15 ps. In the trial's routed top every path into
a channel through its timing model meets timing at 1.0 ns, ``ring_hold``
into ``u_ch3`` with +238.9 ps and ``core_rst`` into ``u_ch3`` with
+325.2 ps. Flat timing of release 2.0's layout (``runs/grade-1.rst``,
trial 12) passes all 412 checks: every copy's link and reset inputs arrive
within 595 ps (``ring_hold`` at ``u_ch3`` 468.4 ps), and setup inside each
copy is +72.0 ps.

Flat timing with the extracted parasitics of both levels is the judge of
these budgets: ``make flat-timing`` holds the latest and the earliest input
arrival at the pins of every channel copy and of the port to the
partition's budgets, counted from the mean clock arrival at that copy's own
registers.

Stations and latency
~~~~~~~~~~~~~~~~~~~~

Each link has exactly one station each way at the top
(``g_link[c].u_to_channel``, 165 bits, and ``g_link[c].u_to_port``, 144
bits), whatever the distance, so the farthest channel, ``u_ch3``, has the
same register stages as ``u_ch0``. The reset stages ``g_link[c].u_reset_mid``
and ``g_link[c].u_reset_last`` are not on the request or response path.

.. list-table:: Register stages to every channel, from the RTL (core cycles)
   :header-rows: 1

   * - Path
     - ``u_port``
     - ``dmc_top``
     - ``u_chN``
     - Cycles
     - Bound
     - Spare
   * - request, edge 1 to the queue entry
     - host request register, ingress head, crossbar output register
     - station
     - input register, queue entry
     - 5
     - 6
     - 1
   * - response, PHY read register to the host response register
     - response input register, host response register
     - station
     - PHY read register, read return buffer write and read, response
       register
     - 6
     - 8
     - 2

The stages are those of `Request path`_ and `Response path`_. The
testbench's latency run measured 5 request and 6 response cycles to every
channel in release 1.2, on the RTL and on the routed netlists of the strip
(`Pomelo-DMC <../README.rst>`__, "Targets and results";
``runs/signoff-strip-5.rst``).

Release 2.0 keeps one station each way. The trial's worst station path at
the top meets +193.4 ps routed, so no leg needs a second one. A second
station would go on all four links at once, to keep the four latencies
equal, and would take the request path's one spare cycle and one of the
response path's two. It would also lengthen each credit loop by two
cycles, the response credit loop from about 8 to about 10 core cycles
against the 16 that its four credits cover.

Scheduler pick
~~~~~~~~~~~~~~

The pick stays within one core cycle at 1.0 ns, as `Scheduler`_ requires,
and needs no multicycle path. Its worst path in the trial's routed channel
runs from ``u_pick.column_enable_q`` to ``u_pick.column_grant_q[0]``.

.. list-table:: Pick path at SS, trial, routed (ps)
   :header-rows: 1

   * - Item
     - ps
   * - clock to output of ``column_enable_q``
     - 77.5
   * - 18 cells of the ready, age and grant logic
     - 738.6
   * - capture clock 29.1 ps before the launch, less 16.5 ps of pessimism
       removal
     - 12.6
   * - setup
     - 23.7
   * - setup uncertainty
     - 35.0
   * - total, of 1,000
     - 887.5
   * - slack
     - +112.5

The same path meets +163.0 ps at placement. In release 1.2 it met
+210.6 ps at 1.176 ns, using 965.4 ps, and synthesis at 1.0 ns shortened
it by about 78 ps. As in the first synthesis, the queue's head search
(+72.0 ps) is a later path than the pick, and the channel's latest path
in the trial is the reset fan-out (+62.4 ps).
