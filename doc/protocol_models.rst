Protocol models
===============

The request protocol of Pomelo-DMC is checked in two Murphi models before
the channel's queue and scheduler RTL is trusted. ``model/murphi/links.m``
follows the messages between the host ports, the port partition and the
channels. ``model/murphi/channel.m`` follows one channel's queue and
scheduler core cycle by core cycle. Both are explicit-state models at the
smallest size at which requests collide. A third model,
``model/murphi/reload.m``, follows the commit and the reload of the
register ring across the two clock domains when a ring reset alone meets a
core reset. A transaction-level reference
model in Python (``model/dmc_ref.py``) gives the testbench the visible
behaviour: address map, credits, data candidates, the timing-parameter
checker, latency edges, the start-up and recovery sequences and the
throughput bound.

``make model`` runs the reference model's self-test and then every model
run below, and fails on any error, deadlock, unbounded wait or failed
assertion. It needs the Debian package ``rumur`` and installs nothing. It
is not part of CI. ``make model-bad`` undoes each rule that a model found,
one at a time, and fails unless the checker then reports an error.
Generated checkers, C sources and logs go to ``build/model/``.

Link model
----------

The link model has two host ports, the port partition and two channels.
Line l lives on channel l. Each host presents two requests, each a read
or a write of either line, so every pair of same-line requests from two
ports and every pair of writes to two channels is reached. The port
partition keeps an ingress queue and a write-data queue per host, grants
any eligible host toward a channel (round-robin is reduced to any order),
forwards write beats in each channel's grant order, and returns host
credits as separate pulses. A channel keeps its queue, write buffer, read
return buffer and response credits. The DRAM keeps running through a core
reset, so a read burst still returns its beats while a write burst loses
the beats that the channel no longer drives.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Host ports, channels, lines
     - 2, 2, 2
     - 4, 4, 2\ :sup:`25`
   * - Host credits C
     - 2 (1 in ``links_disable``)
     - 4
   * - Requests per host port
     - 2
     - unbounded
   * - Beats per line
     - 2
     - 4
   * - Queue credits per channel
     - 2
     - 48
   * - Write-buffer credits per channel
     - 1
     - 32
   * - Response-buffer beats per channel
     - 2
     - 12
   * - Read return buffer lines
     - 1
     - 16
   * - Core resets, enable commits
     - 1, 0 (0, 1 in ``links_disable``)
     - any

A message that the receiving state does not expect is an error: a request
beyond the ingress queue or the channel queue, a write without a
write-buffer line, a beat with no write waiting for data or out of grant
order, a credit beyond its count, a credit pulse while ``hostN_ready`` is
low, and a response beat for a tag that the host does not hold or out of
beat order.

The checks are:

- Ownership. No receiver ever takes more credits, entries, lines or beats
  than it has. At every state in which all requests are complete, every
  host, queue, write-buffer and response credit is home.
- Data. A read returns the last write to its line in the port partition's
  grant order, or the DRAM's earlier contents, with every beat from the
  same write.
- Order. A read never returns an older write of its own port than the
  latest one before it, and write beats reach a channel in that channel's
  grant order.
- Deadlock. Every state either has a next step or has all requests
  complete. The model has no cycles, so this also excludes livelock.
- Core reset alone. ``hostN_ready`` falls, the host discards its credits,
  unsent beats and tags, the port partition leaves reset after every
  channel, ready rises with the port empty and the host then holds C
  credits, and no beat answers a request from before the reset.

Decisions made to write the link model:

- Every signal of a link takes the same station delay, so each direction
  between the port partition and one channel is one ordered queue. A beat
  therefore never overtakes its request.
- Queue and write-buffer credits reach the port partition at once, and
  ``xb_ready`` is seen only after the credits that the channel returned
  before raising it.
- A channel leaves recovery only after the port partition has left reset
  and after the DRAM has returned every read burst that it had started.
  Both follow from the recovery wait W, which is far longer than the reset
  skew between partitions and covers RL + 4.
- Every request to a channel names the same line, so the channel issues
  column commands in arrival order. A column command waits until the
  previous write burst has left the write buffer, standing in for tWTR
  and the DRAM's command order.
- A write changes the DRAM line at its column command. A core reset during
  its burst leaves beat 0 new and the other beats old.
