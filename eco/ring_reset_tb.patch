--- a/tb/README.rst
+++ b/tb/README.rst
@@ -28,7 +28,7 @@
 offset by 3.3 ns. A run passes when its last line is ``BENCH PASS``. Each
 failed check prints a ``BENCH FAIL`` line with the time and core cycle, and
 a run stops after 20 of them. A watchdog ends every run after 40,000 core
-cycles.
+cycles, and ``test=ring_window`` after 400,000.
 
 Start-up
 --------
@@ -91,6 +91,14 @@
   finished a start-up since both resets, and the start-up otherwise.
 - While ``scan_en`` is high, ``cs_n`` is high and ``cke`` low on both clock
   edges.
+- Ring reset near a core reset. In ``test=ring_window`` the sequencer tells
+  the models which row of the interface's table applies before it lowers
+  ``ring_rst_n``. For the rows that act as both resets, the model takes the
+  fall as a cold reset, so ``phy_phase`` may restart, ``cke`` must stay low
+  and the next commit that sets init must run the start-up. For the rows
+  whose reload waits for the ring reset, the model loads the reset values
+  with init 0, so no command may be issued until the host's commit, and
+  that commit must run the recovery.
 
 Read beats are returned with ``rddata_valid`` high for exactly one core
 cycle per beat. Channel c uses the cycle with phase (c + seed) mod 4, so
@@ -315,6 +323,239 @@
        recovery (W = tRFC = 28). The run releases every core reset in the
        cycle in which ``phy_phase`` reads 1.
 
