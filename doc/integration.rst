Integration notes
=================

Pomelo-DMC is delivered as one hard block, ``dmc_top``, a strip of 664.416
um by 119.88 um that lies under the stacked Wide I/O DRAM with its long
north edge toward the DRAM's microbump field. The outline is the one of
the routed strip (``runs/top-layout-1.rst`` and `Specification
<spec.rst>`__, "Floorplan"), fixed at RTL freeze from the measured areas.
``make handoff`` collects its views: GDS, netlist, SPEF and SDC of every
level, and LEF and Liberty for each corner of both partitions. The block has one supply pair, ``VDD`` and ``VSS``, and uses M1 to M7
for signals and M8 and M9 for power.

Edges
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Signals
     - Notes
   * - west
     - ``host0_*`` to ``host3_*``, ``ring_in_*``, ``ring_out_*``,
       ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - Where the system fabric meets the strip. About 1,460 pins.
   * - north
     - ``ch0_phy_*`` to ``ch3_phy_*``
     - Each channel's 282 pins over that channel's span, channel 0 at the
       west.
   * - south
     - none
     - Faces the GPU.
   * - east
     - none
     -

Each port on the west edge has a buffer in the west margin next to its pin.
The PHY pins face their partition pins across the north margin, which has
no cell rows over the channels. The top-level constraints assume a
``BUFx4`` driving each input and a 5 fF load on each output. The reserved
bits of ``hostN_req`` have pins but are not read.

PHY pin order
-------------

The order of the PHY pins is given in ``flow/dmc_channel/phy_pins.txt``,
one channel port per line, west to east. The command and control group
comes first (``phy_phase``, ``phy_cke``, ``phy_cs_n``, ``phy_ras_n``,
``phy_cas_n``, ``phy_we_n``, ``phy_ba``, ``phy_addr``, ``phy_wrdata_en``,
``phy_rddata_en``, ``phy_rddata_valid``). Write and read data follow,
interleaved by bytes from bit 0 upward: eight bits of ``phy_wrdata``, then
the same eight bits of ``phy_rddata``. The pins are spread evenly over the
north edge of the channel partition. At the top, channel N uses the same
order with the prefix ``chN_phy_`` and the same offsets within its span,
so the four channels repeat at the channel pitch of 118.8 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Relation
   * - ``core_clk``
     - 850 MHz in ``func``, 100 MHz in ``shift``
     - the chip's clock generator, shared with the fabric's registers at
       the host ports
     - Host ports and PHY ports are timed on it.
   * - ``ring_clk``
     - 100 MHz in both modes
     - the configuration clock
     - Asynchronous to ``core_clk``.

The strip does not send a DRAM clock to the PHY. The PHY divides
``core_clk`` by four itself and aligns the DRAM clock so that a DRAM clock
begins at each edge after which ``chN_phy_phase`` reads 0. The host ports
are budgeted at 640 ps outside the strip, the PHY ports at 420 ps and the
ring ports at 5 ns, each in and out.

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously inside the strip. Their effects, alone and together, are
given in `Interface <interface.rst>`__ ("Resets of one domain").

.. list-table::
   :header-rows: 1

   * - Case
     - What the chip does
     - What the strip does
   * - power-up
     - Asserts both resets together for at least four cycles of each clock,
       then runs the power-up procedure below.
     - Restarts ``phy_phase``, holds ``cke`` low and waits for the start-up
       commit.
   * - core reset alone
     - Asserts ``core_rst_n``. The fabric drops its credits, unsent beats
       and outstanding tags when ``hostN_ready`` falls.
     - Lowers all ``hostN_ready`` in the cycle of assertion. After the
       release it recovers the DRAM and raises ``hostN_ready`` again, about
       1,100 core cycles later at the reset timing values.
   * - ring reset alone
     - Asserts ``ring_rst_n``, then writes the ring registers again before
       the next commit or core reset, and repeats a commit that was in
       flight.
     - Lowers ``ring_out_ready`` in the cycle of assertion. Traffic goes on
       with the committed values.
   * - after scan
     - Asserts both resets as at power-up.
     - Starts from reset. The DRAM is initialized again.