- A read takes its data from the DRAM at its column command, and a read
  issued while an older burst is still returning receives the older
  beats, as the PHY returns beats in command order.

Left out: the timing of the links (only order is kept), the response
arbiter between channels of one host port, the address map, power-down,
the ring, and a core reset and an enable commit in one run.

Channel model
-------------

The channel model takes two steps per DRAM clock: the core cycle of the
pick and the other three core cycles together. In each step one request
may arrive, one write beat may arrive and one read beat may leave toward
the port partition. The pick is one procedure that reads the state at the
start of its cycle and writes it at the edge after, as the RTL does. A
request that arrives in the pick cycle is written at the same edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Queue entries
     - 3 (2 in ``channel_refresh``)
     - 36
   * - Write-buffer lines
     - 2
     - 32
   * - Read return buffer lines
     - 1
     - 16
   * - Banks, rows, lines
     - 2 banks, line 0 and line 1 in rows 0 and 1 of bank 0, line 2 in bank 1
     - 4 banks
   * - Beats per line
     - 2
     - 4
   * - Data
     - one bit per beat, on line 0 only, either value for each write
     - 128 bits per beat
   * - ``BATCH``
     - 2
     - 8
   * - Refreshes owed before forced
     - 2
     - 8

Each queue entry holds its valid and issued state, direction, line,
row-opened flag, write-buffer line and same-line dependency (the slot of
the youngest older request to the same line whose column command is not
picked). Age order is a list of slots, oldest first. A write's data is
complete when its write-buffer line holds every beat.

DRAM timing is reduced to counters in DRAM clocks, each set by a command
and counted down at the end of every DRAM clock.

.. list-table::
   :header-rows: 1

   * - Counter
     - Set by
     - Model value
   * - column wait, per bank (tRCD)
     - ACT
     - 1
   * - precharge wait, per bank (tRAS, tWR, tRTP)
     - ACT, WR, RD
     - 2, 2, 1
   * - activate wait, per bank (tRP)
     - PRE, PREA
     - 1
   * - read wait (tCCD, tWTR)
     - RD, WR
     - 2, 2
   * - write wait (tCCD, tRTW)
     - WR, RD
     - 2, 2
   * - tRRD, tRFC
     - ACT, REF
     - 1, 2
   * - tREFI
     - every 8 DRAM clocks
     - 8

tCCD is kept above one DRAM clock because tCCD of at least 4 in the design
leaves every row command a free slot between column commands.

The environment sends a write's beats from the step after its request,
with at most one step between beats, and takes a read beat from the
return buffer at most one step after it is there. Only line 0 carries
data, which is enough because the same-line logic does not depend on the
line.

The checks are:

- Ownership. No request beyond the queue, no write without a free
  write-buffer line, no read return buffer line taken twice, and every
  write-buffer line in use held by exactly one write.
- Data and order. Every beat that leaves the read return buffer equals the
  last write to the line in channel arrival order.
- Deadlock and starvation. The oldest request in the queue is served
  within 11 DRAM clocks of becoming the oldest. A deadlock shows as a
  wait past that bound, because time always advances in the model.
- Refresh. No refresh falls due while two (standing for eight) are owed.

Decisions made to write the channel model:

- One command is picked per DRAM clock, in this order: the oldest ready
  column command of the batched direction, then a refresh step when one
  is forced or the queue is empty, then the row command of the oldest
  request whose row has not been opened for it.
- The row-opened flag is set by the request's own ACT, or without a
  command when the request becomes the oldest without an opened row and
  its row is already open.
- A queue entry stays valid until the end of the DRAM clock of its column
  command (the payload macro is read in the three cycles after the pick),
  and counts as issued for every dependency from the pick on.
- A write-buffer line is freed at the end of the DRAM clock of its WR. A
  read return buffer line is taken at the RD and filled one beat per DRAM
  clock.
- The batch count grows only for column commands picked while the other
  direction had a ready one, and restarts when the direction changes.
- A forced refresh precharges every open bank once their precharge waits
  have run out, then refreshes once the activate waits and tRFC have run
  out. It issues one refresh and the channel then resumes.

