Partitions and links
====================

The strip has three levels. ``dmc_top`` holds one ``dmc_port`` (``u_port``)
and four ``dmc_channel`` (``u_ch0`` to ``u_ch3``), the pipeline stations,
the reset synchronizers and reset pipeline and the ring return.

Every partition input reaches a register just inside the partition, with
these exceptions:

- ``ring_hold`` gates the core-side copy without a register (see `Ring
  hold`_).
- A channel's ``core_rst`` resets its link and PHY output registers
  directly, so that they drop in the same cycle as the port partition
  expects. For everything else each partition registers its core reset
  once more inside.
- The port partition writes ``hostN_wdata`` and the ``xbN_rsp_*`` beats
  straight into a free FIFO slot, which is their input register. The
  valid bits pass a little logic (slot select and fill count) before
  their registers.

Resets inside the strip
-----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Made from
     - Use
   * - ``core_rst_early``
     - ``core_rst_n`` through a two-stage synchronizer with asynchronous
       assertion (``dmc_reset_sync``)
     - Only as part of ``host_block``.
   * - ``core_rst_sync``
     - ``core_rst_early`` through two plain registers
     - Head of the core reset pipeline.
   * - ``core_rst`` of a channel
     - ``core_rst_sync`` through two registered stages of the channel's
       own (``g_link[c].u_reset_mid`` halfway along the spine and
       ``g_link[c].u_reset_last`` beside the channel's reset pins)
     - Synchronous reset of the channel, registered once more inside.
       Every channel sees the same depth, so all four leave reset in
       one cycle.
   * - ``core_rst`` of ``u_port``
     - a register fed by the OR of ``core_rst_sync`` and both stages
     - Starts one cycle after ``core_rst_sync``, before any channel's, and
       ends one cycle after every channel's. Registered once more inside
       the port partition, which keeps that order.
   * - ``host_block``
     - OR of ``core_rst_early``, the two plain registers behind it, both
       stages, the port's ``core_rst`` and two registered copies of it
     - Forces every ``hostN_ready`` low at the top without a register. It
       holds the ready low until the port's internal reset has reached
       its ready register, also for a ``core_rst_n`` pulse shorter than a
       cycle.
   * - ``ring_hold``
     - ``ring_rst_n`` synchronized to ``core_clk`` (``dmc_reset_sync`` and
       two plain registers), to every partition without a station
     - Stops every ring node from copying its ring-side registers to the
       core side, see `Ring hold`_.
   * - ``cold_rst``
     - ``ring_hold`` ANDed with ``core_rst_sync``, through the same
       stages of each channel as ``core_rst``
     - Both resets at once. Restarts ``phy_phase`` and drives ``cke`` low.
   * - ``ring_rst_early``, ``ring_rst_sync``, ``ring_rst``
     - ``ring_rst_n`` on ``ring_clk``, as for the core reset
     - ``ring_out_ready``, ``ring_out_valid`` and the ring registers.

Synchronous reset is active high inside the strip.

Ring hold
~~~~~~~~~

A commit word that passes a node shortly before the node's ring reset
would have its copy land two or three core cycles later, after the
ring-side registers have been reset. ``ring_hold`` rises no later than two
``core_clk`` periods after ``ring_rst_n`` falls and gates the copy without
a register. The ring-side registers are reset at the fourth ``ring_clk``
edge after the fall at the earliest (the fifth in a channel), 30 ns later.
The margin is therefore 30 ns minus two core periods, 10 ns at the 10 ns
period of ``shift`` (20 ns in a channel). A commit whose copy is held off
does not happen in that node, so a commit in flight at a ring reset can
take effect in some nodes and not in others, and never loads reset values.
The host repeats it.

After a short pulse ``ring_hold`` falls before the ring-side registers are
reset. Each node therefore keeps ``ring_busy``: ``ring_hold``, or
``ring_landing``, or ``ring_live`` seen low. ``ring_landing`` is a count
that ``ring_hold`` sets to 63 core cycles. It ends when the synchronized
``ring_live`` shows the ring side in reset, or when it runs out. The count
covers the fifth ``ring_clk`` edge after the fall, at which a channel's
ring side is reset at the latest, at the fastest ``core_clk``: the core
side sees that reset at most 53 ns after the fall, and the count ends no
earlier than 63 ns after ``ring_hold`` rose. ``ring_busy`` therefore spans
the whole ring-side reset whatever the pulse's width. A pulse too narrow for the ring side's
synchronizer, which raises ``ring_hold`` alone, and any state that a scan
shift leaves in the count, end with it, so a later reload is never kept
waiting. No copy is requested while ``ring_busy`` is set: a commit seen in
that time is dropped, and a reload after a core reset waits and then
copies the ring side's reset values.

The reload after a core reset waits 16 core cycles (``SETTLE_CYCLES`` in
``dmc_ring_node``), so that a ring reset released together with the core
reset has reached the ring-side registers before they are copied. It
copies the core-side stage, which samples the ring side after every
``ring_clk`` edge (Specification, "Ring node").

Channel partition ports
-----------------------

``dmc_channel`` has parameter ``QUEUE_DEPTH`` (default 37). ``dmc_top``
instantiates the channels without overriding it. The channel's ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``, ``ring_clk``
     - in
     - Clocks.
   * - ``core_rst``, ``cold_rst``, ``ring_rst``
     - in
     - Synchronous resets, active high.
   * - ``ring_hold``
     - in
     - Ring reset on ``core_clk``. Read without a register.
   * - ``node_id[2:0]``
     - in
     - Ring node number (1 to 4), tied at the top.
   * - ``scan_en``, ``scan_in[2:0]``
     - in
     - Scan. Chains 0 and 1 on ``core_clk``, chain 2 on ``ring_clk``.
   * - ``scan_out[2:0]``
     - out
     - Scan. Tied low in the RTL, stitched in the layout.
   * - ``xb_req_valid``, ``xb_req[33:0]``
     - in
     - Request from the port partition, see `Link`_.
   * - ``xb_wdata_valid``, ``xb_wdata[127:0]``
     - in
     - Write beat.
   * - ``xb_rsp_credit``
     - in
     - One response-buffer beat freed in the port partition.
   * - ``xb_rsp_valid``, ``xb_rsp_data[127:0]``, ``xb_rsp_tag[7:0]``,
       ``xb_rsp_beat[1:0]``, ``xb_rsp_port[1:0]``
     - out
     - Read response beat and the host port it goes to.
   * - ``xb_req_credit``
     - out
     - One queue entry freed.
   * - ``xb_wb_credit``
     - out
     - One write-buffer line freed.
   * - ``xb_ready``
     - out
     - Start-up or recovery done, credits returned and enabled.
   * - ``ring_in_valid``, ``ring_in_data[47:0]``
     - in
     - Ring word from the previous node.
   * - ``ring_out_valid``, ``ring_out_data[47:0]``
     - out
     - Ring word to the next node.
   * - ``phy_*``
     - in and out
     - The PHY ports of `Interface <interface.rst>`_ without the channel
       prefix.

Port partition ports
--------------------

``dmc_port`` has the host ports ``host0_*`` to ``host3_*`` named as at the
top, with ``hostN_ready`` before the top's asynchronous gating; ``xb0_*`` to
``xb3_*``, each the mirror of a channel's ``xb_*``; ``core_clk``,
``ring_clk``, ``core_rst``, ``ring_rst``, ``ring_hold``; ``scan_en``,
``scan_in[6:0]`` and ``scan_out[6:0]``, chains 0 to 5 on ``core_clk`` and
chain 6 on ``ring_clk``; and ``ring_in_*``,
``ring_out_*``.

Link
----

Each link between ``u_port`` and a channel carries 309 bits, 165 toward the
channel (``xb_req_valid``, ``xb_req``, ``xb_wdata_valid``, ``xb_wdata``,
``xb_rsp_credit``) and 144 toward the port partition (the response beat
with its tag, beat and port, and the three credit and ready bits). It has
one pipeline station at the top in each direction, so every signal takes
exactly two more cycles than its registers inside the partitions.

Request word ``xb_req[33:0]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[22:0]``
     - channel-local line address
   * - ``[30:23]``
     - tag
   * - ``[31]``
     - write
   * - ``[33:32]``
     - host port

Rules:

- The port partition sends a request only while it holds a queue credit,
  and a write only while it also holds a write-buffer credit. It starts
  with none of either after reset. The channel returns ``QUEUE_DEPTH``
  queue credits and 32 write-buffer credits, one pulse per cycle each,
  when it first finishes start-up or recovery after a core reset, and then
  one for each entry or line that it frees.
- Write beats reach a channel in the order in which that channel's write
  requests were sent, four per write, one per cycle at most. A write's
  first beat is sent no earlier than the cycle after its request.
- The channel sends a response beat only while it holds a response credit.
  It holds 4 after reset, one per beat of the port partition's response
  buffer for that channel (one line), and the port returns one with each
  beat that leaves the buffer.
- ``xb_ready`` is a level, high while the channel has finished start-up or
  recovery, returned its credits and has ``CTRL.enable`` set. The channel
  takes every request whatever its ``CTRL.enable``, so no credit is lost
  when a disable reaches the port partition and the channels at different
  times. The port partition raises ``hostN_ready`` only while every
  channel's ``xb_ready`` is high and its own ``CTRL.enable`` is set.
