Interface
=========

Pomelo-DMC is seen from outside through four host ports, four PHY
interfaces, the configuration ring, two clocks, two resets and the scan
ports. This page states what each of them carries and what the design
does with it, including every case in which two requests or events meet
on one address or resource. Figures in DRAM clocks (tCK) count periods of
the divided clock, which is four ``core_clk`` periods.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1 GHz (1.000 ns) in ``func`` from release 2.0, 850 MHz (1.176 ns)
       up to release 1.2, and 100 MHz in ``shift``. With ``scan_en`` low
       its period is 1.000 ns to 1.176 ns. The 10 ns of ``shift`` is for
       scan shifting only. Every host, crossbar, scheduler and PHY register.
   * - ``ring_clk``
     - in
     - 100 MHz in both modes, asynchronous to ``core_clk``. Runs whenever
       ``core_clk`` runs. Ring registers only.
   * - ``core_rst_n``
     - in
     - Active low, asserted asynchronously, released synchronously inside.
   * - ``ring_rst_n``
     - in
     - Active low, asserted asynchronously, released synchronously inside.
   * - ``scan_en``
     - in
     - 0 in ``func``, 1 while shifting. Also the test enable of every clock gate.
   * - ``scan_in[14:0]``
     - in
     - Scan chain inputs. Chains 0 to 13 are on ``core_clk``, chain 14 on ``ring_clk``.
   * - ``scan_out[14:0]``
     - out
     - Scan chain outputs.

Every register is a rising-edge register. Edges are numbered in the
clock of the path that is discussed.

Host ports
----------

Each host port N (0 to 3) has three links. Every signal is sampled or
driven at ``core_clk`` rising edges.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hostN_ready``
     - out
     - The port takes transfers. See `Credits and ready`_.
   * - ``hostN_req_credit``
     - out
     - One-cycle pulse that returns one request credit.
   * - ``hostN_req_valid``
     - in
     - A request is presented in this cycle.
   * - ``hostN_req[63:0]``
     - in
     - The request, laid out as in `Request layout`_.
   * - ``hostN_wdata_valid``
     - in
     - A write-data beat is presented in this cycle.
   * - ``hostN_wdata[127:0]``
     - in
     - Write-data beat, bytes 16k to 16k+15 of the line for beat k.
   * - ``hostN_rsp_valid``
     - out
     - A read-response beat is driven in this cycle. There is no back-pressure.
   * - ``hostN_rsp_tag[7:0]``
     - out
     - Tag of the read request that the beat answers.
   * - ``hostN_rsp_beat[1:0]``
     - out
     - Beat number k within the line.
   * - ``hostN_rsp_data[127:0]``
     - out
     - Bytes 16k to 16k+15 of the line.

Request layout
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[24:0]``
     - line address
     - Address of a 64-byte line (byte address bits 30 to 6). 2 GiB in all.
   * - ``[31:25]``
     - reserved
     - Ignored.
   * - ``[39:32]``
     - tag
     - Returned with every beat of a read response. Ignored for a write.
   * - ``[40]``
     - write
     - 1 for a write of a whole line, 0 for a read of a whole line.
   * - ``[63:41]``
     - reserved
     - Ignored.

Credits and ready
~~~~~~~~~~~~~~~~~

Each host port has a credit count C of 4. One credit covers one request
and, for a write, its four data beats.

- ``hostN_ready`` rises once the port partition and every channel have
  left reset, finished the DRAM start-up or recovery and been enabled over
  the ring. When it rises, the host holds exactly C credits. It stays high
  until the next core reset, a commit that clears a ``CTRL.enable`` bit
  (port or any channel), or a repeated start-up (see `Core reset alone`_).
- A request (``req_valid``) and a write-data beat (``wdata_valid``) count
  only in a cycle in which ``hostN_ready`` is high. In any other cycle the
  port ignores both.
- The host spends one credit for each request that it presents. It never
  presents a request without a credit.