A core reset that falls inside the start-up sequence leaves the DRAM
uninitialized, although ``hostN_ready`` rises after the recovery. The chip
then sends no request, commits ``CTRL.init`` = 0 and then ``CTRL.init`` = 1
again to repeat the start-up, and waits for ``hostN_ready`` to rise once
more.

Power-up over the ring
----------------------

A ring word is 48 bits. The fields are given in `Interface
<interface.rst>`__ ("Ring word"). The procedure below brings the strip up
with the reset values of all timing parameters.

1. Release both resets and wait until ``ring_out_ready`` is high.
2. Write any timing parameter, ``T_INIT``, ``MODE``, ``BATCH``,
   ``PD_IDLE``, ``BANK_SHIFT`` and ``CH_SHIFT`` that must differ from its
   reset value. A write with node 7 reaches every channel at once. The
   timing parameters must meet the validity rules in `Interface
   <interface.rst>`__ ("Timing parameters"), tREFI ≥ 2 × tRFC + tRC among
   them.
3. Write ``CTRL`` of each channel with ``enable`` and ``init`` set, and
   ``CTRL`` of the port partition with ``enable`` set.
4. Send a commit. The commit that first sets ``init`` after a reset of both
   domains starts the DRAM start-up in every channel.
5. Check that each word comes back on ``ring_out`` with ``done`` set. Send
   no further write until the commit word has come out.
6. Wait for ``hostN_ready``. With the reset value of ``T_INIT`` the
   start-up takes about 200 us. Each channel then holds 52 queue entries
   (``QUEUE_DEPTH``), and each host port has 4 request credits.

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

For example, ``0x071C0000001C`` writes tRFC = 28 into all four channels. The
words up to and including the commit may be sent back to back. To change
the address map or a timing parameter later, follow the order given in
`Interface <interface.rst>`__ ("Registers"): stop the hosts and wait for
their last responses and credits, commit ``CTRL.enable`` = 0 in every node,
write the new values and commit ``CTRL.enable`` = 1. A disable flushes
nothing, so it is committed only once the hosts have stopped.

Test
----

The strip has seven scan chains. Chains 0 to 5 shift on ``core_clk`` and
chain 6 on ``ring_clk``, both at 100 MHz with ``scan_en`` high. While
``scan_en`` is high each channel holds ``chN_phy_cs_n`` high and
``chN_phy_cke`` low, so the DRAM sees no command. The other outputs toggle
during the shift, ``hostN_ready`` and ``ring_out_ready`` among them, so the
fabric must ignore the host and ring ports while ``scan_en`` is high.

Power
-----

The supply enters on M9 over the pad footprint of each supply bump. The
grid of the strip assumes bumps on a regular pitch, which stands for the
chip's grid above until the chip's bump map replaces it. The static drop
limit is 2.5% per rail, shared as 2.0% at the top and 0.5% in each
partition. Each 128x64 register file is taken at 2.2 mW and each 64x64 at
1.4 mW, 34.4 mW for the 20 macros of the strip.

Hand-off views
--------------

The Makefile builds the views from a clean checkout into ``build/``. They
are generated and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The strip with both partitions and the kit's cells and macros merged
       in.
   * - LEF
     - Abstract of the strip: outline, signal pins, supply pins and
       obstructions.
   * - Liberty
     - Timing model of the strip, one file for each corner (SS and FF).
   * - netlist
     - Verilog of the strip with both partitions and the scan chains.
   * - SPEF
     - Parasitics extracted from the final layout of each level.
   * - SDC
     - Constraints of the strip by mode (``constraints/dmc_top.sdc``), and
       of each partition.

Status
------

The RTL is frozen and every level is routed, streamed and through a whole
sign-off run (``runs/signoff-channel-5.rst``, ``runs/signoff-port-4.rst``,
``runs/signoff-top-1.rst``). The twelve testbench runs pass in sign-off's
bench check (``tb/README.rst``).

The measured figure for each target, with the run that gave it, is kept
in one place, the table of the README (``README.rst``, "Targets and
results").