Left out: power-down and ``cke``, the start-up and recovery sequences,
MRS, tRC (met by tRAS + tRP at the model's values), data-bus occupancy
(the trace checker of the reference model covers it), the payload macro,
more than two banks and one read return buffer line, and response
credits, which are reduced to the one-step drain. Refresh is checked with
two queue entries (``channel_refresh``), the full queue with refresh off
(``channel_queue``).

Reload model
------------

The reload model follows the ring nodes of the port partition and of one
channel through one core reset and one ring reset alone, in any order and
overlap except both resets. Each node has a ring side, a core-side stage
and a core side that hold one register. The value 0 is the reset value, 1
is committed at the start, 2 is written by the host before the ring reset
and 3 is the rewrite after it. The host may write 2 to every node (node
7) and commit before the ring reset, and it rewrites 3 and commits once
``ring_out_ready`` has risen again, as the Interface page requires in its
section A ring reset near a core reset.

The ring reset is either a pulse that both domains see, or a pulse
narrower than the ``ring_clk`` synchronizer takes. The second kind raises
``ring_hold`` in the core domain and resets no ring side, so no word is
lost and ``ring_out_ready`` stays high.

Two nodes are the smallest size at which the two resets collide in every
way that the interface names. The port partition leaves core reset a
cycle after the channels, so its reload comes a cycle later, and a ring
reset can reach the channel after its reload and the port partition
before its own. A ring word reaches the port partition before the channel
and can be lost between them. The channels are alike, so a second channel
adds nothing.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Nodes
     - 2 (port partition, one channel)
     - 5
   * - Registers per node
     - 1, with values 0 to 3
     - up to 24
   * - Core resets, ring resets alone
     - 1, 1 (seen by both domains or by the core side only)
     - any
   * - Host words
     - a write and a commit before the ring reset, a rewrite and a commit
       after it
     - any

Every copy into the core side is taken from the stage, as in the RTL. The
stage samples the ring side after a ring edge outside a ring reset
(``stage_load``), and ``stage_current`` is set by a stage load while
``ring_busy`` is low and cleared while it is high. At the end of the
16-cycle wait the reload is requested if ``ring_busy`` is low and
``stage_current`` is set. Otherwise it is retried at the first stage load
with ``ring_busy`` low. A commit that is seen outside the wait is held in
``commit_wait`` and requested at the next stage load, and is dropped if
``ring_busy`` rises first. A requested copy is made at the next core edge
unless ``ring_hold`` has risen, which drops it and leaves a reload to its
retry. A stage load that changes nothing and serves no copy is not a step
of the model.

Time is reduced to the order of events. Each step of the two synchronizers
is a rule of its own, and the model keeps only the orders that the RTL
guarantees at a ``core_clk`` of 850 MHz to 1 GHz and a ``ring_clk`` of
100 MHz:

- ``ring_hold`` rises two core edges after ``ring_rst_n`` falls, before
  the ring-side reset reaches any node (the fourth ``ring_clk`` edge at
  the port partition, the fifth in a channel) and before any word that the
  host sends after the fall reaches a node. The fall of ``ring_hold`` and
  the arrival of the ring-side reset may come in either order, which
  stands for every pulse width.
- The ring-side reset reaches the port partition before the channel.
- ``ring_hold`` falls four core edges after ``ring_rst_n`` rises, before
  any ring side leaves reset.
- ``ring_live`` stays low for at least two ring cycles, so the core side
  sees it low before the ring side leaves reset and high again after.
- The count of ``ring_landing`` (63 core cycles after ``ring_hold``
  falls) outlasts the arrival of the ring-side reset at the fifth
  ``ring_clk`` edge and its sight on the core side at 1 GHz. Where a
  ring-side reset comes, ``ring_live`` seen low therefore ends
  ``ring_landing`` first, and the count runs out only after a pulse that
  reset no ring side.
- The stage loads within a ring period of every ring edge, so it has
  taken each change of a node's ring side before the next word passes the
  node and before the node's ring-side reset.
- A commit crosses into ``core_clk`` and is copied within a few core
  cycles of passing a node. Its copy, or its loss to ``ring_hold``,
  therefore comes before the ring-side reset reaches that node, before
  the host's next word, and before the end of the 16-cycle wait unless it
  passed the node during the wait.
- The toggle of a commit after a ring reset changes a ring cycle after
  ``ring_live`` rises, so the core side sees the commit only with
  ``ring_live`` high.
- A ring word that has not passed a node when its ring-side reset arrives
  is lost.
- The core side sees ``ring_live`` high again two core cycles after it
  rises, the stage loads at the next ring edge, and a reload that was held
  off copies then, while the host's first write after the ring reset
  reaches a node two ring edges after ``ring_out_ready`` rises at the
  earliest. All three come before that write.
- After a pulse that only the core side sees, the host sends its rewrite
  once its earlier words have come out of the ring.

The checks are:

- No copy, by a commit or by the reload, takes place while the node's
  ring-side registers are in reset. A copy in the cycle in which they are
  reset is one of these, so no copy mixes values from before and after.
- After a core reset, the reload copies the committed values (1 or 2) if
  ``ring_hold`` has not risen before it. After a pulse that reached the
  ring side it copies the reset values or the host's rewrite, and after
  one that only the core side saw, anything but the reset values.
- A commit never loads reset values into a core side.
- Every reload happens, also after a pulse that only the core side sees,
  and every run ends with the host's rewrite in the ring side and the
  core side of both nodes, with the one exception below. A state in which no rule can fire before that
  is a deadlock.
- ``ring_landing`` is clear in every node whose ring side has left reset
  and has been seen live by the core side.
- A reload that is retried after a pulse that reached the ring side
  copies the reset values.

After a pulse that only the core side sees, ``ring_out_ready`` does not
fall, and the host can rewrite and commit at once. A commit that reaches a
running node before the count of ``ring_landing`` has run out is dropped,
and nothing tells the host. The end-of-run check therefore accepts a core
side without the rewrite in that case, in a node that dropped the host's
commit. With that exception taken out the checker gives a counterexample
of 21 steps, in which both nodes reload before the pulse and drop the
commit of the rewrite while ``ring_hold`` is still high (``rewrite not in
a core side``). ``ring_landing`` drops it in the same way for 63 core
cycles after ``ring_hold`` falls. The Interface states that both domains
see a pulse of any width, so this case lies outside it.

The last check settles port mutant 103 of release 1.2 (``reload_pending``
stuck at 0, which was mutant 102 of release 1.1) for pulses that reach
the ring side. The mutant drops the retry, so a reload held off at the end
of its wait never copies. The core reset has already loaded the reset
values into the core side, and the retry would copy the same values, so
in the port partition, whose core side holds only the copied registers,
the mutant's core values equal the design's at every step that the model
covers. The argument rests on the model's abstractions and on the
ordering above; it is not a proof on the RTL. After a pulse that only the
core side sees, the retry copies the committed values while the mutant
keeps the reset values, so the argument does not cover that case. In a
channel the retry also ends the sequencer's RELOAD state, and no such
mutant was drawn there.

Left out: the clock ratio and the cycle counts themselves, both resets at
once (``cold_rst``), a pulse that only the ring side's synchronizer sees,
the commit toggle's own values (its clearing by the ring reset is taken
as unseen, which the RTL ensures with ``ring_live``), the ring-edge
marker's own values, more than one register per node, ring reads, the
channels' recovery, the credits and ``hostN_ready``, and scan.