- The port returns a credit with one ``hostN_req_credit`` pulse when the
  request has left its ingress queue (it was granted toward a channel) and,
  for a write, when its fourth beat has also left the port's write-data
  queue. At most one credit returns per cycle. Returns that fall due
  together are given in later cycles, in any order.
- When ``hostN_ready`` falls, the host discards its credits, its write beats
  not yet sent, and the tags of all reads that have not received their
  last beat. At a core reset the port drops everything that it had taken
  from that host. No beat answering a request made before the fall is
  ever driven after ``hostN_ready`` rises again.
- While ``hostN_ready`` is low the host ignores ``hostN_rsp_valid`` and
  ``hostN_req_credit``. For a few cycles after the fall at a core reset
  the port can still drive response beats and credit pulses.
- ``hostN_ready`` falls within the cycle in which ``core_rst_n`` is asserted
  (the path from the reset synchronizer to the port is asynchronous), so
  no transfer is taken while the logic behind the port is in reset. It
  stays low until the port partition's own reset has reached its ready
  register, also after a ``core_rst_n`` pulse shorter than one cycle.

Write data
~~~~~~~~~~

- A write sends exactly four beats, beat 0 first, in the order of the
  host's write requests on that port.
- A beat is never presented before the cycle of its own request. It may
  be presented in the same cycle.
- The fourth beat of a write is presented at most 16 cycles after the
  cycle of its request.
- The host never holds back a beat while it waits for a read response.
- At most one beat is presented per cycle, so beats of two writes never
  overlap.

The host-side test driver asserts each of these rules.

Read responses
~~~~~~~~~~~~~~

- Each read returns four beats on the port that made the request. Beats of
  one line come in order 0, 1, 2, 3, not necessarily in consecutive cycles.
- Beats of different lines may interleave in any order, also between
  reads to one channel. Each beat carries its tag and beat number.
- The host keeps the tags of its outstanding reads distinct on its port.
- A write has no response.

Ordering and data
~~~~~~~~~~~~~~~~~

- Requests from one host port to one line complete in request order. A
  read returns the data of the latest earlier write to that line from the
  same port, unless a write from another port came between (below). Reads
  of one line from one port return their beats in request order.