+Sign-off takes at most twelve runs of a bench, so ``test=ring_reset``
+runs ``test=ring_window`` after its own steps: a ring reset alone after a
+core reset, at edge −4 and at every ``core_clk`` edge from 0 to 33, with
+pulses of 3 ns and 35 ns (see `Ring reset near a core reset`_). The
+credits run, ``+test=credits +seed=12``, reads the channels' link ports
+through a probe that binds to the bench (``tb/gate/credit_probe.sv``), so
+it is not one of sign-off's runs: ``make eco-credits`` runs it on the RTL
+(see `Queue credits`_).
+
+Ring reset near a core reset
+----------------------------
+
+``test=ring_window`` checks the table of the interface's section "A ring
+reset near a core reset", with the host procedure given below it. Edge 0
+is the last rising edge of ``core_clk`` before ``core_rst_n`` rises, and
+the bench raises ``core_rst_n`` halfway between edge 0 and edge 1. A fall
+of ``ring_rst_n`` at edge N is one that edge N is the first to sample. The
+bench lowers ``ring_rst_n`` 0.25 of a period before edge N for the 3 ns
+pulses and 0.45 of a period before it for the 35 ns pulses, so the falls
+at edge −4 and edge 0 come while ``core_rst_n`` is still low. The 3 ns
+pulse is shorter than one ``ring_clk`` period and longer than two
+``core_clk`` periods. ``tRFC`` is 10, so that a recovery is short.
+
+Each case runs as follows:
+
+1. Every host queues eight requests, and 40 cycles later, with requests in
+   flight, ``core_rst_n`` falls for about seven cycles. A request then
+   waits on every port for the first ready cycle.
+2. ``ring_rst_n`` falls at the edge of the case. From the fall a read of
+   node 0 is offered on the ring. ``ring_out_ready`` must be low at the end
+   of the ring cycle of the fall, and the read must be taken in the first
+   cycle after ``ring_out_ready`` rises. Once it has risen it must not fall
+   again before the ring has left reset.
+3. Every ``CTRL`` and the registers whose written values differ from their
+   reset values are read back and must hold reset values. The host then
+   rewrites every register, with init and enable set in every ``CTRL``,
+   and the read-back must return the new values.
+4. The host waits as long as a recovery without a commit takes, or until
+   every channel has issued eight REF and its credits have had time to
+   return, and then commits.
+5. ``hostN_ready`` must rise, the first request must be taken in its first
+   cycle, and eight more requests from every host must complete with
+   correct data.
+
+The case is classified by what the ports show before the commit, and each
+channel must agree with channel 0.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Outcome
+     - Seen before the host's commit
+     - Sequence that the commit must run
+   * - Both resets
+     - No command, ``cke`` low
+     - Start-up
+   * - Reset values in every node
+     - No command, ``cke`` high, ``hostN_ready`` low
+     - Recovery
+   * - Channels reloaded, port waits
+     - Eight REF on every channel, ``hostN_ready`` low
+     - Recovery, already run
+   * - Reloaded values in every node
+     - ``hostN_ready`` rises before the ring takes the commit
+     - Recovery, already run
+
+The bench accepts both resets up to edge 2, reset values in every node
+from edge 3 to edge 22, either of the last two outcomes at edge 23 and the
+reloaded values in every node from edge 24. Because the bench places each
+fall inside a cycle, the RTL gives one outcome at every edge, and the
+interface leaves a choice only at edge 23. The DRAM models are told the
+row before each fall (see `DRAM and PHY model`_), so a cold reset that
+should not come, a command before the host's commit, or a recovery where
+a start-up is due also fails the case. ``+window_probe`` lifts the limit of
+20 errors, so that every case of a failing design prints its outcome, and
+``+window_lead=F`` places every fall F of a period before its edge.
+
+The simulator gave these outcomes with the reload change in the RTL, with
+the same table for ``+window_lead=0.02`` and ``+window_lead=0.98``. So the
+outcome follows the edge that first samples the fall, wherever in the
+cycle it comes.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Edge of the fall
+     - 3 ns pulse
+     - 35 ns pulse
+   * - −4, and 0 to 2
+     - Both resets
+     - Both resets
+   * - 3 to 22
+     - Reset values in every node
+     - Reset values in every node
+   * - 23
+     - Channels reloaded, port waits
+     - Channels reloaded, port waits
+   * - 24 to 33
+     - Reloaded values in every node
+     - Reloaded values in every node
+
+With the first form of release 1.2's change, which left the ring input
+of the top as it was, the run did not pass: every one of the 35 cases with
+the 3 ns pulse failed the check on ``ring_out_ready``, and none with the
+35 ns pulse did, with these two lines and no others:
+
+.. code-block:: text
+
+   BENCH FAIL at 1133.300 ns (cycle 964): ring_out_ready rose and fell again before the ring left reset, edge -4, 3.0 ns pulse
+   BENCH FAIL at 116259.360 ns (cycle 98860): ring_out_ready fell again after rising in 35 ring resets, the first at edge -4, 3.0 ns pulse
+
+After a pulse that ends before the ring reset synchronizer has cleared,
+``ring_out_ready`` rose at the second ring edge after the release and fell
+again at the fourth, where the registered ring reset of the port partition
+reaches the ready register of the ring input. For one or two ring cycles
+the ring therefore took a word while it was still entering reset, and the
+word was lost. The interface gives ``ring_out_ready`` low from the cycle of
+assertion until the ring has left reset. The ring agent alone does not see
+this, because it drops every word still expected two ring edges after a
+fall, and the word is taken at that edge when the pulse does not span a
+ring edge. Release 1.2 therefore also holds the ready register of
+``top_ring`` low while the early ring reset, or its copy one ring edge
+later, is high, and with it the run passes in full.
+
+On release 1.1's RTL the run stops after 20 errors in its first case. Its
+first line is
+
+.. code-block:: text
+
+   BENCH FAIL at 913.164 ns (cycle 776): ch0 dclk 167: cke rose -1 dclk after the init commit, T_INIT is 20
+
+where the channels raised ``cke`` and ran eight REF without a commit after
+both resets. With ``+window_probe`` the first line of the test's own
+classification is
+
+.. code-block:: text
+
+   BENCH FAIL at 1893.360 ns (cycle 1610): ring reset at edge -4 with a 3.0 ns pulse acted as channels reloaded, port waits, the interface gives both resets
+
+and the outcome is wrong at these edges:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Pulse
+     - Edges with a wrong outcome
+     - Outcome seen
+   * - 3 ns
+     - −4, and 0 to 22
+     - Channels reloaded, port waits at −4, reloaded values in every node
+       from 0 on
+   * - 35 ns
+     - −4, 0 to 5 and 7 to 22
+     - Channels reloaded, port waits, and reset values in every node at 6
+
+With the 35 ns pulse the outcome on release 1.1 depends on where the pulse
+falls against ``ring_clk``, so edges other than 6 can pass in other runs.
+
+One fault was run on a copy of the RTL outside the repository. With
+``ring_out_ready`` taken from its register alone, without the early ring
+reset, the check at the end of the ring cycle of the fall fails in all 70
+cases. The failing outcomes on release 1.1 show that the classification
+and the check of ``hostN_ready`` before the commit fail on a wrong design.
+
+Queue credits
+-------------
+
+``test=credits`` counts the credits that the interface's sections
+"Scheduling" and "Credits and ready" imply and that "Partitions and
+links", section "Link", states. Each channel returns ``QUEUE_DEPTH`` = 37
+queue credits and 32 write-buffer credits once after a core reset, and
+then one for each entry or line that it frees. The top's ports give no view of them, so the
+probe of ``tb/gate/credit_probe.sv``, bound to the bench, reads the ports
+of each channel instance (``core_rst``, ``xb_req_valid``, the write bit of
+``xb_req``, ``xb_req_credit``, ``xb_wb_credit`` and ``xb_ready``) by
+hierarchical reference and drives the bench's link wires. It reads no
+signal inside a channel. Sign-off's design check holds the bench itself to
+the design's ports, so the run is not one of sign-off's runs; without the
+probe it fails at once (``make eco-credits-fault``).
+
+The counts start again while the channel's core reset is asserted. Every
+credit before the channel's first ``xb_ready`` belongs to the batch, which
+must hold exactly 37 queue and 32 write-buffer credits. From then on the
+requests that the channel holds, taken and not yet returned as credits,
+may never exceed 37 or fall below 0, and with the hosts idle every request
+and every write must have returned exactly one credit. The run checks the
+batch after the start-up and after a core reset in mid-traffic, and the
+returns after traffic that follows each.
+
+Last, with tRCD and tRP 8 and tRC 17, every host sends four lines to rows
+of bank 0 of channel 0, each a write and a read of the line and a read of
+another row. Each request opens a row, so the channel drains one request
+per tRC while the hosts send one per cycle. The channel must hold exactly
+37 requests at its fullest, every request must complete with correct data,
+and each host's rows must open in the order of its requests. The run
+prints ``ch0 held at most 37 requests, QUEUE_DEPTH 37`` and passes, on the
+RTL with the reload change and on release 1.1's RTL.
+
+With ``QUEUE_DEPTH`` 36 in a copy of the RTL, the run fails with 36 queue
+credits on every channel after the start-up and after the core reset, with
+36 requests held at most under the fill, and with a request on channel 3
+that never returned its credit.
+
+Run times of the two runs
+-------------------------
+
+Each run below was made alone, as a run of its own before
+``test=ring_window`` became part of ``test=ring_reset``, with two threads
+and compilation included in the simulator, and from one Verilator build in
+Verilator. Both gave the
+same printed lines, apart from the order of lines printed at one edge.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Simulated time
+     - Simulator
+     - Verilator
+   * - ``test=ring_window,seed=11``
+     - 116 µs
+     - 8.2 s
+     - 10.3 s
+   * - ``test=credits,seed=12``
+     - 17 µs
+     - 3.7 s
+     - 1.4 s
+
+With both runs added, the twelve earlier runs print the same lines as
+before, apart from the simulator's warnings. This was compared in the
+simulator on the RTL with the reload change, against the runs of the
+unchanged bench.
+
 Bounds
 ------
 