``RELOAD_WAITS_FOR_LANDING`` selects the reload that waits while
``ring_busy`` (``ring_hold``, ``ring_landing`` or ``ring_live`` seen low)
is set. Cleared, the model has the reload of release 1.1, which waits only
while ``ring_hold`` is high and is retried once it falls.
``COMMIT_GATED_BY_RING_BUSY`` drops a commit while ``ring_busy`` is set
instead of only while ``ring_hold`` is high. ``LANDING_BOUNDED`` lets the
count of ``ring_landing`` run out by itself. Cleared, ``ring_landing`` is
the flag of release 1.2, which only ``ring_live`` seen low clears.

Counterexamples in this section are the shortest, from runs of the
checker on one thread. ``make model-bad`` runs it on two threads and may
report a longer one. With ``RELOAD_WAITS_FOR_LANDING`` cleared the checker
gives, in 10 steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Event
   * - 1, 2
     - ``core_rst_n`` falls and rises.
   * - 3, 4
     - The channel leaves core reset and ends its 16-cycle wait. Its
       stage is current, and the reload is requested.
   * - 5, 6
     - ``ring_rst_n`` falls and rises again (a short pulse).
   * - 7
     - ``ring_hold`` rises and drops the requested copy, so the reload is
       retried.
   * - 8
     - ``ring_hold`` falls before the ring-side reset reaches any node.
   * - 9, 10
     - The stage samples the committed value 1 and the retried reload
       copies it, although the ring reset reached the channel first (``a
       retried reload copies other than the reset values``).

