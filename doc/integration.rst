Integration notes
=================

Pomelo-DMC is delivered as one hard block, ``dmc_top``, a strip that lies
under the stacked Wide I/O DRAM with its long north edge toward the DRAM's
microbump field, its south edge toward the GPU and its west edge toward
the system fabric. The strip holds the port partition ``u_port`` at the
west end and the four channel partitions ``u_ch0`` to ``u_ch3`` west to
east, each under its own PHY field. It has one supply pair, ``VDD`` and
``VSS``, routes signals on M1 to M7 and carries its power grid on M8 and
M9. Times are in ps and capacitances in fF, as in the kit's libraries.

The design is signed off at release 1.0, commit ``6ffe97e``. The open
items are listed in the `Release notes <release_notes.rst>`__ and in the
README.

Every figure names the run that measured it, and those runs are recorded
in ``runs/``. The 1.0 figures come from ``signoff-strip-3``.

Release 2.0
-----------

Release 2.0 is the 1 GHz grade of the strip. ``core_clk`` runs at
1.000 ns in ``func``, so the DRAM clock, which the PHY makes by dividing
``core_clk`` by four, runs at 250 MHz. The timing plan is in the
`Specification <spec.rst>`__ ("Timing budgets"). Figures of the 2.0
layout come from its trial 12 (``runs/grade-1.rst``) and from its sign-off
run (``runs/signoff-grade-1.rst``).

.. list-table:: What changes for the chip against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - ``core_clk`` in ``func``
     - 1.176 ns (850 MHz)
     - 1.000 ns (1 GHz)
   * - DRAM clock
     - 212.5 MHz
     - 250 MHz. The timing registers must be written with the values of
       `Timing parameters at 250 MHz`_ before the start-up commit.
   * - ``ring_clk``, and both clocks in ``shift``
     - 10 ns
     - unchanged
   * - external delays at the strip's pins (`Timing at the pins`_)
     - host 640 ps, PHY 420 ps, ring 5,000 ps, scan 5,000 ps in
       ``shift``, least delays 0 ps
     - unchanged
   * - bound from ``core_rst_n`` to ``hostN_ready``
     - one period, 1,176 ps
     - one period, 1,000 ps
   * - partition budgets of the hand-off's ``budgets/``
     - link, reset and ring-hold pins 700 ps, host inputs 720 ps
     - link, reset and ring-hold pins 595 ps, host inputs 690 ps; PHY,
       host output and ring budgets unchanged
   * - insertion delay of ``core_clk`` at the top's registers, SS
     - 573.8 ps mean in the top's sign-off, 555.8 ps in flat timing
       (``signoff-strip-5``)
     - 552.0 ps mean over the top's own registers in flat timing
       (``grade-1``, trial 12)
   * - outline
     - 606.96 um by 106.92 um
     - 607.392 um by 106.92 um (64,942 um², 5.68:1), the port partition
       0.432 um wider than in release 1.2
   * - pin positions (``tables/phy_pins.csv``)
     - those of the 1.2 hand-off
     - those of the 2.0 hand-off, which ``make handoff`` writes from the
       release build. The pin names, edges, layers and the PHY pin order
       stay. The positions were not compared with release 1.2's.
   * - power and static drop
     - 147.8 mW at the workload (``signoff-strip-5``)
     - not measured at 1.0 ns

The strip's share of a host or PHY path keeps its figure in ps, so at the
shorter period the chip's share of the period grows and the strip's
shrinks. At 1.0 ns the strip keeps 325 ps of a host path and 545 ps of a
PHY path after the chip's delay and the 35 ps setup uncertainty, against
501 ps and 721 ps at 1.176 ns. The insertion delay is more than half the
period at SS, and the chip's tree must still deliver ``core_clk`` to the
registers on the host and PHY paths at the strip's mean arrival
(`Skew at the port registers`_).

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - outline of the 1.0 strip
     - 608.688 um by 106.92 um, 5.69 to 1, 65,081 um²
     - ``signoff-strip-3``
   * - partition height, common to all five
     - 88.56 um, a multiple of 2.16 um
     - ``signoff-strip-3``
   * - signal and clock layers
     - M1 to M7, clock trunks on M4 to M7
     -
   * - supply layers
     - M8 horizontal, M9 vertical
     -