@@ -405,6 +646,24 @@
 - A fall of ``core_rst_n`` at the time of a ``core_clk`` edge belongs to
   the cycle that this edge starts, so ``hostN_ready`` is then checked at
   the next edge.
+- The interface counts the fall of ``ring_rst_n`` near a core reset in
+  ``core_clk`` edges after ``core_rst_n`` rises. The bench reads a fall at
+  edge N as one that edge N is the first to sample. With this reading the
+  rows of the table join without a gap and both resets reach exactly to
+  edge 2, as the section "Both resets" states. A fall close to an edge may
+  be sampled at that edge or the next, which moves every boundary of the
+  table by one edge, not only the one at edge 23. The interface leaves a
+  choice at edge 23 alone, and so does the bench.
+- In the first three rows of that table the interface says that the core
+  side holds reset values and that every channel waits with init 0. In
+  the row of edge 23 the channels hold the reloaded values and recover
+  without a commit, and only the port partition may hold reset values.
+  The bench follows the rows, not that sentence.
+- In the rows that act as both resets the DRAM model allows ``phy_phase``
+  to restart but does not require it. ``test=ring_window`` requires ``cke``
+  low before the commit and the start-up after it, so a design that kept
+  the phase but acted otherwise as both resets would pass. This is a
+  weakness of the bench and is listed here.
 
 Running
 -------
--- a/tb/dmc_dram.sv
+++ b/tb/dmc_dram.sv
@@ -536,6 +536,36 @@
     end
   end
 