The ring-side reset arrives after the reload, so the channel is left with
its committed values and a ring side at its reset values. With a long
pulse ``ring_hold`` is still high when the ring-side reset arrives, and
the reload copies the reset values after it falls. Release 1.1's outcome
thus depends on the pulse's width. The reload that waits for ``ring_busy``
waits for ``ring_landing`` in the first case and for ``ring_live`` in the
second, and copies the reset values once the ring side has left reset.

The model also found a second case in the first form of release 1.2's
change, in which the commit term of ``load_request`` was gated by
``ring_hold`` alone. A commit passes a node during its 16-cycle wait, just
before ``ring_rst_n`` falls, and reaches the core side after the wait,
after ``ring_hold`` of a short pulse has fallen, and before the ring-side
reset arrives. The node then copies the committed values and clears
``reload_pending``, while with a long pulse ``ring_busy`` drops the same
commit and the reload copies the reset values. The outcome again depended
on the pulse's width. With ``COMMIT_GATED_BY_RING_BUSY`` cleared the
checker gives that case in 18 steps, in the port partition, whose
requested reload ``ring_hold`` had dropped (``a retried reload copies
other than the reset values``).

With ``LANDING_BOUNDED`` cleared the checker gives a deadlock in 20 steps.
Both nodes request their reload at the end of the wait, and a pulse that
only the core side sees follows. ``ring_hold`` drops both requests, no
ring side is reset, and ``ring_landing`` stays set, so neither reload is
ever retried.

``ring_landing`` ends when ``ring_live`` is seen low with ``ring_hold``
low, or when its count runs out. With the order "``ring_hold`` falls
before a ring side leaves reset" taken out, the checker finds a node whose
``ring_landing`` stays set after the ring reset (the invariant above).
The counterexample has 7 steps. The order holds with a wide margin at
both clock rates (the fourth core edge after the rise against the seventh
``ring_clk`` edge at the earliest). With ``stage_current`` taken out of
the reload at the end of the wait, the checker gives a counterexample of
14 steps. The marker moves at the ring-side reset only if it was set, so
the stage can still hold 1 when ``ring_live`` is seen high again, and the
channel's reload copies it (``reload keeps the committed values although
a ring reset reached the node first``).

Rules found by the models
-------------------------

Each rule below is a switch in the model source. With the switch true
the model meets the rule and every run passes. Cleared, the checker gives
the counterexample shown. The rules marked new are not in
`Interface <interface.rst>`_ yet and are part of the specification from
here on.