The LEF abstract (``dmc_top/dmc_top.lef`` of the hand-off) blocks every
layer that the layout uses over the whole outline, M1 to M9 included.
The signal pins lie at the edges and the supply pins are the M8 and M9
straps themselves, so the chip reaches every pin inside the blocked area
only on the pin's own shape. No chip wire may cross the strip on M1 to M9.
The position of each partition and the widths of the gaps and margins are
given in the `Specification <spec.rst>`__ ("Floorplan").

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Signals
     - Notes
   * - west
     - M4
     - ``host0_*`` to ``host3_*``, ``ring_in_*``, ``ring_out_*``
     - Host and ring pins face the port partition's pins across the west
       margin.
   * - west, along the spine
     - M4
     - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``,
       ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - Within the south spine, below the partitions.
   * - north
     - M5
     - ``ch0_phy_*`` to ``ch3_phy_*``
     - The 282 pins of channel N lie over ``u_chN``, with a free track
       between neighbours.
   * - south, east
     -
     - none
     -

Every top port has a buffer near its pin, so a pin's load is one cell
input and its wire. The constraints assume a ``BUFx4`` driving each input
and a 5 fF load on each output, a transition limit of 200 ps and a fanout
limit of 32. The reserved bits of ``hostN_req`` have
pins and are buffered, and the logic ignores them.

PHY pin order
~~~~~~~~~~~~~

The order of the PHY pins is kept in one file,
``flow/dmc_channel/phy_pins.txt``, one channel port per line from west to
east. The command and control group comes first (``phy_phase``,
``phy_cke``, ``phy_cs_n``, ``phy_ras_n``, ``phy_cas_n``, ``phy_we_n``,
``phy_ba``, ``phy_addr``, ``phy_wrdata_en``, ``phy_rddata_en`` and
``phy_rddata_valid``). Write and read data follow, interleaved by bytes
from bit 0 upward, eight bits of ``phy_wrdata`` and then the same eight
bits of ``phy_rddata``. At the top, channel N uses the same order with
the prefix ``chN_phy_``, and each pin faces its partition pin across the
north margin within a few tracks.

``make handoff`` reads the pins of the routed top from its DEF and writes
``tables/phy_pins.csv``, with the layer, the position along the north
edge (``x_um``) and the offset from the west edge of the channel's
partition (``offset_um``) of every pin. The same step checks each
channel's order against the order file, and the channel partition's pins
as well, and prints how far each channel's pins lie from those of channel
0 and from the partition's pins. It fails on a missing or extra pin, a pin
off the north edge, two pins at one position or any pin out of order, and
names a swapped pair as such. ``make handoff-phy-fault`` runs it on a strip DEF
in which two pins of channel 2 are swapped, and requires that failure.

Power
-----

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch of one net
   * - M9
     - vertical straps, ``VDD`` and ``VSS`` alternating 5 um apart
     - 1.6 um
     - 10 um
   * - M8
     - horizontal straps through the partitions' stack points
     - 0.544 um
     - 10 um
   * - M5
     - straps in the top's rows, stacked onto M8
     - 0.12 um
     - 5.4 um

The supply pins of the LEF are every M8 and M9 strap of each net, and the
ends of the rails and straps at the die edge. The grid
assumes supply bumps on a 40 um pitch in both directions, ``VDD`` and
``VSS`` in a checkerboard, with a 16 um pad over each bump. The current
enters on the M9 straps under each pad, at points 2 um apart along the
pad. The hand-off lists these feed points in ``tables/power_sources.toml``.
The bump map of the chip replaces this pattern, and a drop analysis must
then be repeated with the chip's own feed points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - feed points on the 1.0 outline
     - 270 on ``VDD`` and 270 on ``VSS``, on the M9 straps under a
       15 x 2 checkerboard of 16 um pads at a 40 um pitch
     - ``signoff-strip-3``
   * - power of the strip at SS with the workload's activity, at the
       earlier queue depth of 52
     - 153.3 mW
     - ``signoff-top-2``
   * - supply current at 0.63 V, from that power
     - 243 mA
     - ``signoff-top-2``
   * - power and current of the 1.0 strip at SS with the workload's
       activity, at 0.63 V
     - 147.3 mW, 234 mA
     - ``signoff-strip-3``
   * - static drop at the top, ``VDD`` and ``VSS``
     - 0.759% and 0.947% (limit 2.0%)
     - ``signoff-top-2``
   * - static drop, top plus the worse partition
     - 1.131% and 1.257% (limit 2.5%)
     - ``check-targets`` on ``top-layout-1``
   * - static drop of the 1.0 strip, at the top and with the channel's
     - 0.875% (VDD) and 0.872% (VSS) at the top; 1.247% and 1.183% in all
     - ``signoff-strip-3``

