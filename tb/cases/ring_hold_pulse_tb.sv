`timescale 1ns/1ps

// ring hold pulse without a ring-side reset, then a core reset alone
module ring_hold_pulse_tb;

  localparam realtime CORE_HALF = 0.5ns;
  localparam realtime RING_HALF = 5ns;
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [2:0] PORT_NODE = 3'd0;
  localparam logic [2:0] CHANNEL_NODE = 3'd1;
  localparam logic [2:0] EVERY_NODE = 3'd7;
  localparam logic [7:0] INDEX_CTRL = 8'h00;
  localparam logic [7:0] INDEX_T_INIT = 8'h20;
  localparam logic [31:0] PORT_CTRL = 32'd1;
  localparam logic [31:0] CHANNEL_CTRL = 32'd3;
  localparam logic [31:0] T_INIT = 32'd8;
  // W of the recovery with the reset timing values is tRFC, 28 DRAM clocks
  localparam int RECOVER_DESELECT = 28;
  localparam int RECOVER_REFRESHES = 8;
  localparam int READY_LIMIT = 3000;
  localparam int PORT_LIMIT = 20;
  localparam int WORD_LIMIT = 20;
  localparam int QUIET_CYCLES = 300;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic hold_pulse;

  realtime ring_phase = 3.3ns;
  int      cycle;
  int      failures;
  string   label;

  // resets as the top builds them
  logic [1:0] core_sync_q;
  logic       core_delay_q;
  logic       core_head_q;
  logic [1:0] core_stage_q;
  logic [1:0] hold_sync_q;
  logic       hold_delay_q;
  logic       hold_q;
  logic [1:0] channel_core_q;
  logic [1:0] channel_cold_q;
  logic [1:0] ring_sync_q;
  logic       ring_delay_q;
  logic       ring_head_q;
  logic [1:0] ring_stage_q;
  logic       port_core_rst;
  logic       port_ring_rst;
  logic       channel_core_rst;
  logic       channel_cold_rst;
  logic       channel_ring_rst;
  logic       ring_hold;

  // ring
  logic        ring_in_valid;
  logic [47:0] ring_in_data;
  logic        port_ring_valid;
  logic [47:0] port_ring_data;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  // link, port side and channel side of the stations
  logic         port_req_valid;
  logic [33:0]  port_req;
  logic         port_wdata_valid;
  logic [127:0] port_wdata;
  logic         port_rsp_credit;
  logic         port_rsp_valid;
  logic [127:0] port_rsp_data;
  logic [7:0]   port_rsp_tag;
  logic [1:0]   port_rsp_beat;
  logic [1:0]   port_rsp_port;
  logic         port_req_credit;
  logic         port_wb_credit;
  logic         port_xb_ready;
  logic         channel_req_valid;
  logic [33:0]  channel_req;
  logic         channel_wdata_valid;
  logic [127:0] channel_wdata;
  logic         channel_rsp_credit;
  logic         channel_rsp_valid;
  logic [127:0] channel_rsp_data;
  logic [7:0]   channel_rsp_tag;
  logic [1:0]   channel_rsp_beat;
  logic [1:0]   channel_rsp_port;
  logic         channel_req_credit;
  logic         channel_wb_credit;
  logic         xb_ready;

  logic [3:0]   host_ready;

  // PHY
  logic [1:0]   phy_phase;
  logic         phy_cke;
  logic         phy_cs_n;
  logic         phy_ras_n;
  logic         phy_cas_n;
  logic         phy_we_n;
  logic [1:0]   phy_ba;
  logic [13:0]  phy_addr;
  logic [127:0] phy_wrdata;
  logic         phy_wrdata_en;
  logic         phy_rddata_en;

  // clocks
  initial begin
    void'($value$plusargs("ring_phase=%f", ring_phase));
    core_clk = 1'b0;
    forever #CORE_HALF core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #ring_phase;
    forever begin
      ring_clk = 1'b1;
      #RING_HALF;
      ring_clk = 1'b0;
      #RING_HALF;
    end
  end

  always @(posedge core_clk) cycle++;

  // core reset, ring hold and cold reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_sync_q <= 2'b11;
    end else begin
      core_sync_q <= {core_sync_q[0], 1'b0};
    end
  end

  always_ff @(posedge core_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hold_sync_q <= 2'b11;
    end else begin
      hold_sync_q <= {hold_sync_q[0], 1'b0};
    end
  end

  always_ff @(posedge core_clk) begin
    core_delay_q <= core_sync_q[1];
    core_head_q <= core_delay_q;
    core_stage_q <= {core_stage_q[0], core_head_q};
    port_core_rst <= core_head_q || core_stage_q[0] || core_stage_q[1];
    hold_delay_q <= hold_sync_q[1];
    hold_q <= hold_delay_q;
    channel_core_q <= {channel_core_q[0], core_head_q};
    channel_cold_q <= {channel_cold_q[0], core_head_q && hold_q};
  end

  assign channel_core_rst = channel_core_q[1];
  assign channel_cold_rst = channel_cold_q[1];

  // A pulse that only the core side's synchronizer catches is driven onto
  // ring_hold directly, because a zero-delay pulse on ring_rst_n always
  // reaches the ring-side synchronizer as well.
  assign ring_hold = hold_q || hold_pulse;

  // ring reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_sync_q <= 2'b11;
    end else begin
      ring_sync_q <= {ring_sync_q[0], 1'b0};
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_delay_q <= ring_sync_q[1];
    ring_head_q <= ring_delay_q;
    ring_stage_q <= {ring_stage_q[0], ring_head_q};
    port_ring_rst <= ring_head_q || ring_stage_q[0] || ring_stage_q[1];
  end

  assign channel_ring_rst = ring_stage_q[1];

  // one station each way on the link
  always_ff @(posedge core_clk) begin
    channel_req_valid <= port_req_valid;
    channel_req <= port_req;
    channel_wdata_valid <= port_wdata_valid;
    channel_wdata <= port_wdata;
    channel_rsp_credit <= port_rsp_credit;
    port_rsp_valid <= channel_rsp_valid;
    port_rsp_data <= channel_rsp_data;
    port_rsp_tag <= channel_rsp_tag;
    port_rsp_beat <= channel_rsp_beat;
    port_rsp_port <= channel_rsp_port;
    port_req_credit <= channel_req_credit;
    port_wb_credit <= channel_wb_credit;
    port_xb_ready <= xb_ready;
  end

  // The other three links stand for channels that are ready with this one.
  dmc_port u_port (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst          (port_core_rst),
    .ring_rst          (port_ring_rst),
    .ring_hold         (ring_hold),
    .scan_en           (1'b0),
    .scan_in           (7'b0000000),
    .scan_out          (),
    .host0_ready       (host_ready[0]),
    .host0_req_credit  (),
    .host0_req_valid   (1'b0),
    .host0_req         (64'd0),
    .host0_wdata_valid (1'b0),
    .host0_wdata       (128'd0),
    .host0_rsp_valid   (),
    .host0_rsp_tag     (),
    .host0_rsp_beat    (),
    .host0_rsp_data    (),
    .host1_ready       (host_ready[1]),
    .host1_req_credit  (),
    .host1_req_valid   (1'b0),
    .host1_req         (64'd0),
    .host1_wdata_valid (1'b0),
    .host1_wdata       (128'd0),
    .host1_rsp_valid   (),
    .host1_rsp_tag     (),
    .host1_rsp_beat    (),
    .host1_rsp_data    (),
    .host2_ready       (host_ready[2]),
    .host2_req_credit  (),
    .host2_req_valid   (1'b0),
    .host2_req         (64'd0),
    .host2_wdata_valid (1'b0),
    .host2_wdata       (128'd0),
    .host2_rsp_valid   (),
    .host2_rsp_tag     (),
    .host2_rsp_beat    (),
    .host2_rsp_data    (),
    .host3_ready       (host_ready[3]),
    .host3_req_credit  (),
    .host3_req_valid   (1'b0),
    .host3_req         (64'd0),
    .host3_wdata_valid (1'b0),
    .host3_wdata       (128'd0),
    .host3_rsp_valid   (),
    .host3_rsp_tag     (),
    .host3_rsp_beat    (),
    .host3_rsp_data    (),
    .xb0_req_valid     (port_req_valid),
    .xb0_req           (port_req),
    .xb0_wdata_valid   (port_wdata_valid),
    .xb0_wdata         (port_wdata),
    .xb0_rsp_credit    (port_rsp_credit),
    .xb0_rsp_valid     (port_rsp_valid),
    .xb0_rsp_data      (port_rsp_data),
    .xb0_rsp_tag       (port_rsp_tag),
    .xb0_rsp_beat      (port_rsp_beat),
    .xb0_rsp_port      (port_rsp_port),
    .xb0_req_credit    (port_req_credit),
    .xb0_wb_credit     (port_wb_credit),
    .xb0_ready         (port_xb_ready),
    .xb1_req_valid     (),
    .xb1_req           (),
    .xb1_wdata_valid   (),
    .xb1_wdata         (),
    .xb1_rsp_credit    (),
    .xb1_rsp_valid     (1'b0),
    .xb1_rsp_data      (128'd0),
    .xb1_rsp_tag       (8'd0),
    .xb1_rsp_beat      (2'd0),
    .xb1_rsp_port      (2'd0),
    .xb1_req_credit    (1'b0),
    .xb1_wb_credit     (1'b0),
    .xb1_ready         (port_xb_ready),
    .xb2_req_valid     (),
    .xb2_req           (),
    .xb2_wdata_valid   (),
    .xb2_wdata         (),
    .xb2_rsp_credit    (),
    .xb2_rsp_valid     (1'b0),
    .xb2_rsp_data      (128'd0),
    .xb2_rsp_tag       (8'd0),
    .xb2_rsp_beat      (2'd0),
    .xb2_rsp_port      (2'd0),
    .xb2_req_credit    (1'b0),
    .xb2_wb_credit     (1'b0),
    .xb2_ready         (port_xb_ready),
    .xb3_req_valid     (),
    .xb3_req           (),
    .xb3_wdata_valid   (),
    .xb3_wdata         (),
    .xb3_rsp_credit    (),
    .xb3_rsp_valid     (1'b0),
    .xb3_rsp_data      (128'd0),
    .xb3_rsp_tag       (8'd0),
    .xb3_rsp_beat      (2'd0),
    .xb3_rsp_port      (2'd0),
    .xb3_req_credit    (1'b0),
    .xb3_wb_credit     (1'b0),
    .xb3_ready         (port_xb_ready),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (port_ring_valid),
    .ring_out_data     (port_ring_data)
  );

  dmc_channel u_channel (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst         (channel_core_rst),
    .cold_rst         (channel_cold_rst),
    .ring_rst         (channel_ring_rst),
    .ring_hold        (ring_hold),
    .node_id          (CHANNEL_NODE),
    .scan_en          (1'b0),
    .scan_in          (3'b000),
    .scan_out         (),
    .xb_req_valid     (channel_req_valid),
    .xb_req           (channel_req),
    .xb_wdata_valid   (channel_wdata_valid),
    .xb_wdata         (channel_wdata),
    .xb_rsp_credit    (channel_rsp_credit),
    .xb_rsp_valid     (channel_rsp_valid),
    .xb_rsp_data      (channel_rsp_data),
    .xb_rsp_tag       (channel_rsp_tag),
    .xb_rsp_beat      (channel_rsp_beat),
    .xb_rsp_port      (channel_rsp_port),
    .xb_req_credit    (channel_req_credit),
    .xb_wb_credit     (channel_wb_credit),
    .xb_ready         (xb_ready),
    .ring_in_valid    (port_ring_valid),
    .ring_in_data     (port_ring_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .phy_phase        (phy_phase),
    .phy_cke          (phy_cke),
    .phy_cs_n         (phy_cs_n),
    .phy_ras_n        (phy_ras_n),
    .phy_cas_n        (phy_cas_n),
    .phy_we_n         (phy_we_n),
    .phy_ba           (phy_ba),
    .phy_addr         (phy_addr),
    .phy_wrdata       (phy_wrdata),
    .phy_wrdata_en    (phy_wrdata_en),
    .phy_rddata_en    (phy_rddata_en),
    .phy_rddata       (128'd0),
    .phy_rddata_valid (1'b0)
  );

  task automatic fail(string what);
    $display("FAIL %0t %s: %s", $time, label, what);
    failures++;
  endtask

  // ring words out of the channel
  int words_out;
  int words_not_done;
  int commits_out;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      words_out++;
      if (ring_out_data[45] !== 1'b1) words_not_done++;
      if (ring_out_data[44:43] == OP_COMMIT) commits_out++;
    end
  end

  task automatic ring_word(logic [1:0] operation, logic [2:0] node, logic [7:0] index, logic [31:0] data);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {3'b000, operation, node, index, data};
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
  endtask

  // waits until every word sent since the mark has come out, done set
  task automatic ring_drain(int sent, int mark);
    int waited;
    waited = 0;
    while (words_out < mark + sent && waited < WORD_LIMIT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (words_out != mark + sent)
      fail($sformatf("%0d of %0d ring words came out", words_out - mark, sent));
    else if (words_not_done != 0)
      fail($sformatf("%0d ring words came out without done", words_not_done));
  endtask

  task automatic ring_program(bit commit);
    int mark;
    int sent;
    mark = words_out;
    words_not_done = 0;
    ring_word(OP_WRITE, PORT_NODE, INDEX_CTRL, PORT_CTRL);
    ring_word(OP_WRITE, CHANNEL_NODE, INDEX_T_INIT, T_INIT);
    ring_word(OP_WRITE, CHANNEL_NODE, INDEX_CTRL, CHANNEL_CTRL);
    sent = 3;
    if (commit) begin
      ring_word(OP_COMMIT, EVERY_NODE, 8'h00, 32'd0);
      sent++;
    end
    ring_drain(sent, mark);
  endtask

  // commands on the PHY, one per DRAM clock
  bit      watch;
  int      watch_start;
  string   commands[$];
  string   names;
  int      prea_cycle;
  int      refresh_count;
  int      cke_low_count;

  function automatic string command_name();
    case ({phy_ras_n, phy_cas_n, phy_we_n})
      3'b011:  return "ACT";
      3'b101:  return "RD";
      3'b100:  return "WR";
      3'b010:  return phy_addr[10] ? "PREA" : "PRE";
      3'b001:  return "REF";
      3'b000:  return "MRS";
      3'b111:  return "NOP";
      default: return "?";
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (watch && phy_phase == 2'd0 && phy_cs_n === 1'b0) begin
      string name;
      name = command_name();
      if (name != "NOP") begin
        commands.push_back($sformatf("%s@%0d", name, cycle - watch_start));
        names = (names == "") ? name : {names, " ", name};
        if (phy_cke !== 1'b1) cke_low_count++;
        if (name == "PREA" && prea_cycle < 0) prea_cycle = cycle - watch_start;
        else if (name == "REF") refresh_count++;
      end
    end
  end

  function automatic string command_list();
    string list;
    list = "";
    foreach (commands[i]) list = {list, (i == 0) ? "" : " ", commands[i]};
    return (list == "") ? "none" : list;
  endfunction

  task automatic watch_begin();
    commands.delete();
    names = "";
    prea_cycle = -1;
    refresh_count = 0;
    cke_low_count = 0;
    watch_start = cycle;
    watch = 1'b1;
  endtask

  // ready of the channel and of the port partition
  task automatic wait_ready(output int waited);
    waited = 0;
    while (xb_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic check_port_ready();
    int waited;
    waited = 0;
    while (host_ready !== 4'b1111 && waited < PORT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (host_ready !== 4'b1111)
      fail($sformatf("port partition's host ready %b, %0d cycles after xb_ready", host_ready, PORT_LIMIT));
    else
      $display("%s: port partition's host ready high %0d cycles after xb_ready", label, waited);
  endtask

  // ready must stay high through a ring reset alone
  bit ready_watch;
  bit ready_lost;

  always @(posedge core_clk) begin
    if (ready_watch && !ready_lost && (xb_ready !== 1'b1 || host_ready !== 4'b1111)) begin
      ready_lost = 1'b1;
      fail($sformatf("ready fell without a core reset (xb_ready %b, host ready %b)", xb_ready, host_ready));
    end
  end

  // bring-up: both resets, programming, start-up
  task automatic bring_up();
    int waited;
    label = "bring-up";
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100ns;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);

    watch_begin();
    ring_program(1'b1);
    wait_ready(waited);
    watch = 1'b0;
    if (xb_ready !== 1'b1) begin
      fail($sformatf("xb_ready low %0d cycles after the start-up commit, commands %s", READY_LIMIT, command_list()));
    end else begin
      if (names != "PREA REF REF MRS")
        fail($sformatf("start-up commands %s, expected PREA, two REF and MRS", command_list()));
      $display("%s: start-up commands %s, xb_ready high", label, command_list());
      check_port_ready();
    end
  endtask

  // core reset alone, then the reload and recovery
  task automatic core_reset_check();
    int waited;
    string expected;
    expected = "PREA";
    repeat (RECOVER_REFRESHES) expected = {expected, " REF"};
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    while (channel_core_rst !== 1'b1) @(posedge core_clk);
    while (channel_core_rst !== 1'b0) @(posedge core_clk);
    if (xb_ready !== 1'b0 || host_ready !== 4'b0000)
      fail($sformatf("ready high in the core reset (xb_ready %b, host ready %b)", xb_ready, host_ready));

    watch_begin();
    wait_ready(waited);
    watch = 1'b0;
    if (xb_ready !== 1'b1) begin
      fail($sformatf({"no recovery after the core reset: xb_ready low %0d cycles after the release, ",
                      "commands %s, host ready %b"}, READY_LIMIT, command_list(), host_ready));
      return;
    end
    if (names != expected)
      fail($sformatf("recovery commands %s, expected PREA and %0d REF", command_list(), RECOVER_REFRESHES));
    if (prea_cycle >= 0 && prea_cycle < 4 * RECOVER_DESELECT)
      fail($sformatf("PREA %0d cycles after the release, before W of %0d DRAM clocks", prea_cycle,
                     RECOVER_DESELECT));
    if (cke_low_count != 0)
      fail($sformatf("cke low at %0d recovery commands", cke_low_count));
    $display("%s: recovery PREA at %0d and %0d REF with cke high, xb_ready high %0d cycles after the release",
             label, prea_cycle, refresh_count, waited);
    check_port_ready();
  endtask

  task automatic check_ready_now(output bit ready);
    ready = xb_ready === 1'b1 && host_ready === 4'b1111;
    if (!ready)
      fail($sformatf("not ready at the start (xb_ready %b, host ready %b), case skipped", xb_ready, host_ready));
  endtask

  // ring reset as the top gives it: ring_hold first, then the ring side
  task automatic ring_reset_case();
    bit ready;
    label = "ring reset";
    check_ready_now(ready);
    if (!ready) return;
    ready_lost = 1'b0;
    ready_watch = 1'b1;
    @(negedge core_clk);
    ring_rst_n = 1'b0;
    #35ns;
    ring_rst_n = 1'b1;
    while (channel_ring_rst !== 1'b1) @(posedge ring_clk);
    while (channel_ring_rst !== 1'b0 || port_ring_rst !== 1'b0) @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
    ring_program(1'b0);
    repeat (QUIET_CYCLES) @(posedge core_clk);
    ready_watch = 1'b0;
    if (!ready_lost) $display("%s: ready held through the ring reset and the rewrite", label);
    core_reset_check();
  endtask

  // ring_hold alone for a few core cycles, ring_rst never asserted
  task automatic hold_pulse_case(int width);
    bit ready;
    label = $sformatf("hold pulse %0d", width);
    check_ready_now(ready);
    if (!ready) return;
    ready_lost = 1'b0;
    ready_watch = 1'b1;
    @(posedge core_clk);
    hold_pulse <= 1'b1;
    repeat (width) @(posedge core_clk);
    hold_pulse <= 1'b0;
    repeat (QUIET_CYCLES) @(posedge core_clk);
    ready_watch = 1'b0;
    if (!ready_lost) $display("%s: ready held for %0d cycles after the pulse", label, QUIET_CYCLES);
    core_reset_check();
  endtask

  initial begin
    failures = 0;
    hold_pulse = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    watch = 1'b0;
    ready_watch = 1'b0;
    $timeformat(-9, 1, " ns", 0);
    $display("ring_clk phase %0.3f ns", ring_phase);

    bring_up();
    ring_reset_case();
    for (int width = 2; width <= 4; width++) hold_pulse_case(width);

    if (failures == 0) $display("CASE PASS");
    else $display("CASE FAIL (%0d)", failures);
    $finish;
  end

endmodule