.. list-table::
   :header-rows: 1

   * - Switch
     - Rule
     - Counterexample with the rule undone
   * - ``DISABLED_CHANNEL_TAKES_LINK`` (new)
     - A channel whose ``CTRL.enable`` is cleared still takes every
       request and beat that its link carries, and serves them.
     - Host 0 writes line 0 and has its credit back while the request and
       its beats are still on the link. The commit lands then, and the
       channel refuses the request (``request to a channel that does not
       take requests``).
   * - ``DRAIN_BEFORE_DISABLE`` (new)
     - A commit that clears an enable bit is made only while every host
       holds all its credits and has received every read response. A
       disable in mid-traffic leaves the controller undefined until a
       core reset.
     - Hosts 0 and 1 read line 0. The commit lands while the channel
       sends the first response beat. The channel finishes the read, and
       the beat reaches a host that discarded the tag (``response beat
       for a tag the host does not hold``).
   * - ``CUT_WRITE_UNDEFINED`` (new)
     - After a core reset alone, a line that a write presented before the
       reset names holds undefined data until it is written again. Other
       lines keep their contents.
     - Host 1 writes line 0, and the core reset comes during the burst.
       After recovery host 1 reads line 0 and gets beat 0 of the new line
       and beat 1 of the old one (``read returns a mix of two lines``).
   * - ``RECOVERY_WAIT``
     - A channel reports ready only after every read burst that the DRAM
       started before the reset has returned (recovery step 1, W of at
       least RL + 4).
     - Host 1 reads line 0 and host 0 then writes it. The core reset comes
       after both column commands and before the read's beats return.
       After ready rises, host 1 reads line 0 again and receives the stale
       beats instead of host 0's line (``read does not return the last
       write in grant order``).
   * - ``PICK_BYPASS``
     - A request that arrives in the cycle in which an older request to
       its line is picked takes the pick as issued.
     - A write of line 0 is picked while a read of line 0 arrives. The
       read waits for the write's slot, which is never picked again, and
       waits without bound.
   * - ``HIT_HOLD``
     - A row hit is not picked while an older request needs a different
       row in the same bank.
     - A read of line 1 (row 1) waits behind writes of line 0 (row 0)
       that keep arriving. Each write re-arms the precharge wait and the
       read waits without bound.
   * - ``PRECHARGE_WAITS_FOR_OLDER_ONLY``
     - The precharge for the older request waits only for the older
       requests to the open row.
     - A read of line 1 needs row 1 and a younger read of line 0 hits row
       0. The hit is held for the miss and the miss's precharge waits for
       the hit, so both wait without bound.
   * - ``RRB_STALL`` (new)
     - A read's column command waits until the read return buffer has a
       free line.
     - Two reads of line 0 in a row. The second is picked while the first
       one's last beat waits for a response credit (``read return buffer
       overflow``).
   * - ``REFRESH_CLEARS_ROW_OPENED`` (new)
     - A refresh clears the row-opened flag of every request in the
       queue, so row commands start again from the oldest request.
     - A write of line 1 has its row opened but is not yet picked when a
       second refresh falls due. The forced refresh closes the row, and no
       row command is made for the write again, so it waits without
       bound.
   * - ``FORCED_REFRESH_STOPS_COLUMNS`` (new)
     - While a refresh is forced, no column command is picked.
     - Row-hit writes of line 1 arrive one after the other while a
       refresh is forced. Each WR re-arms tWR, the precharge never comes,
       and a third refresh falls due (``refresh owed beyond the forced
       limit``).
   * - ``RELOAD_WAITS_FOR_LANDING``
     - The reload after a core reset is never copied while a ring reset
       is under way at the node, from the rise of ``ring_hold`` until the
       ring side has left reset and is seen live.
     - A short ``ring_rst_n`` pulse after the channel's 16-cycle wait.
       ``ring_hold`` drops the requested reload and falls before the
       ring-side reset arrives, and the retried reload copies the
       committed value (``a retried reload copies other than the reset
       values``).
   * - ``COMMIT_GATED_BY_RING_BUSY``
     - No commit is copied while a ring reset is under way at the node. A
       commit seen in that time is dropped, and the host repeats it.
     - The host writes 2 and commits. The commit passes the port
       partition during its 16-cycle wait, ``ring_rst_n`` gives a short
       pulse, and the commit reaches the core side after ``ring_hold`` has
       fallen and before the ring-side reset (``a retried reload copies
       other than the reset values``).
   * - ``LANDING_BOUNDED``
     - ``ring_landing`` ends by itself a bounded time after ``ring_hold``
       falls, longer than the latest ring-side reset takes to be seen at
       the fastest ``core_clk``, or earlier when ``ring_live`` is seen
       low.
     - A core reset, then a ``ring_rst_n`` pulse that only the core side
       sees. ``ring_hold`` drops both requested reloads, no ring side is
       reset and ``ring_landing`` stays set, so the reloads never come
       (deadlock).

Runs and results
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Model and changed constants
     - States
     - Rules fired
     - Time
     - Result
   * - ``links_reset``
     - ``links.m``
     - 7,230,302
     - 39,261,879
     - 126 s
     - pass
   * - ``links_disable``
     - ``links.m``, C = 1, no reset, one disable and enable
     - 1,703,869
     - 7,382,401
     - 18 s
     - pass
   * - ``channel_queue``
     - ``channel.m``, refresh off
     - 2,279,461
     - 6,695,428
     - 38 s
     - pass
   * - ``channel_refresh``
     - ``channel.m``, two queue entries
     - 1,168,787
     - 2,858,587
     - 12 s
     - pass
   * - ``reload``
     - ``reload.m``
     - 66,368
     - 228,863
     - under 1 s
     - pass