- Requests from different host ports to one line are ordered by the order
  in which the port partition grants them toward the channel. That order
  is free. A read returns exactly the line written by one write (or the
  DRAM's earlier contents), never a mix of two.
- Reads and writes to different lines may complete in any order.

Address map
~~~~~~~~~~~

The port partition takes the two channel bits from the line address at
``CH_SHIFT`` (port register) and forwards a 23-bit channel-local line
address with those bits removed:

.. code-block:: text

   channel = line[CH_SHIFT+1 : CH_SHIFT]
   local   = { line[24 : CH_SHIFT+2], line[CH_SHIFT-1 : 0] }

The channel takes the two bank bits from ``local`` at ``BANK_SHIFT``
(channel register) and splits the remaining 21 bits into column and row:

.. code-block:: text

   bank   = local[BANK_SHIFT+1 : BANK_SHIFT]
   rest   = { local[22 : BANK_SHIFT+2], local[BANK_SHIFT-1 : 0] }
   column = rest[6:0]          (line within the row)
   row    = rest[20:7]

``CH_SHIFT`` may be 0 to 23 and ``BANK_SHIFT`` 0 to 21. Larger values are
reserved and must not be written. With a reserved value the mapping is
undefined, although every request still completes. The reset values,
``CH_SHIFT`` = 0 and ``BANK_SHIFT`` = 7, put consecutive lines on the four
channels in turn and keep 128 consecutive lines of one channel in one row.
A column address on the PHY is the line's first 128-bit word:
``phy_addr[8:0] = {column, 2'b00}``.

PHY interface
-------------

Each channel N drives one Wide I/O SDR channel with four banks, a 128-bit
data bus and a burst of four. The DRAM clock is ``core_clk`` divided by
four. Every PHY port is timed on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``chN_phy_phase[1:0]``
     - out
     - Phase of the DRAM clock: counts 0, 1, 2, 3 in consecutive core cycles.
   * - ``chN_phy_cke``
     - out
     - Clock enable. Low in power-down.
   * - ``chN_phy_cs_n``, ``_ras_n``, ``_cas_n``, ``_we_n``
     - out
     - Command, as in `Commands`_.
   * - ``chN_phy_ba[1:0]``
     - out
     - Bank.
   * - ``chN_phy_addr[13:0]``
     - out
     - Row, column or mode-register value.
   * - ``chN_phy_wrdata[127:0]``
     - out
     - Write beat.
   * - ``chN_phy_wrdata_en``
     - out
     - ``wrdata`` carries a beat for this DRAM clock.
   * - ``chN_phy_rddata_en``
     - out
     - A read beat is due from the DRAM in this DRAM clock.
   * - ``chN_phy_rddata[127:0]``
     - in
     - Read beat.
   * - ``chN_phy_rddata_valid``
     - in
     - ``rddata`` holds a read beat in this core cycle.

Phase rule
~~~~~~~~~~

A DRAM clock is the four core cycles in which ``phy_phase`` reads 0, 1,
2 and 3. The command outputs (``cke``, ``cs_n``, ``ras_n``, ``cas_n``,
``we_n``, ``ba``, ``addr``) and ``wrdata``, ``wrdata_en`` and ``rddata_en``
change only at the edge after which ``phy_phase`` reads 0, and hold for the
four cycles of that DRAM clock. The DRAM samples one command per DRAM
clock. ``phy_phase`` never has a period other than four core cycles after
the first core reset ends, with one exception. A reset of both domains
(`Both resets`_) restarts it at 0, which can cut short the DRAM clock in
progress. A core reset alone keeps it counting.

While ``scan_en`` is high, every channel drives ``phy_cs_n`` high and
``phy_cke`` low.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - cs_n
     - ras_n
     - cas_n
     - we_n
     - ba, addr
   * - deselect
     - 1
     - x
     - x
     - x
     - don't care
   * - no operation
     - 0
     - 1
     - 1
     - 1
     - don't care
   * - activate (ACT)
     - 0
     - 0
     - 1
     - 1
     - bank, row
   * - read (RD)
     - 0
     - 1
     - 0
     - 1
     - bank, column word (``addr[10]`` = 0)
   * - write (WR)
     - 0
     - 1
     - 0
     - 0
     - bank, column word (``addr[10]`` = 0)
   * - precharge (PRE)
     - 0
     - 0
     - 1
     - 0
     - bank, ``addr[10]`` = 0
   * - precharge all (PREA)
     - 0
     - 0
     - 1
     - 0
     - ``addr[10]`` = 1
   * - refresh (REF)
     - 0
     - 0
     - 0
     - 1
     - don't care
   * - mode register set (MRS)
     - 0
     - 0
     - 0
     - 0
     - ``{ba, addr}`` = ``MODE``

In a DRAM clock with no command the channel drives deselect. Power-down
is entered by taking ``cke`` low with deselect and left by taking it high.

Data timing
~~~~~~~~~~~

- Write at DRAM clock n: beat k (k = 0 to 3) is on ``wrdata`` with
  ``wrdata_en`` high in DRAM clock n + WL + k.
- Read at DRAM clock n: ``rddata_en`` is high in DRAM clocks n + RL to
  n + RL + 3, and the DRAM returns beat k in DRAM clock n + RL + k. The PHY
  presents each beat on ``rddata`` with ``rddata_valid`` high for exactly
  one core cycle within that DRAM clock, in any of its four cycles. Beats
  come in the order of the read commands.
- A read is outstanding from the edge after its RD is on the PHY outputs
  until four beats have been taken for it. A beat sampled with
  ``rddata_valid`` is taken for the oldest outstanding read, and ignored
  when no read is outstanding. A stray beat sampled at or before that edge
  is therefore dropped unless an earlier read is still outstanding.

Timing parameters
~~~~~~~~~~~~~~~~~

All are ring registers of each channel, in DRAM clocks, measured from the
DRAM clock of the first command to the earliest DRAM clock of the second.
The reset values suit the DRAM at 212.5 MHz (tCK 4.706 ns), the DRAM
clock of the 850 MHz grade. At the 1 GHz grade (250 MHz, tCK 4.0 ns) every
minimum time that they give is 15% short, so there they are no operating
point: the host must write every timing register and ``T_INIT`` with
values for 250 MHz before its first commit of ``CTRL.init``, and again
after any ring reset, which returns the ring sides to their reset values.
The integration notes give such a set, derived from the reset values. The
DRAM's own figures at tCK 4.0 ns decide RL, WL, tRTW and ``MODE``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Between
     - Scope
     - Reset value
   * - RL
     - RD and its first beat
     - channel
     - 3
   * - WL
     - WR and its first beat
     - channel
     - 1
   * - tRCD
     - ACT and RD or WR, same bank
     - bank
     - 4
   * - tRP
     - PRE and ACT or REF, same bank
     - bank
     - 4
   * - tRAS
     - ACT and PRE, same bank
     - bank
     - 9
   * - tRC
     - ACT and ACT, same bank
     - bank
     - 13
   * - tWR
     - last write beat and PRE, same bank
     - bank
     - 4
   * - tRTP
     - RD and PRE, same bank
     - bank
     - 2
   * - tRRD
     - ACT and ACT, any banks
     - channel
     - 3
   * - tWTR
     - last write beat and RD
     - channel
     - 4
   * - tRTW
     - RD and WR
     - channel
     - 7
   * - tCCD
     - RD or WR and the next RD or WR, any banks (values below 4 act as 4,
       the burst)
     - channel
     - 4
   * - tRFC
     - REF and ACT or REF
     - channel
     - 28
   * - tREFI
     - average interval between REF
     - channel
     - 828
   * - tXP
     - ``cke`` high and the next command
     - channel
     - 3
   * - tMRD
     - MRS and the next command
     - channel
     - 2
   * - tINIT
     - end of start-up reset and the first command
     - channel
     - 42500

"Last write beat" is DRAM clock n + WL + 3 of a WR at n. PREA counts as a
PRE of every bank that is open. Parameters are valid when:

- RL is at least 1,
- tRC is at least tRAS + tRP,
- tRTW is at least RL + 4 − WL,
- tREFI is at least 2 × tRFC + tRC,
- tREFI is at least max(tRAS, tRTP, WL + 3 + tWR) + tRP + 2.

Below the first tREFI bound a loaded channel can keep repeating ACT, PREA
and REF without a column command (tREFI 40 with tRFC 28, for example).
Below the second, a loaded channel can come to owe a ninth refresh before
its first REF, one more than `Refresh`_ and the recovery allow for.

Configuration ring
------------------

The ring runs on ``ring_clk`` through one node in the port partition and
one in each channel, in the order port, channel 0, 1, 2, 3, then back
along the strip to ``ring_out``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``
     - in
     - A ring word is presented.
   * - ``ring_in_data[47:0]``
     - in
     - The word.
   * - ``ring_out_valid``
     - out
     - A word leaves the ring. The receiver takes one in every cycle.
   * - ``ring_out_data[47:0]``
     - out
     - The word.
   * - ``ring_out_ready``
     - out
     - The ring takes words. Low from the cycle in which ``ring_rst_n`` is
       asserted until the ring has left reset. A word presented while it
       is low is dropped.

Ring word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[31:0]``
     - data
     - Write data, or read data on the way back.
   * - ``[39:32]``
     - register
     - Register index.
   * - ``[42:40]``
     - node
     - 0 the port partition, 1 to 4 channels 0 to 3, 7 every node.
   * - ``[44:43]``
     - operation
     - 0 write, 1 read, 2 commit, 3 none.
   * - ``[45]``
     - done
     - Set by each node that acted on the word.
   * - ``[47:46]``
     - reserved
     - Passed on unchanged.

Every word comes out of ``ring_out`` after a fixed number of ``ring_clk``
cycles, changed only as follows. A node that a write names stores the
data into the ring-side register and sets done. A node that a read names
replaces the data with that register's ring-side value and sets done.
A read with node 7 returns the last node's value. A commit acts on every
node whatever its node field: each node copies all its ring-side
registers to its core side in one ``core_clk`` cycle, within 8
``core_clk`` cycles plus 3 ``ring_clk`` cycles of the word passing the
node, and sets done. An index that a node does not have reads as 0 and
ignores writes, and done is still set.

Words may be sent back to back, with one exception. After a commit the
host sends no further write until the commit word has come out of
``ring_out``, so that no node's ring side changes before its copy.

Registers
~~~~~~~~~

Port partition (node 0):

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``CTRL``
     - [0] enable
     - 0
     - ``hostN_ready`` can be high only while set.
   * - 0x03
     - ``CH_SHIFT``
     - [4:0]
     - 0
     - Position of the channel bits in the line address.

Each channel (nodes 1 to 4):

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``CTRL``
     - [0] enable, [1] init, [2] power-down enable
     - 0
     - See `Start-up and enable`_.
   * - 0x01
     - ``BATCH``
     - [3:0]
     - 8
     - Limit on column commands of one direction, see `Column commands`_.
       A write of 0 is stored, and reads back, as 1.
   * - 0x02
     - ``PD_IDLE``
     - [7:0]
     - 16
     - Delay of power-down entry in DRAM clocks, see `Power-down`_.
   * - 0x03
     - ``BANK_SHIFT``
     - [4:0]
     - 7
     - Position of the bank bits in the channel-local line address.
   * - 0x10 to 0x1F
     - RL, WL, tRCD, tRP, tRAS, tRC, tWR, tRTP, tRRD, tWTR, tRTW, tCCD,
       tRFC, tREFI, tXP, tMRD
     - [3:0], except tRAS and tRC [4:0], tRFC [6:0], tREFI [11:0]
     - as in `Timing parameters`_
     - In this index order.
   * - 0x20
     - ``T_INIT``
     - [15:0]
     - 42500
     - tINIT.
   * - 0x21
     - ``MODE``
     - [15:0]
     - 0x0032
     - Value of ``{ba, addr}`` in the MRS command.

Reads return the ring-side value. Bits outside a register's field are
ignored on a write and read as 0. The core side of each node changes only
at a commit or after a core reset, when it reloads from the ring side. A
timer or tREFI interval that runs at a commit ends on the value that it
started with, and the owed refreshes are kept. The address map and the
timing parameters may be changed only while the port and every channel are
disabled, all queues are empty and every credit is back with the host. A
reconfiguration takes these steps:

1. Stop the hosts and wait for their last responses and credits.
2. Commit ``CTRL.enable`` = 0 in every node.
3. Write the new values.
4. Commit ``CTRL.enable`` = 1.

Start-up and enable
~~~~~~~~~~~~~~~~~~~

At power-up both resets are asserted together and held for at least four
cycles of each clock. The channels then drive deselect with ``cke`` low
and wait for the ring. The host programs the ring registers and commits
``CTRL.init`` = 1 with ``CTRL.enable`` = 1. A commit that changes ``init``
on a channel's core side from 0 to 1 runs the start-up sequence, provided
that the channel has not finished a start-up since the last reset of
both domains:

1. ``cke`` low for ``T_INIT`` DRAM clocks, then ``cke`` high and tXP.
2. PREA, then tRP.
3. Two REF, each followed by tRFC.
4. MRS with ``MODE``, then tMRD.

It then returns its queue and write-buffer credits to the port partition
and reports ready. ``hostN_ready`` rises when every channel is ready and
the port is enabled. Credits are returned once after each core reset, so
a start-up that is repeated later returns none. A commit that clears
``init`` changes nothing in a running channel.

A disable (a commit with ``CTRL.enable`` = 0) is made only with the hosts
stopped and every credit back, as in the reconfiguration order under
`Registers`_. It lowers every ``hostN_ready`` and flushes nothing. A
channel takes every request that reaches it whatever its ``CTRL.enable``,
and finishes every request that it has taken.

Resets of one domain
--------------------

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` asserted while ``ring_rst_n`` is high:

- Every ``hostN_ready`` falls within the cycle of assertion (see
  `Credits and ready`_). Requests, beats and responses in flight are lost.
  The host discards its credits and outstanding tags.
- The port partition is reset first and released last: its reset starts
  before any channel's and ends after every channel's.
- A channel can still put a command on the PHY up to the fourth
  ``core_clk`` edge after ``core_rst_n`` falls (one edge later when the
  fall meets an edge), and issues none after that until the recovery.
  ``phy_phase`` keeps its four-cycle cadence.
- The ring-side registers, ring words in flight and ``ring_out_ready`` are
  not affected.
- A line named by a write that the host presented before the reset holds
  undefined data until it is written again, because the write may have
  been cut between its beats or never reached the DRAM. Every other line
  keeps its contents.

After the release each channel reloads its core side from its ring-side
registers and, if ``CTRL.init`` reads 1, recovers the DRAM, which kept its
contents and may have been in any state:

1. Deselect with ``cke`` as it was, for W DRAM clocks, where W is the
   largest of tRFC, tRAS, WL + 4 + tWR and RL + 4. Read beats that arrive
   in this time are ignored.
2. ``cke`` high, then tXP.
3. PREA, then tRP.
4. Eight REF, each followed by tRFC. Up to eight refreshes can be owed when
   a reset starts.

The reload waits 16 core cycles after the release, so that a ring reset
released with the core reset has settled first, and it is never copied
while a ring reset is under way (see `A ring reset near a core reset`_).
It copies each ring-side register as it stood after a ``ring_clk`` edge
at most one ``ring_clk`` period and five ``core_clk`` periods before the
reload. A ring write that reaches the node in that time is therefore
copied whole or not at all, and in the second case takes effect at the
next commit.
The channel then returns its credits and reports ready as at start-up.

If ``CTRL.init`` reads 0 after the reload, the channel waits. A later
commit that sets ``init`` runs the recovery if the channel has finished a
start-up since the last reset of both domains, and the start-up sequence
otherwise.

A core reset that falls inside the start-up sequence leaves the DRAM
uninitialized, although the channel recovers and ``hostN_ready`` rises.
The host then sends no request and commits ``init`` = 0 and ``init`` = 1
again, which repeats the start-up. ``hostN_ready`` is low while it runs.

The first request in the first cycle after ``hostN_ready`` rises is taken
and served like any other.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` asserted while ``core_rst_n`` is high:

- ``ring_out_ready`` falls within the cycle of assertion and rises after
  the release. The word on ``ring_out`` when ``ring_rst_n`` falls may be
  taken or lost, and every later word in flight is lost.
  ``ring_out_valid`` stays low until new words come out.
- Ring-side registers return to their reset values. The core sides keep
  their committed values, so traffic, refresh and ``hostN_ready`` go on
  unchanged. A ring reset that falls shortly after a core reset is the
  one exception, see `A ring reset near a core reset`_.
- A commit that is in flight when ``ring_rst_n`` is asserted may take
  effect in some nodes and not in others. A node drops a commit that
  reaches its core side while the ring reset is under way there. A commit
  never loads reset values into a core side. The host repeats it after
  the ring has left reset.
- A commit, or a core reset, after a ring reset alone loads the ring-side
  values into the core side. The host rewrites the registers before either.

A pulse of any width acts so. Both domains take ``ring_rst_n`` through
synchronizers that are set asynchronously, so a pulse shorter than a
period of either clock is seen in full by both: the core side sees it from
the second ``core_clk`` edge after the fall, the ring-side registers are
reset from the fourth ``ring_clk`` edge after the fall (the fifth in a
channel) until the seventh after the rise (the sixth in a channel), and
``ring_out_ready`` stays low until the eighth ``ring_clk`` edge after the
rise.

The first word presented in the first cycle after ``ring_out_ready`` rises
is taken.

A ring reset near a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset each node copies its ring side to its core side once,
at the reload (see `Core reset alone`_). A node never copies, for a reload
or for a commit, while a ring reset is under way at it: from the second
``core_clk`` edge after ``ring_rst_n`` falls until its ring-side registers
have left reset and the core side has seen them do so. A reload that falls
in that time waits, and then copies the ring side's reset values. What a
ring reset alone does therefore depends only on the ``core_clk`` edge at
which ``ring_rst_n`` falls, and not on the pulse's width.

Edges are counted from edge 0, the last ``core_clk`` edge before
``core_rst_n`` rises, and a fall counts at the first edge that samples
``ring_rst_n`` low. The release of ``core_rst_n`` passes a synchronizer
that may take it one edge later, and the first register behind the ring
reset's synchronizer in the ``core_clk`` domain may see the fall one edge
late, so each boundary below may move by one edge either way.

.. list-table::
   :header-rows: 1

   * - ``ring_rst_n`` falls
     - Core sides after the reload
     - ``hostN_ready``
   * - While ``core_rst_n`` is low, or up to edge 2
     - Reset values in every node. The two resets act as both resets (see
       `Both resets`_): ``phy_phase`` restarts and ``cke`` goes low.
     - Low until the host's commit, then the start-up sequence.
   * - From edge 3 to edge 22, during the 16-cycle wait and in the
       channels' reload cycle
     - Reset values in every node. The channels keep ``phy_phase`` and
       ``cke``.
     - Low until the host's commit, then the recovery.
   * - Edge 23, in the port partition's reload cycle
     - The channels keep their reloaded values and recover. The port
       partition waits and takes its reset values.
     - Low until the host's commit, which enables the port partition.
   * - Edge 24 or later
     - The reloaded values in every node.
     - Rises after the recovery, as after a core reset alone.

In the first two rows the committed values are left in neither domain: the
ring side holds its reset values and so does every core side, so the port
partition is disabled and every channel waits with ``CTRL.init`` = 0, as
after a reload that reads ``init`` = 0. In the third row the channels keep
them, and only the port partition has lost them. In every row
``ring_out_ready`` falls and rises as for any ring reset alone, and the
ring takes words again from then on. The requests, credits and tags of the
core reset are already lost, and no credit is returned until a channel has
recovered.

The host, after any ring reset alone that falls before ``hostN_ready`` has
risen after a core reset, waits for ``ring_out_ready``, rewrites every
ring-side register with the values that it last committed and commits
``CTRL.init`` = 1 with ``CTRL.enable`` = 1. That commit runs the recovery,
or the start-up after both resets, in every channel that waits; the
channels then return their credits and ``hostN_ready`` rises as after a
core reset. In a node that had already reloaded, the commit copies the
values that the node already holds and changes nothing, so the host need
not know which row applied. The channels issue no refresh until that
commit, and its recovery issues eight REF, as many as may be owed, so the
host makes the commit without delay, within one tREFI of ``ring_out_ready``
rising. The host
sends no request until ``hostN_ready`` rises, and the first request in the
first cycle after it rises is taken.

Both resets
~~~~~~~~~~~

Both resets asserted at once act as at power-up. ``phy_phase`` restarts at
0, every channel takes ``cke`` low and waits for the start-up commit, and
the next commit that sets ``CTRL.init`` runs the start-up sequence. The
two resets count as asserted at once when they are low together for any
time, or when one of them falls within about two ``core_clk`` edges after
the other rises (see `A ring reset near a core reset`_).

Scheduling
----------

Each channel holds up to ``QUEUE_DEPTH`` = 37 requests in arrival order and
picks at most one command per DRAM clock. Sequence commands (start-up,
recovery, refresh and power-down entry and exit) come first, then a column
command, then a row command. A refresh or power-down entry picked in the
DRAM clock that starts at edge P (see `Latency`_) is decided from the queue
as it stands before edge P, so a request whose queue entry is written at P
is served after it.

Row runs
~~~~~~~~

Requests to one bank form row runs. A request joins the run of the
previous request to its bank when both name the same row and the bank
still has a request queued. Otherwise it starts a new run.

- A request is a row hit when it arrives at the open row of its bank and
  no request of that bank is waiting for a row command. A request that
  arrives at the open row behind such a waiting request is not a hit. It
  is served after its own run has been opened again.
- The head is the oldest request whose row is not open. Row commands are
  issued for the head only, so rows are opened in arrival order.
- If the head's bank is closed, ACT is issued when tRP, tRC, tRRD and tRFC
  allow, and it opens the row for every request of the head's run.
- If the head's bank is open, PRE is issued once no request of that bank
  has its row open, and when tRAS, tRTP and tWR allow.
- Rows stay open after their last column command (open-page policy).

Column commands
~~~~~~~~~~~~~~~

A request's column command (RD or WR) is its only command once its row is
open. The command is ready when tRCD, tCCD, tRTW and tWTR allow it and:

- for a write, all four of its beats have reached the channel,
- for a read, the channel has a free read-return line,
- the older request to the same line that it waits for, if any, has
  been granted.

Among ready commands of the current direction the oldest is picked. A
request waits for the youngest older queued request to the same line.
If its entry is written at the edge at which that older request is
granted, it is released one cycle later, before the next pick, and loses
no DRAM clock.

The channel keeps one direction while it has ready column commands, and for
at most ``BATCH`` of them while the other direction also has one. Only
column commands issued while the other direction has a ready one count
toward ``BATCH``. In this decision a command counts as ready without regard
to tRTW, tWTR and tCCD, so a change of direction can be followed by a DRAM
clock or two without a column command.

Refresh
~~~~~~~

A refresh falls due every tREFI, counted from the end of the start-up or
recovery and of the credit return that follows it.

- With the queue empty, owed refreshes are issued at once, after a PREA if
  a bank is open.
- While requests are queued, refreshes wait until eight are owed. The
  channel then issues no ACT, PRE or column command for its queue, issues
  PREA and refreshes until four remain owed. Under uniform load all four
  channels can do this at the same time.
- The PREA before a refresh closes the rows of queued requests. Those
  requests need their ACT again, in arrival order, as if they had never
  been opened.

Power-down
~~~~~~~~~~

With the power-down enable bit of ``CTRL`` set, a DRAM clock is idle when
the queue is empty, every bank is closed, no refresh is owed, no command is
issued in it, no column command was issued in the 15 DRAM clocks before it,
no data is on the bus or expected, and tRFC allows a command in the next
DRAM clock. ``cke`` falls ``PD_IDLE`` + 1 DRAM clocks after the first of a
series of idle DRAM clocks. Idle DRAM clocks are counted from the end of
the credit return that follows a start-up or recovery. Because rows stay
open, a channel that has served requests usually enters power-down only
after its next refresh has closed them.

A queued request or an owed refresh takes ``cke`` high, and tXP passes
before the next command. A request that arrives in the DRAM clock of
entry is served after the exit.

Latency
-------

Latency is counted in edges of ``core_clk`` for an idle design: power-down
disabled, no refresh owed, the channel's banks closed and no other traffic.

Request path. Edge 1 is the edge at which the port partition registers the
request. The queue entry is written at edge 6 (5 cycles). An entry written
at edge E is first picked in the DRAM clock that starts at the first edge
P ≥ E after which ``phy_phase`` reads 0, and its first command (ACT for
closed banks) is on the PHY outputs from edge P + 4. The bound on the
request path is 6 cycles.

Response path. Edge 1 is the edge at which the channel registers a beat
from ``rddata``. The beat is on the host port from edge 7 (6 cycles).
The bound is 8 cycles.

Throughput
----------

On a stream of row-hit reads spread evenly over the four channels, each
channel moves one line every four DRAM clocks (16 core cycles), and the
whole design one line every 4 core cycles.

Memory models
-------------

``fakeregfile_64x64`` and ``fakeregfile_128x64`` are modelled with the pins
of their abstracts. A write at a ``wclk`` edge with ``wen_in`` high stores
``wdata_in`` in the bits that ``wmask_in`` selects. A read at an ``rclk``
edge with ``ren_in`` high drives the row on ``rdata_out`` from that edge
until the next read. A read and a write of one row at the same edge return
the old data. Both clocks are ``core_clk``.