+  // a ring reset alone shortly after a core reset
+  // The test names the outcome that the interface gives for the edge of the fall. As both
+  // resets, phy_phase restarts and cke falls, so the cadence is taken up again as after power-up.
+  // As a waiting reload, the core side holds reset values with init 0 until the next commit.
+  always @(negedge ring_rst_n) begin
+    if (near_cold) begin
+      reset_epoch++;
+      dram_ready[CHANNEL] = 0;
+      in_startup[CHANNEL] = 0;
+      startup_pending = 0;
+      state = COLD;
+      initialized = 0;
+      cadence = 0;
+      stable_armed = 0;
+      commit_dclk = NEVER;
+      release_label = cycle;
+      core_init[CHANNEL] = 0;
+      init_seen = init_rise_label[CHANNEL];
+      table_reset();
+    end else if (near_reload && state == RESET) begin
+      int values [16];
+      for (int i = 0; i < 16; i++) values[i] = register_reset(1 + CHANNEL, 'h10 + i);
+      table_load(values);
+      core_init[CHANNEL] = 0;
+      init_seen = init_rise_label[CHANNEL];
+      init_wait = 1;
+      release_direct = 0;
+    end
+  end
+
   // scan forcing, checked on both edges
   always @(posedge core_clk or negedge core_clk) begin
     if (scan_en === 1'b1)
--- a/tb/dmc_tb.sv
+++ b/tb/dmc_tb.sv
@@ -477,6 +477,7 @@
 
   // both resets at once, registers, commit, ready
   task automatic power_up(bit finish = 1);
+    longint first_ring_cycle = ring_cycle;
     ready_fall_allowed = 1;
     ring_rst_n = 0;
     core_rst_n = 0;
@@ -488,7 +489,7 @@
     armed = 1;
     while (ring_out_ready !== 1'b1) begin
       @(posedge ring_clk);
-      if (ring_cycle > 200) begin
+      if (ring_cycle - first_ring_cycle > 200) begin
         fail("ring_out_ready not high after power-up");
         break;
       end
@@ -1436,6 +1437,420 @@
     ready_fall_allowed = 0;
   endtask
 
+  // ring reset near a core reset
+  localparam int OUTCOME_COLD = 0;
+  localparam int OUTCOME_RESET = 1;
+  localparam int OUTCOME_PORT = 2;
+  localparam int OUTCOME_KEPT = 3;
+
+  // last edges of the rows of the interface's table, with the fall counted in core_clk edges
+  // after core_rst_n rises: edge N is the first rising edge that samples ring_rst_n low
+  localparam int COLD_LAST = 2;
+  localparam int CHANNEL_WAIT_LAST = 22;
+  localparam int PORT_EDGE = 23;
+
+  string outcome_names [4] = '{"both resets", "reset values in every node",
+                               "channels reloaded, port waits", "reloaded values in every node"};
+
+  function automatic int allowed_outcomes(int offset);
+    if (offset <= COLD_LAST) return 1 << OUTCOME_COLD;
+    if (offset <= CHANNEL_WAIT_LAST) return 1 << OUTCOME_RESET;
+    if (offset == PORT_EDGE) return (1 << OUTCOME_PORT) | (1 << OUTCOME_KEPT);
+    return 1 << OUTCOME_KEPT;
+  endfunction
+
+  function automatic string allowed_names(int allowed);
+    string names = "";
+    for (int k = 0; k < 4; k++)
+      if (allowed[k]) names = names == "" ? outcome_names[k] : {names, " or ", outcome_names[k]};
+    return names;
+  endfunction
+
+  // ring_out_ready must read low at the end of the ring cycle in which ring_rst_n falls
+  realtime ring_edge_time = 0.0;
+  bit      check_ring_fall = 0;
+
+  always @(posedge ring_clk) ring_edge_time = $realtime;
+
+  always @(negedge ring_rst_n)
+    if (check_ring_fall) begin
+      realtime next_edge;
+      next_edge = ring_edge_time + 10.0;
+      if (next_edge - $realtime < 0.1) next_edge += 10.0;
+      #(next_edge - $realtime - 0.05);
+      if (ring_out_ready !== 1'b0)
+        fail("ring_out_ready high at the end of the ring cycle in which ring_rst_n fell");
+    end
+
+  // Once ring_out_ready has risen after a ring reset, it must stay high until the next one.
+  // A fall in between is counted, and its first case is reported in full, so that the
+  // run goes on to the reload checks.
+  bit      watch_ring_ready = 0;
+  bit      ring_ready_seen = 0;
+  bit      ring_ready_fell = 0;
+  int      ring_ready_falls = 0;
+  string   ring_ready_first = "";
+
+  always @(posedge ring_clk)
+    if (watch_ring_ready && ring_rst_n === 1'b1 && !ring_ready_fell) begin
+      if (ring_out_ready === 1'b1) ring_ready_seen = 1;
+      else if (ring_ready_seen) ring_ready_fell = 1;
+    end
+
+  // every CTRL, and the registers whose written values differ from their reset values
+  task automatic window_read_back();
+    for (int node = 0; node <= 4; node++) ring_read(node, 'h00);
+    for (int node = 1; node <= 4; node++) begin
+      ring_read(node, 'h1c);
+      ring_read(node, 'h20);
+    end
+    ring_read(0, 'h03);
+    ring_read(7, 'h10);
+    ring_read(7, 'h21);
+  endtask
+
+  // One case: traffic, a core reset, and a ring reset alone whose fall is first sampled at
+  // core_clk edge 'offset' after the release. The host then rewrites the ring and commits,
+  // but only once a recovery without the commit would have raised hostN_ready.
+  task automatic ring_window_case(int offset, real width, real lead);
+    int allowed;
+    int outcome;
+    int refs [4];
+    int recovered_count [4];
+    int started_count [4];
+    int kinds [4];
+    longint reset_cycle;
+    longint release_cycle;
+    longint refreshed_at;
+    realtime edge_zero;
+    realtime fall_at;
+    realtime fall_phase;
+    bit early;
+
+    allowed = allowed_outcomes(offset);
+    for (int c = 0; c < 4; c++) begin
+      refs[c] = ref_count[c];
+      recovered_count[c] = recoveries[c];
+      started_count[c] = startups[c];
+    end
+
+    // a short burst from every host, so that the reset finds requests in flight and the
+    // queues drain quickly afterwards
+    for (int p = 0; p < 4; p++)
+      repeat (8) host_ops[p].push_back(next_op(p));
+    wait_cycles(40);
+    @(negedge core_clk);
+    if (hosts_idle()) fail($sformatf("no traffic in flight at the core reset, edge %0d", offset));
+    first_cycle_access(offset + 8);
+    reset_cycle = cycle;
+    assert_core_reset();
+
+    // core_rst_n rises halfway between edge 0 and edge 1
+    edge_zero = $realtime + 6 * period;
+    fall_at = edge_zero + (offset - lead) * period;
+    near_cold = allowed == (1 << OUTCOME_COLD);
+    near_reload = allowed == (1 << OUTCOME_RESET);
+    check_ring_fall = 1;
+    ring_ready_seen = 0;
+    ring_ready_fell = 0;
+    fork
+      begin
+        #(edge_zero + 0.5 * period - $realtime);
+        core_rst_n = 1;
+        release_cycle = cycle;
+      end
+      begin
+        #(fall_at - $realtime);
+        ring_rst_n = 0;
+        fall_phase = $realtime - ring_edge_time;
+        watch_ring_ready = 1;
+        ring_queue.delete();
+        ring_read(0, 'h00);
+        ring_first_taken_label = NEVER;
+        #(width);
+        ring_rst_n = 1;
+      end
+    join
+    near_cold = 0;
+    near_reload = 0;
+
+    // the word held through the reset, taken in the first ready cycle and then read back,
+    // with ring_out_ready watched until the ring has surely left reset
+    repeat (12) @(negedge ring_clk);
+    for (int waited = 0; waited < 20 && !(ring_queue.size() == 0 && ring_expected.size() == 0); waited++)
+      @(negedge ring_clk);
+    watch_ring_ready = 0;
+    if (ring_ready_fell) begin
+      string where;
+      where = $sformatf("edge %0d, %.1f ns pulse", offset, width);
+      $display("ring_out_ready fell again after the ring reset at %s, which fell %.2f ns after a ring_clk edge",
+               where, fall_phase);
+      if (ring_ready_falls == 0) begin
+        ring_ready_first = where;
+        fail($sformatf("ring_out_ready rose and fell again before the ring left reset, %s", where));
+      end
+      ring_ready_falls++;
+      // the word taken while it was high was lost in the reset
+      ring_expected.delete();
+      ring_queue.delete();
+    end else if (ring_first_taken_label != ring_ready_rise_label)
+      fail($sformatf("ring word held in the first ring_out_ready cycle was not taken, edge %0d", offset));
+    ring_flush();
+    window_read_back();
+    program_registers();
+    set_enable(1);
+    window_read_back();
+    ring_flush();
+
+    // wait as long as a recovery without a commit takes, or until it has plainly ended
+    refreshed_at = NEVER;
+    while (!all_ready() && cycle < release_cycle + recovery_cycles() - 400) begin
+      bit refreshed = 1;
+      @(negedge core_clk);
+      for (int c = 0; c < 4; c++)
+        if (ref_count[c] < refs[c] + 8) refreshed = 0;
+      if (refreshed && refreshed_at == NEVER) refreshed_at = cycle;
+      if (refreshed_at != NEVER && cycle >= refreshed_at + 4 * (timing[TRFC] + 2) + 2 * QUEUE_DEPTH + 100)
+        break;
+    end
+    for (int c = 0; c < 4; c++)
+      if (ref_count[c] >= refs[c] + 8) kinds[c] = OUTCOME_PORT;
+      else if (phy_cke[c] === 1'b0) kinds[c] = OUTCOME_COLD;
+      else kinds[c] = OUTCOME_RESET;
+
+    commit();
+    if (!all_ready()) wait_ready(recovery_cycles() + startup_cycles(), "the commit after a ring reset");
+    ready_fall_allowed = 0;
+    @(negedge core_clk);
+    for (int p = 0; p < 4; p++)
+      if (host_first_taken_label[p] != host_rise_label[p])
+        fail($sformatf("host%0d request held in the first ready cycle was not taken, edge %0d", p, offset));
+
+    // hostN_ready rose before the host's commit was taken by the ring
+    early = 0;
+    for (int p = 0; p < 4; p++)
+      if (host_rise_label[p] > reset_cycle && host_rise_label[p] <= commit_taken_label) early = 1;
+    outcome = early ? OUTCOME_KEPT : kinds[0];
+    for (int c = 1; c < 4; c++)
+      if (kinds[c] != kinds[0])
+        fail($sformatf("ch%0d acted as %s and ch0 as %s, edge %0d", c, outcome_names[kinds[c]],
+                       outcome_names[kinds[0]], offset));
+    if (early && kinds[0] != OUTCOME_PORT)
+      fail($sformatf("hostN_ready rose before the commit without a recovery, edge %0d", offset));
+    $display("ring window edge %0d, %.1f ns pulse, fall %.2f ns before the edge: %s", offset, width,
+             lead * period, outcome_names[outcome]);
+    if (!allowed[outcome])
+      fail($sformatf("ring reset at edge %0d with a %.1f ns pulse acted as %s, the interface gives %s",
+                     offset, width, outcome_names[outcome], allowed_names(allowed)));
+
+    // the sequence that the commit ran
+    for (int c = 0; c < 4; c++) begin
+      int started = startups[c] - started_count[c];
+      int recovered = recoveries[c] - recovered_count[c];
+      if (outcome == OUTCOME_COLD && (started != 1 || recovered != 0))
+        fail($sformatf("ch%0d made %0d start-ups and %0d recoveries after both resets, edge %0d",
+                       c, started, recovered, offset));
+      if (outcome != OUTCOME_COLD && (started != 0 || recovered != 1))
+        fail($sformatf("ch%0d made %0d start-ups and %0d recoveries after a core reset, edge %0d",
+                       c, started, recovered, offset));
+    end
+
+    for (int p = 0; p < 4; p++)
+      repeat (8) host_ops[p].push_back(next_op(p));
+    wait_idle(drain_limit(), $sformatf("traffic after the ring reset at edge %0d", offset));
+  endtask
+
+  task automatic run_ring_window();
+    real widths [2] = '{3.0, 35.0};
+    real leads [2] = '{0.25, 0.45};
+    real lead_override;
+    if (!$test$plusargs("watchdog")) watchdog_cycles = 400000;
+    if ($test$plusargs("window_probe")) error_limit = 1000000;
+    timing[TRFC] = 10;
+    build_pool(16, 1, 8);
+    power_up();
+    traffic_kind = TRAFFIC_RANDOM;
+    for (int w = 0; w < 2; w++) begin
+      real lead = leads[w];
+      if ($value$plusargs("window_lead=%f", lead_override)) lead = lead_override;
+      ring_window_case(-4, widths[w], lead);
+      for (int offset = 0; offset <= PORT_EDGE + 10; offset++)
+        ring_window_case(offset, widths[w], lead);
+    end
+    check_ring_fall = 0;
+    if (ring_ready_falls > 0)
+      fail($sformatf("ring_out_ready fell again after rising in %0d ring resets, the first at %s",
+                     ring_ready_falls, ring_ready_first));
+  endtask
+
+  // queue and write-buffer credits
+  // The interface gives no view of them at the top's ports. The bench reads
+  // each channel's link ports through tb/gate/credit_probe.sv, which binds to
+  // this module and drives these wires; sign-off's runs of the bench go
+  // without it, and a credits run without it fails.
+  wire [3:0] link_reset;
+  wire [3:0] link_arrive;
+  wire [3:0] link_write;
+  wire [3:0] link_queue_credit;
+  wire [3:0] link_line_credit;
+  wire [3:0] link_ready;
+
+  bit count_credits = 0;
+  int queue_credits [4] = '{default: 0};
+  int line_credits [4] = '{default: 0};
+  int first_queue_credits [4] = '{default: 0};
+  int first_line_credits [4] = '{default: 0};
+  int arrivals [4] = '{default: 0};
+  int write_arrivals [4] = '{default: 0};
+  bit channel_up [4] = '{default: 0};
+  int held_max [4] = '{default: 0};
+
+  // Counts start again while the channel's own core reset is asserted. Every credit that comes
+  // before the channel's first xb_ready belongs to the batch returned after the reset.
+  always @(posedge core_clk)
+    if (count_credits)
+      for (int c = 0; c < 4; c++) begin
+        if (link_reset[c] !== 1'b0) begin
+          queue_credits[c] = 0;
+          line_credits[c] = 0;
+          arrivals[c] = 0;
+          write_arrivals[c] = 0;
+          channel_up[c] = 0;
+        end else begin
+          if (link_queue_credit[c] === 1'b1) queue_credits[c]++;
+          if (link_line_credit[c] === 1'b1) line_credits[c]++;
+          if (link_arrive[c] === 1'b1) begin
+            arrivals[c]++;
+            if (link_write[c] === 1'b1) write_arrivals[c]++;
+          end
+          if (!channel_up[c] && link_ready[c] === 1'b1) begin
+            channel_up[c] = 1;
+            first_queue_credits[c] = queue_credits[c];
+            first_line_credits[c] = line_credits[c];
+          end
+          if (channel_up[c]) begin
+            int held;
+            held = arrivals[c] - (queue_credits[c] - first_queue_credits[c]);
+            if (held > held_max[c]) held_max[c] = held;
+            if (held > QUEUE_DEPTH)
+              fail($sformatf("ch%0d holds %0d requests, its queue has %0d entries", c, held, QUEUE_DEPTH));
+            if (held < 0) fail($sformatf("ch%0d returned a queue credit for no request", c));
+          end else if (arrivals[c] > 0)
+            fail($sformatf("ch%0d took a request before its xb_ready rose", c));
+        end
+      end
+
+  // the batch after a reset, or once idle, one credit for every request and write since then
+  task automatic check_credits(string what, bit batch);
+    for (int c = 0; c < 4; c++) begin
+      if (batch) begin
+        $display("ch%0d after %s: %0d queue credits and %0d write-buffer credits before xb_ready",
+                 c, what, first_queue_credits[c], first_line_credits[c]);
+        if (!channel_up[c]) fail($sformatf("ch%0d xb_ready not seen after %s", c, what));
+        if (first_queue_credits[c] != QUEUE_DEPTH)
+          fail($sformatf("ch%0d returned %0d queue credits after %s, QUEUE_DEPTH is %0d", c,
+                         first_queue_credits[c], what, QUEUE_DEPTH));
+        if (first_line_credits[c] != WRITE_LINES)
+          fail($sformatf("ch%0d returned %0d write-buffer credits after %s, %0d expected", c,
+                         first_line_credits[c], what, WRITE_LINES));
+        continue;
+      end
+      if (queue_credits[c] != first_queue_credits[c] + arrivals[c])
+        fail($sformatf("ch%0d idle after %s with %0d queue credits for %0d requests", c, what,
+                       queue_credits[c] - first_queue_credits[c], arrivals[c]));
+      if (line_credits[c] != first_line_credits[c] + write_arrivals[c])
+        fail($sformatf("ch%0d idle after %s with %0d write-buffer credits for %0d writes", c, what,
+                       line_credits[c] - first_line_credits[c], write_arrivals[c]));
+    end
+  endtask
+
+  // Every host sends reads and writes to rows of one bank of channel 0, a new row for each
+  // line. Row misses drain at one row per tRC, far slower than the hosts send, so the queue
+  // fills and the port must hold the rest until credits come back.
+  task automatic fill_queue();
+    localparam int LINES = 4;
+    for (int c = 0; c < 4; c++) held_max[c] = 0;
+    commands[0].delete();
+    for (int p = 0; p < 4; p++)
+      for (int i = 0; i < LINES; i++) begin
+        int line = encode(0, 0, 200 + LINES * p + i, p);
+        host_ops[p].push_back(write_op(line, 0, 0));
+        host_ops[p].push_back(read_op(line, 0));
+        host_ops[p].push_back(read_op(encode(0, 0, 300 + LINES * p + i, p), 0));
+      end
+    wait_idle(3 * 4 * LINES * 4 * (timing[TRC] + 2) + 1000, "the queue fill");
+    $display("ch0 held at most %0d requests, QUEUE_DEPTH %0d", held_max[0], QUEUE_DEPTH);
+    if (held_max[0] != QUEUE_DEPTH)
+      fail($sformatf("ch0 held at most %0d requests under the fill, QUEUE_DEPTH is %0d", held_max[0],
+                     QUEUE_DEPTH));
+
+    // rows open in arrival order, so each host's rows open in the order of its requests
+    for (int p = 0; p < 4; p++) begin
+      int last = -1;
+      int opened = 0;
+      foreach (commands[0][i]) begin
+        int row = commands[0][i].address;
+        int slot;
+        if (commands[0][i].kind != CMD_ACT || commands[0][i].bank != 0) continue;
+        if (row >= 200 + LINES * p && row < 200 + LINES * (p + 1)) slot = 2 * (row - 200 - LINES * p);
+        else if (row >= 300 + LINES * p && row < 300 + LINES * (p + 1))
+          slot = 2 * (row - 300 - LINES * p) + 1;
+        else continue;
+        if (slot < last)
+          fail($sformatf("host%0d row %0d opened after a row of a later request", p, row));
+        if (slot > last) begin
+          last = slot;
+          opened++;
+        end
+      end
+      if (opened != 2 * LINES) fail($sformatf("host%0d: %0d of %0d rows opened", p, opened, 2 * LINES));
+    end
+  endtask
+
+  task automatic run_credits();
+    // long row cycles on every bank, so that a queue of row misses drains slowly
+    timing[TRCD] = 8;
+    timing[TRP] = 8;
+    timing[TRAS] = 9;
+    timing[TRC] = 17;
+    log_commands = 1;
+    count_credits = 1;
+    build_pool(16, 2, 4);
+    power_up();
+    if ($isunknown({link_reset, link_arrive, link_write, link_queue_credit, link_line_credit, link_ready}))
+      fail("the credits run needs the link probe of tb/gate/credit_probe.sv");
+    wait_cycles(200);
+    @(negedge core_clk);
+    check_credits("the start-up", 1);
+    check_credits("the start-up", 0);
+
+    traffic_kind = TRAFFIC_RANDOM;
+    set_traffic(1);
+    wait_cycles(1500);
+    stop_traffic("traffic after the start-up");
+    check_credits("traffic after the start-up", 0);
+
+    // a core reset in mid-traffic
+    set_traffic(1);
+    wait_cycles(400);
+    @(negedge core_clk);
+    first_cycle_access(0);
+    assert_core_reset();
+    wait_cycles(5);
+    #(period * 0.5);
+    core_rst_n = 1;
+    recover("a core reset");
+    wait_cycles(200);
+    @(negedge core_clk);
+    check_credits("a core reset", 1);
+    wait_cycles(1000);
+    stop_traffic("traffic after a core reset");
+    check_credits("traffic after a core reset", 0);
+
+    fill_queue();
+    check_credits("the queue fill", 0);
+  endtask
+
   task automatic run_scan();
     build_pool(16, 3, 4);
     power_up();
@@ -1469,11 +1884,16 @@
       "random":     run_random();
       "refresh":    run_refresh();
       "core_reset": run_core_reset();
-      "ring_reset": run_ring_reset();
+      "ring_reset": begin
+        run_ring_reset();
+        run_ring_window();
+      end
       "reconfig":   run_reconfig();
       "mixed":      run_mixed();
       "scan":       run_scan();
       "startup":    run_startup();
+      "ring_window": run_ring_window();
+      "credits":    run_credits();
       default:      fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
--- a/tb/dmc_tb_pkg.sv
+++ b/tb/dmc_tb_pkg.sv
@@ -21,6 +21,8 @@
   localparam int TMRD  = 15;
 
   localparam int CREDITS = 4;
+  localparam int QUEUE_DEPTH = 37;
+  localparam int WRITE_LINES = 32;
   localparam longint NEVER = -64'sd1000000;
 
   // command codes
@@ -283,6 +285,11 @@
   int      window_precharges [4] = '{default: 0};
   int      window_refreshes [4] = '{default: 0};
 
+  // the row of the interface's table for the next ring reset after a core reset, for the
+  // DRAM models: both resets, or a reload that waits and copies reset values
+  bit      near_cold = 0;
+  bit      near_reload = 0;
+
   // core-side CTRL.init of each channel, as the last commit or core reset left it
   bit      core_init [4] = '{default: 0};
   longint  init_rise_label [4] = '{default: NEVER};
--- a/tb/gate/credit_probe.sv
+++ b/tb/gate/credit_probe.sv
@@ -0,0 +1,37 @@
+`timescale 1ns/1ps
+
+// Link probe of the credits run: each channel's link ports, read at the
+// channel instances' own ports, drive the bench's link wires. It binds to
+// dmc_tb, so that the bench itself reaches nothing inside the design.
+module credit_probe (
+  output wire [3:0] link_reset,
+  output wire [3:0] link_arrive,
+  output wire [3:0] link_write,
+  output wire [3:0] link_queue_credit,
+  output wire [3:0] link_line_credit,
+  output wire [3:0] link_ready
+);
+
+  assign link_reset = {dmc_tb.dut.u_ch3.core_rst, dmc_tb.dut.u_ch2.core_rst, dmc_tb.dut.u_ch1.core_rst,
+                       dmc_tb.dut.u_ch0.core_rst};
+  assign link_arrive = {dmc_tb.dut.u_ch3.xb_req_valid, dmc_tb.dut.u_ch2.xb_req_valid,
+                        dmc_tb.dut.u_ch1.xb_req_valid, dmc_tb.dut.u_ch0.xb_req_valid};
+  assign link_write = {dmc_tb.dut.u_ch3.xb_req[31], dmc_tb.dut.u_ch2.xb_req[31], dmc_tb.dut.u_ch1.xb_req[31],
+                       dmc_tb.dut.u_ch0.xb_req[31]};
+  assign link_queue_credit = {dmc_tb.dut.u_ch3.xb_req_credit, dmc_tb.dut.u_ch2.xb_req_credit,
+                              dmc_tb.dut.u_ch1.xb_req_credit, dmc_tb.dut.u_ch0.xb_req_credit};
+  assign link_line_credit = {dmc_tb.dut.u_ch3.xb_wb_credit, dmc_tb.dut.u_ch2.xb_wb_credit,
+                             dmc_tb.dut.u_ch1.xb_wb_credit, dmc_tb.dut.u_ch0.xb_wb_credit};
+  assign link_ready = {dmc_tb.dut.u_ch3.xb_ready, dmc_tb.dut.u_ch2.xb_ready, dmc_tb.dut.u_ch1.xb_ready,
+                       dmc_tb.dut.u_ch0.xb_ready};
+
+endmodule
+
+bind dmc_tb credit_probe probe_links (
+  .link_reset        (link_reset),
+  .link_arrive       (link_arrive),
+  .link_write        (link_write),
+  .link_queue_credit (link_queue_credit),
+  .link_line_credit  (link_line_credit),
+  .link_ready        (link_ready)
+);