The workload is the testbench's sustained row-hit read stream
(``test=workload``), which moves one 64-byte line every 4 core cycles. The drop limit of 2.5% a
rail is shared as 2.0% at the top and 0.5% in each partition (12.6 mV and
3.2 mV at 0.63 V). The power and the drop are estimates, because each
register file is taken at a fixed 2.2 mW (128x64) or 1.4 mW (64x64), 34.4 mW
for the 20 macros, as the specification states.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period in ``func``
     - Period in ``shift``
     - Source
   * - ``core_clk``
     - 1.176 ns (850 MHz) up to release 1.2, 1.000 ns (1 GHz) from
       release 2.0
     - 10 ns
     - the chip's clock generator, shared with the fabric's registers at
       the host ports and with the PHY
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the configuration clock, asynchronous to ``core_clk``

With ``scan_en`` low, ``core_clk`` runs at a period of 1.000 ns to
1.176 ns, and its 10 ns period is for scan shifting only. ``ring_clk``
runs whenever ``core_clk`` runs.

Both clocks enter on the west edge and run as trunks along the south
spine, and each partition has a tree of its own from a clock pin on its
south edge. The top's tree balances the stations and the top's registers
against each partition's insertion delay. The strip sends no DRAM clock.
The PHY divides ``core_clk`` by four itself and aligns the DRAM clock so
that a DRAM clock begins at each edge after which ``chN_phy_phase`` reads
0.

.. list-table:: Insertion delay of ``core_clk`` from the pin, extracted wires
   :header-rows: 1

   * - Corner
     - At the top's registers
     - Run
   * - SS
     - 509.2 ps at the register nearest the mean of 1,265 registers
     - ``flat-timing`` on ``top-layout-4``
   * - SS, TT and FF of 1.0, from the strip's timing models
     - 460.7 to 639.0 ps at SS, 349.3 to 468.5 ps at TT, 284.4 to
       370.8 ps at FF
     - ``make handoff`` of ``signoff-strip-3``

Each Liberty model of the hand-off carries the insertion delay of its
corner as clock tree tables on the clock pins. ``make handoff`` collects
them in ``tables/clock_insertion.csv``, the earliest and the latest
figure over the models' input slews for every level, corner and clock.

Skew at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean arrival of its clock at the
strip's registers, which is the insertion delay in the table above. The
chip's tree must deliver ``core_clk`` to the registers that drive or
capture the host and PHY pins at that same time. A chip register clocked
later than the strip's mean arrival loses the difference from the chip's
share of a setup budget. One clocked earlier needs the difference as
minimum path delay, because every minimum external delay is 0 ps. The
strip's port registers lie within the range of ``tables/clock_insertion.csv``. Sign-off's clock check holds
every register on a port path near that mean at each corner. It passed in
``signoff-top-2``, the last whole run of the top, which read a tree skew
of 17.9 ps at SS.

Timing at the pins
------------------

The strip is closed against ``constraints/dmc_top.sdc``, whose resolved
form for each mode is in the hand-off. The external delays below are the
chip's share of each path, between the clock edge at the strip's mean
arrival and the pin.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - External delay, max
     - External delay, min
     - Mode
   * - ``hostN_*`` inputs and outputs
     - ``core_clk``
     - 640
     - 0
     - both
   * - ``chN_phy_*`` inputs and outputs
     - ``core_clk``
     - 420
     - 0
     - both
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5,000
     - 0
     - both
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``core_clk``
     - half the period, 5,000 in ``shift``
     - 0
     - ``shift`` (false paths in ``func``)
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``ring_clk``
     - 5,000
     - 0
     - ``shift`` (false paths in ``func``)
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - one period of the reset's clock, through to ``hostN_ready`` and
       ``ring_out_ready``
     -
     - both

The setup uncertainty is 35 ps and the hold uncertainty 8 ps, with 5%
derates early and late on cells and wires. On the host links the chip
must bring an input to its pin within 640 ps of the edge, and it may
take at most 640 ps from an output pin to its capturing register, setup
included. Every minimum external delay is 0 ps, so an input must hold
until the edge has reached the strip's registers, and the chip's
capturing register must meet its own hold with no help from the strip.
The PHY links are the same with 420 ps, and are timed on ``core_clk``
without a multicycle path. The ring links give each side half of the 10 ns period.
The resets are asserted asynchronously and released through
synchronizers, so the chip need only hold each one asserted for the
cycles that `Resets`_ asks.