Figures are from one ``make model`` run with rumur 2025.02.02 on two
threads, which took 5 minutes in all with the compiling of the generated
checkers. Times vary with the load on the machine. ``make model-bad`` makes
each of the thirteen runs in the rules table fail with the message given
there, the slowest (``PICK_BYPASS``) after 117 s, and took 9 minutes in
all. The three ``reload`` runs fail in under a second.
The longest wait of the oldest request in ``channel_queue`` is 11 DRAM
clocks. A bound of 10 gives a counterexample that is a legal schedule
(a batch of writes after a full read return buffer), so 11 is the
model's bound and not a property of the design's timing.

Reference model
---------------

``model/dmc_ref.py`` is written from `Interface <interface.rst>`_ alone and
``model/test_ref.py`` checks it (``python3 model/test_ref.py``, no
network). The self-test includes a trace with ACT and RD 3 DRAM clocks
apart, which must be reported as a tRCD violation. With the tRCD check
taken out of the checker, that test fails (12 passed, 1 failed).

.. list-table::
   :header-rows: 1

   * - Function
     - Gives
   * - ``decode``, ``encode``
     - channel, local address, bank, row, column and PHY column address
       for any ``CH_SHIFT`` and ``BANK_SHIFT``
   * - ``HostCredits``
     - credits held by one host, with errors for a request without a
       credit and a pulse beyond C or while ready is low
   * - ``LineMemory``
     - the set of lines that a read may return, from request cycles and
       credit returns: a write is known to precede a later request once
       its credit has come back
   * - ``check_trace``
     - every violation of the timing parameters, bank state, one command
       per DRAM clock, tINIT and the refresh interval in one channel's
       commands
   * - ``startup_sequence``, ``recovery_sequence``
     - the command sequences with their DRAM clocks and the clock at which
       the channel may report ready
   * - ``request_first_command_edges``
     - the expected and latest first-command edge for each phase after
       edge 6
   * - ``row_hit_lines_per_core_cycle``
     - the row-hit throughput bound, 0.25 lines per core cycle at the
       reset values

The request latency depends on the phase of ``phy_phase`` after edge 6,
the edge at which the queue entry is written.

.. list-table::
   :header-rows: 1

   * - Phase after edge 6
     - First pick edge P
     - First command from edge
     - Entry one cycle late (edge 7)
   * - 0
     - 6
     - 10
     - 14
   * - 1
     - 9
     - 13
     - 13
   * - 2
     - 8
     - 12
     - 12
   * - 3
     - 7
     - 11
     - 11

An entry written one cycle late is still within the bound of 6 cycles
and changes the first command only when the phase after edge 6 is 0. A
check that is to catch a one-cycle delay in the request path must
therefore compare against the exact edge of this table, at that phase.

Cases for the testbench
-----------------------