The budgets of the partitions inside the strip are in the hand-off's
``budgets/`` folder and are derived in the `Specification <spec.rst>`__
("Timing budgets"). The link, reset and ring inputs of the partitions have
a least external delay of 15 ps, which the top's layout gives and the
partitions rely on. It holds while the top's registers that drive them
keep at least 36.8 ps of clock-to-output and wire at FF and lead no
partition's mean clock arrival by more than 15 ps. A change of the strip's
top level, such as a faster cell on a link station, needs flat timing of
the strip again (``make flat-timing``).

Resets
------

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers inside the strip. The core reset reaches every
channel through two registered stages of its own, so all four channels
leave reset in one cycle, and the port partition's reset starts before
and ends after every channel's. How the reset signals are made is given in
`Partitions and links <partitions.rst>`__ ("Resets inside the strip"), and
their effect on the ports in `Interface <interface.rst>`__ ("Resets of one
domain").

.. list-table::
   :header-rows: 1

   * - Case
     - What the chip does
     - What the strip does
   * - power-up
     - Asserts both resets together for at least four cycles of each
       clock, then releases them and programs the ring as below.
     - Restarts ``phy_phase`` at 0, holds ``cke`` low and deselects the
       DRAM until the start-up commit.
   * - core reset alone
     - Asserts ``core_rst_n``. The fabric drops its credits, unsent beats
       and outstanding tags when ``hostN_ready`` falls.
     - Lowers every ``hostN_ready`` in the cycle of assertion. After the
       release it reloads each channel's registers and recovers the DRAM,
       then raises ``hostN_ready``.
   * - ring reset alone
     - Asserts ``ring_rst_n``, for any time, writes the ring registers
       again before the next commit or core reset, and repeats a commit
       that was in flight.
     - Lowers ``ring_out_ready`` in the cycle of assertion. Traffic goes
       on with the committed values.
   * - ring reset alone soon after a core reset
     - As for a ring reset alone, and then commits ``CTRL.init`` = 1 with
       ``CTRL.enable`` = 1 if ``hostN_ready`` has not risen since the core
       reset.
     - A node that has not reloaded by the ring reset keeps its reset
       values, so ``hostN_ready`` stays low until that commit (the
       interface, section A ring reset near a core reset).
   * - after scan
     - Asserts both resets as at power-up.
     - Starts from reset, and the DRAM is initialized again.

Start-up and recovery of the DRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The commit that first sets ``CTRL.init`` after a reset of both domains
starts the DRAM start-up in every channel. It holds ``cke`` low for
``T_INIT`` DRAM clocks, raises ``cke`` and waits tXP, precharges all banks,
sends two refreshes and then the mode-register set with ``MODE``. With the
reset values (``T_INIT`` = 42,500 and the timing parameters of `Interface
<interface.rst>`__) that is 42,565 DRAM clocks, 170,260 core cycles or
about 200 us at 850 MHz.

After a core reset alone each channel waits 16 core cycles, reloads its
registers from the ring side and, if ``CTRL.init`` reads 1, recovers the
DRAM, which kept its contents. It deselects for the longest of tRFC,
tRAS, WL + 4 + tWR and RL + 4, raises ``cke`` and waits tXP, precharges all
banks and sends eight refreshes. At the reset values that is 259 DRAM
clocks, about 1,050 core cycles or 1.2 us, before ``hostN_ready`` rises.

A core reset that falls inside the start-up leaves the DRAM uninitialized,
although ``hostN_ready`` rises after the recovery. The chip then sends no
request, commits ``CTRL.init`` = 0 and then ``CTRL.init`` = 1 again to
repeat the start-up, and waits for ``hostN_ready`` to rise once more.

Ring programming
----------------

A ring word is 48 bits. Its fields are given in `Interface
<interface.rst>`__ ("Ring word"). Node 0 is the port partition, nodes 1 to
4 are channels 0 to 3 and node 7 is every node, the port partition
included. The strip is brought up with the reset values of the timing
parameters as follows.

1. Release both resets and wait until ``ring_out_ready`` is high.
2. Write every timing parameter, ``T_INIT``, ``MODE``, ``BATCH``,
   ``PD_IDLE``, ``BANK_SHIFT`` and ``CH_SHIFT`` that must differ from its
   reset value. A node-7 write of index 3 sets ``CH_SHIFT`` as well as
   every ``BANK_SHIFT``, so ``CH_SHIFT`` is written to node 0 after it.
   The timing parameters must meet the validity rules of `Interface
   <interface.rst>`__ ("Timing parameters"), tREFI ≥ 2 × tRFC + tRC among
   them.
3. Write ``CTRL`` of each channel with ``enable`` and ``init`` set, and
   ``CTRL`` of the port partition with ``enable`` set.
4. Send a commit.
5. Check that each word comes back on ``ring_out`` with ``done`` set.
   Send no further write until the commit word has come out.
6. Wait for ``hostN_ready``. Each channel then holds 37 queue entries
   (``QUEUE_DEPTH``) and each host port has 4 request credits.

.. list-table:: Ring words for steps 3 and 4
   :header-rows: 1

   * - Word
     - Sent
     - Returned
   * - channel 0 ``CTRL`` = 3
     - ``0x010000000003``
     - ``0x210000000003``
   * - channel 1 ``CTRL`` = 3
     - ``0x020000000003``
     - ``0x220000000003``
   * - channel 2 ``CTRL`` = 3
     - ``0x030000000003``
     - ``0x230000000003``
   * - channel 3 ``CTRL`` = 3
     - ``0x040000000003``
     - ``0x240000000003``
   * - port ``CTRL`` = 1
     - ``0x000000000001``
     - ``0x200000000001``
   * - commit
     - ``0x170000000000``
     - ``0x370000000000``

For example, ``0x071C0000001C`` writes tRFC = 28 into all four channels.
The words up to and including the commit may be sent back to back.

The address map and the timing parameters may be changed later only with
the hosts stopped. The chip waits for the hosts' last responses and
credits, commits ``CTRL.enable`` = 0 in every node, writes the new values
and commits ``CTRL.enable`` = 1. A disable flushes nothing, so it is
committed only once the hosts have stopped.

Timing parameters at 250 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset values of the timing registers suit the DRAM at 212.5 MHz
(tCK 4.706 ns), as `Interface <interface.rst>`__ ("Timing parameters")
states. The documents give no figure of the DRAM in ns. The values below
therefore cover at 250 MHz (tCK 4.000 ns) at least the time that each
reset value covers at 212.5 MHz, rounded up to whole DRAM clocks, and for
tREFI, which is the longest average interval, at most that time, rounded
down. They rest on the reset values suiting the DRAM, and the DRAM's own
figures may allow smaller values. RL, WL, tRTW and ``MODE`` are counts of
DRAM clocks that the DRAM must support at 250 MHz, which the documents
don't give, so their values are marked as resting on a parameter not
given.

.. list-table::
   :header-rows: 1

   * - Index
     - Register
     - Reset value
     - Time at 212.5 MHz (ns)
     - Value at 250 MHz
     - Time at 250 MHz (ns)
     - Ring word, every channel
   * - 0x10
     - RL
     - 3
     -
     - 3, rests on a parameter not given
     -
     - reset value
   * - 0x11
     - WL
     - 1
     -
     - 1, rests on a parameter not given
     -
     - reset value
   * - 0x12
     - tRCD
     - 4
     - 18.8
     - 5
     - 20
     - ``0x071200000005``
   * - 0x13
     - tRP
     - 4
     - 18.8
     - 5
     - 20
     - ``0x071300000005``
   * - 0x14
     - tRAS
     - 9
     - 42.4
     - 11
     - 44
     - ``0x07140000000B``
   * - 0x15
     - tRC
     - 13
     - 61.2
     - 16
     - 64
     - ``0x071500000010``
   * - 0x16
     - tWR
     - 4
     - 18.8
     - 5
     - 20
     - ``0x071600000005``
   * - 0x17
     - tRTP
     - 2
     - 9.4
     - 3
     - 12
     - ``0x071700000003``
   * - 0x18
     - tRRD
     - 3
     - 14.1
     - 4
     - 16
     - ``0x071800000004``
   * - 0x19
     - tWTR
     - 4
     - 18.8
     - 5
     - 20
     - ``0x071900000005``
   * - 0x1A
     - tRTW
     - 7
     -
     - 7, rests on a parameter not given
     -
     - reset value
   * - 0x1B
     - tCCD
     - 4
     -
     - 4, the burst
     -
     - reset value
   * - 0x1C
     - tRFC
     - 28
     - 131.8
     - 33
     - 132
     - ``0x071C00000021``
   * - 0x1D
     - tREFI
     - 828
     - 3,896.5
     - 974
     - 3,896
     - ``0x071D000003CE``
   * - 0x1E
     - tXP
     - 3
     - 14.1
     - 4
     - 16
     - ``0x071E00000004``
   * - 0x1F
     - tMRD
     - 2
     - 9.4
     - 3
     - 12
     - ``0x071F00000003``
   * - 0x20
     - ``T_INIT``
     - 42,500
     - 200,000
     - 50,000
     - 200,000
     - ``0x07200000C350``
   * - 0x21
     - ``MODE``
     - 0x0032
     -
     - 0x0032, rests on a parameter not given
     -
     - reset value

Every value fits its register, and the set meets the validity rules of the
interface. RL = 3 is at least 1, tRC = 16 is tRAS + tRP, tRTW = 7 is at
least RL + 4 − WL = 6, and tREFI = 974 is at least 2 × tRFC + tRC = 82 and
at least max(tRAS, tRTP, WL + 3 + tWR) + tRP + 2 = 11 + 5 + 2 = 18. RL 3
and WL 1 keep tRTW at its reset value, and the gap that it leaves on the
data bus between a read's last beat and a write's first is one DRAM clock,
4.0 ns instead of 4.7 ns.

With these values the start-up takes 50,078 DRAM clocks (``T_INIT`` +
tXP + tRP + 2 tRFC + tMRD), 200,312 core cycles or about 200.3 us, and the
recovery after a core reset alone waits W = tRFC = 33 DRAM clocks and
takes 306 DRAM clocks in all, about 1,240 core cycles or 1.24 us with the
16-cycle wait, before ``hostN_ready`` rises. Left at the reset values at
250 MHz, every minimum time above would be 15% shorter than the reset
values give at 212.5 MHz.

Test
----

The strip has fifteen scan chains, stitched by placement after the
floorplan. Chains 0 to 13 shift on ``core_clk`` and chain 14 on
``ring_clk``, both at 100 MHz with ``scan_en`` high, which is the
``shift`` mode of the constraints. ``func`` holds ``scan_en`` low. Chains
0 to 5 pass through ``u_port``, chains 6 to 13 through the channels, two
to a channel, and chain 14 through the ring nodes of every partition. The
chains are given in the `Specification <spec.rst>`__ ("Test").

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``core_clk``
     - ``ring_clk``
   * - ``func``
     - 0
     - 1.176 ns, 1.000 ns from release 2.0
     - 10 ns
   * - ``shift``
     - 1
     - 10 ns
     - 10 ns

While ``scan_en`` is high each channel holds ``chN_phy_cs_n`` high and
``chN_phy_cke`` low, so the DRAM sees no command during a shift. The other
outputs toggle, ``hostN_ready`` and ``ring_out_ready`` among them, so the
fabric must ignore the host and ring ports while ``scan_en`` is high, and
the chip asserts both resets after scan.

``make handoff`` traces every chain of the routed netlists and writes
``tables/scan_chains.csv`` with each chain's ``scan_in`` and ``scan_out``
pins, its clock, its length in flops and its polarity (``true`` or
``inverted``, ``scan_out`` against ``scan_in``). The clock is found by
following each flop's clock pin back to a port of the top, and the step
fails where one chain holds flops of two clocks or where the shift-mode
constraints time a scan pin on another clock than its flops. ``make
handoff-scan-fault`` requires that failure on a small netlist that holds
both faults.

In the 1.0 netlists the fourteen chains of ``core_clk`` hold 2,121 to
2,274 flops each (chains 0 to 5 through ``u_port`` 2,274, chains 6 to 11
through ``u_ch0`` to ``u_ch2`` 2,244 or 2,245, chains 12 and 13 through
``u_ch3`` 2,121), and chain 14 of ``ring_clk`` holds 881. At the 100 MHz
shift clock a pattern shifts in 22.7 us. ``tables/scan_chains.csv`` of the
1.0 hand-off gives each chain's polarity. The scan shift simulation
(``make scan-shift``) runs through every chain of the routed netlists
(`Gate-level and reset benches <../tb/gate/README.rst>`__). Capture
cycles, and scan with a reset asserted, were not simulated.

Hand-off views
--------------

``make handoff`` builds every level from the checkout up to GDS where that
has not been done, then writes the views into ``build/handoff``. The
views are generated and are never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL/LEVEL.gds``
     - Layout. The strip's stream holds both partitions and the kit's
       cells. The register files have no layout in the kit and stay empty
       cells.
   * - ``LEVEL/LEVEL.v``
     - Routed netlist with the scan chains.
   * - ``LEVEL/LEVEL.spef``
     - Parasitics extracted from the routed layout.
   * - ``LEVEL/LEVEL.lef``
     - Abstract with pins and obstructions, and for the strip the M8 and
       M9 supply straps as pins.
   * - ``LEVEL/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model of each corner with the port timing, written from the
       routed layout in a session of its own for each corner.
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_shift.sdc``
     - Constraints of each mode as the timer resolves them on the routed
       layout, with the port delays referred to a register at the mean
       clock arrival.
   * - ``budgets/dmc_port.sdc``, ``budgets/dmc_channel.sdc``
     - The constraints that each partition is closed against, one file
       for all four channel copies.
   * - ``tables/phy_pins.csv``, ``tables/scan_chains.csv``
     - PHY pin order and scan chains, as described above.
   * - ``tables/clock_insertion.csv``
     - Insertion delay of each clock pin at each corner, from the timing
       models.
   * - ``tables/power_sources.toml``
     - The feed points on M9 that the strip's drop analysis assumes, as
       the top's power grid step writes them.
   * - ``MANIFEST``
     - Every other file with its SHA-256, its size, the commit of the
       checkout and whether that checkout had changes.

``LEVEL`` is ``dmc_top``, ``dmc_port`` or ``dmc_channel``. The timing
models are written from constraints without the input driving cell, which
would otherwise be counted into every arc. They leave out path exceptions
that name ``-through`` or ``-to`` points, such as the false paths to
``scan_out`` in ``func``, so such paths are timed as ordinary paths and the
model is tighter than the layout there.

The commit in ``MANIFEST`` is that of the checkout in which ``make
handoff`` ran. Make remakes a file whose sources are newer, so every file
was either made in that checkout or is newer than all its sources there.
Two hand-offs are compared with ``make handoff-compare HANDOFF_B=FOLDER``
(the first folder is ``build/handoff`` unless ``HANDOFF_A`` names another),
which lists every file that differs or is missing on one side. ``make
handoff-fault`` runs the fault cases of the PHY order, scan chain, clock
table and manifest checks. The logs of a hand-off are written to
``build/checks/handoff`` and are not part of it.

Before the ``make signoff`` run of 1.0, ``make handoff`` was run twice on
one routed build of the three levels made while 1.0 was prepared, with
the strip's views written anew for the second. Every check passed, and
the two MANIFESTs listed the same checksum for every file. Each fault case
of ``make handoff-fault`` failed as it must, and the PHY check also failed
on that build's routed DEF with two pins of channel 1 swapped by hand.
``make handoff`` was run again on the routed levels of ``top-layout-4``,
with fifteen scan chains, and every check passed.

Two clean checkouts of commit ``37e6151``, each with the include line of
``scripts/handoff.mk`` added to the Makefile, were built from scratch with
``make handoff`` and four router threads in folders of their own. The
first was ended once from outside while the top was being routed and went
on with a second ``make handoff``. The two MANIFESTs listed the same
checksum for all 33 files, GDS, netlists and parasitics included. Builds
with other thread counts, and on other machines, were not compared.

What was not checked
--------------------

- Sign-off's DRC ran on a sample of each die's windows (36 of 90 in the
  channel, 36 of 162 in the port partition, 135 of 671 at the top), so
  markers outside them were not seen.
- Timing through the register files rests on their typical-only Liberty
  views, used at every corner with a 10% derate. Every slack through a
  macro, and every timing model that contains one, is an estimate.
- The register files' power is the fixed 2.2 mW and 1.4 mW, so the
  strip's power, current and drop are estimates.
- The drop was computed with the feed points of the assumed 40 um bump
  pattern, not with the chip's bump map.
- The timing models were not compared with flat timing of the strip in a
  chip context. The flat timing across the levels (``make flat-timing``)
  times the strip with its own constraints only.
- The hand-off's checks read the routed top's DEF and netlists. The LEF
  abstract was not read back by a chip-level router.
- Scan capture, and any pattern beyond a shift, were not simulated.