Each case names the rule that it covers. Lines, ports and channels are
examples. Data is checked against the candidates of ``LineMemory``
except where a case says otherwise.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus at the ports
     - Expected outcome
   * - Disable with the link busy (``DISABLED_CHANNEL_TAKES_LINK``)
     - Hosts 0 and 1 each write one line on channel 3 and wait only for
       their credits. Send a commit with ``CTRL.enable`` = 0 in the ring
       cycle after the last credit pulse, then a commit with
       ``CTRL.enable`` = 1, wait for ``hostN_ready`` and read both lines.
     - ``hostN_ready`` falls and rises again with 4 credits on every port.
       Both reads return the written lines and the DRAM model sees both
       WR. The ring latency may drain the link before the commit arrives,
       in which case the case shows only that nothing is lost.
   * - Disable only when idle (``DRAIN_BEFORE_DISABLE``)
     - The ring driver of the testbench sends a commit with
       ``CTRL.enable`` = 0 in every run that disables.
     - The driver asserts that every host holds 4 credits and has no read
       outstanding when the commit is sent.
   * - Core reset during a write burst (``CUT_WRITE_UNDEFINED``)
     - Host 0 writes line X and host 1 writes line Y. Assert
       ``core_rst_n`` in the DRAM clock after the WR of X appears on the
       PHY. After ready rises, read X and Y, write X again and read it.
     - The first reads of X and Y complete with four beats and are not
       compared. The last read of X returns the new line. Lines not
       written before the reset return their earlier contents.
   * - Core reset with a read in the DRAM (``RECOVERY_WAIT``)
     - Host 0 reads line X on channel 0. Assert ``core_rst_n`` after its RD
       and before its first beat, and let the PHY model return the beats.
       In the first cycle after ``host0_ready`` rises, read line Y of
       channel 0, which holds other data.
     - No beat carries the old tag. The read of Y returns Y. No RD is
       issued before the recovery refreshes.
   * - Arrival in the pick cycle (``PICK_BYPASS``)
     - Host 0 writes line X with all four beats in the request cycle. Host
       1 reads X, presented k cycles later, for k from 0 to 11 in twelve
       runs, so that one run meets the pick cycle of the write.
     - Every read returns the written line, and no run reaches the
       testbench's response timeout.
   * - Row-hit stream and an older miss (``HIT_HOLD``)
     - Open row A of bank 0 with a read. Host 1 reads row B of bank 0.
       Hosts 0, 2 and 3 then read row A on every credit for 2,000 cycles.
     - The read of row B is answered within 1,000 cycles, while the stream
       still runs. The 48 requests that can be ahead of it take 768 cycles
       at one column command every 16 cycles.
   * - Miss with one younger hit (``PRECHARGE_WAITS_FOR_OLDER_ONLY``)
     - Open row A of bank 0. Host 0 reads row A (older hit), host 1 reads
       row B of bank 0, host 2 reads row A (younger hit), one cycle
       apart.
     - All three are answered. At the PHY the order is RD of the older
       hit, PRE, ACT of row B, RD of row B, PRE, ACT of row A, RD of the
       younger hit.
   * - Full read return buffer (``RRB_STALL``)
     - All four hosts read lines of channel 0 only, row hits, on every
       credit for 5,000 cycles, and host 0 also reads lines of channels 1
       to 3 so that its response link is busy.
     - Every read is answered with its own line. No response beat is lost
       or repeated.
   * - Forced refresh with an opened row (``REFRESH_CLEARS_ROW_OPENED``)
     - Program tREFI to 100. Keep channel 0's queue busy with reads so
       that refresh is postponed to eight, and present a write to an open
       row with its fourth beat 16 cycles late, repeated over 20,000
       cycles.
     - Every write is later read back. The DRAM model reports no refresh
       interval and no bank-state violation.
   * - Row-hit writes during a forced refresh
       (``FORCED_REFRESH_STOPS_COLUMNS``)
     - Program tREFI to 100. Hosts 0 to 3 write row hits of bank 0 of
       channel 0 on every credit for 20,000 cycles.
     - The DRAM model never sees more than eight refreshes owed, and the
       writes continue after every refresh.
   * - Short ring reset during the reload wait
       (``RELOAD_WAITS_FOR_LANDING``)
     - Start up with ``CTRL.init`` = 1 and ``CTRL.enable`` = 1 committed,
       with no ring word in flight. Hold ``core_rst_n`` low for 8 cycles.
       ``ring_rst_n`` falls 0.3 ns after the 19th ``core_clk`` edge after
       ``core_rst_n`` rises (edge 20) and rises 0.5 ns later. Repeat with
       the same fall and a 200 ns pulse. In both runs, wait 3 us before the
       host rewrites the registers and commits.
     - In both runs ``hostN_ready`` stays low, and no PREA or REF reaches
       the PHY, until the host's commit. The recovery then runs and
       ``hostN_ready`` rises. With release 1.1's reload the short pulse
       leaves the committed values in every core side, so the recovery
       runs and ``hostN_ready`` rises before the host's commit.
   * - One-cycle delay in the request path
     - The latency run with a fault that delays the request path by one
       cycle.
     - The run fails at the alignment where ``phy_phase`` reads 0 after
       edge 6 (first command at edge 14 instead of 10).
