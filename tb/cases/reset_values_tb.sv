`timescale 1ns/1ps

// Reset values at the ports of dmc_top. After both resets the bench reads every index of
// every node back through the ring and compares it with the interface's register tables.
// It then commits CTRL.enable and CTRL.init alone, so that the channels run at the reset
// values, and on every channel a read burst followed by a write burst to the open row
// shows tRTW at the PHY: no WR comes sooner than tRTW after a RD, and the first WR after
// the burst's last RD comes at exactly tRTW, the first DRAM clock that tRTW allows (see
// the interface, Scheduling, Column commands).
module reset_values_tb;

  localparam realtime CORE_PERIOD = 1.176ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime RESET_HOLD = 100ns;
  localparam int STARTUP_LIMIT = 200000;
  localparam int TRAFFIC_LIMIT = 4000;
  localparam int WATCHDOG = 260000;

  // the interface, Timing parameters: reset values of RL, WL, tRCD, tRP, tRAS, tRC, tWR,
  // tRTP, tRRD, tWTR, tRTW, tCCD, tRFC, tREFI, tXP and tMRD, at indexes 0x10 to 0x1f
  localparam int TIMING_RESET [16] = '{3, 1, 4, 4, 9, 13, 4, 2, 3, 4, 7, 4, 28, 828, 3, 2};
  localparam string TIMING_NAME [16] = '{"RL", "WL", "tRCD", "tRP", "tRAS", "tRC", "tWR", "tRTP",
                                         "tRRD", "tWTR", "tRTW", "tCCD", "tRFC", "tREFI", "tXP", "tMRD"};
  localparam int RL = TIMING_RESET[0];
  localparam int WL = TIMING_RESET[1];
  localparam int T_RTW = TIMING_RESET[10];

  // reads, then writes, to one open row of each channel
  localparam int BURST_READS = 2;
  localparam int BURST_WRITES = 2;

  `include "dmc_ports.svh"

  dmc_top dut (.*);

  int           edge_count;
  int           failures;
  int           credits [4];

  // ring words in the order sent, and the answers due
  logic [47:0]  ring_sent [$];
  logic [31:0]  ring_due [$];
  string        ring_what [$];
  int           ring_checked;
  int           ring_wrong;

  // PHY
  int           dclk [4];
  int           last_rd [4];
  int           rd_count [4];
  int           wr_count [4];
  int           turnarounds [4];
  int           burst_last_rd [4];
  int           burst_first_wr [4];
  bit           burst_armed [4];
  logic [127:0] schedule [4][int];
  int           write_due [4][int];
  logic [127:0] rddata [4];
  logic         rddata_valid [4];
  int           open_row [4][4];

  // host reads
  bit           waiting [4][256];
  logic [127:0] expected [4][256][4];
  int           beats_got [4][256];

  task automatic fail(string message);
    $display("FAIL %0t ps %s", $time, message);
    failures++;
  endtask

  // the interface, Registers: reset value of a node's index; node 7 reads as the last node
  function automatic logic [31:0] reset_value(int node, int index);
    if (node == 0) begin
      return 32'd0;
    end
    if (index >= 'h10 && index <= 'h1f) begin
      return 32'(TIMING_RESET[index - 'h10]);
    end
    case (index)
      'h00: return 32'd0;
      'h01: return 32'd8;
      'h02: return 32'd16;
      'h03: return 32'd7;
      'h20: return 32'd42500;
      'h21: return 32'h0032;
      default: return 32'd0;
    endcase
  endfunction

  function automatic string register_name(int node, int index);
    if (node != 0 && index >= 'h10 && index <= 'h1f) return TIMING_NAME[index - 'h10];
    case (index)
      'h00: return "CTRL";
      'h01: return node == 0 ? "unused" : "BATCH";
      'h02: return node == 0 ? "unused" : "PD_IDLE";
      'h03: return node == 0 ? "CH_SHIFT" : "BANK_SHIFT";
      'h20: return node == 0 ? "unused" : "T_INIT";
      'h21: return node == 0 ? "unused" : "MODE";
      default: return "unused";
    endcase
  endfunction

  // line = {row, bank, column, channel} at CH_SHIFT 0 and BANK_SHIFT 7
  function automatic int line_of(int channel, int bank, int row, int column);
    return (row << 11) | (bank << 9) | (column << 2) | channel;
  endfunction

  function automatic logic [127:0] dram_word(int channel, int bank, int row, int word);
    return {8'hd0, 8'(channel), 8'(bank), 16'(row), 16'(word), 8'h00, 64'h0123_4567_89ab_cdef};
  endfunction

  function automatic logic [127:0] host_word(int host, int line, int beat);
    return {8'h7e, 8'(host), 32'(line), 8'(beat), 8'h00, 64'hfedc_ba98_7654_3210};
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // ring: words are presented at the falling edge and leave ring_out in the order sent
  task automatic ring_word(logic [1:0] operation, logic [2:0] node, logic [7:0] index, logic [31:0] data,
                           logic [31:0] due, string what);
    @(negedge ring_clk);
    if (ring_out_ready !== 1'b1) begin
      fail($sformatf("ring_out_ready is %b when %s is presented", ring_out_ready, what));
    end
    ring_in_valid = 1'b1;
    ring_in_data = {2'b00, 1'b0, operation, node, index, data};
    ring_sent.push_back(ring_in_data);
    ring_due.push_back(due);
    ring_what.push_back(what);
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_sent.size() == 0) begin
        fail($sformatf("ring_out carries %012h with no word in the ring", ring_out_data));
      end else begin
        logic [47:0] sent;
        logic [31:0] due;
        string what;
        logic [47:0] answer;
        sent = ring_sent.pop_front();
        due = ring_due.pop_front();
        what = ring_what.pop_front();
        answer = {sent[47:46], 1'b1, sent[44:32], sent[44:43] == 2'd1 ? due : sent[31:0]};
        ring_checked++;
        if (ring_out_data !== answer) begin
          ring_wrong++;
          fail($sformatf("%s came back as %012h, expected %012h (data %0d, the interface gives %0d)",
                         what, ring_out_data, answer, ring_out_data[31:0], due));
        end
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid is %b", ring_out_valid));
    end
  end

  // PHY of each channel: one DRAM clock per phase 0, reads answered at RL
  function automatic logic [1:0] phase_of(int c);
    case (c)
      0: return ch0_phy_phase;
      1: return ch1_phy_phase;
      2: return ch2_phy_phase;
      default: return ch3_phy_phase;
    endcase
  endfunction

  function automatic logic [24:0] command_of(int c);
    // {cs_n, ras_n, cas_n, we_n, wrdata_en, ba, addr, cke, rddata_en}
    case (c)
      0: return {ch0_phy_cs_n, ch0_phy_ras_n, ch0_phy_cas_n, ch0_phy_we_n, ch0_phy_wrdata_en, ch0_phy_ba,
                 ch0_phy_addr, ch0_phy_cke, ch0_phy_rddata_en, 2'b00};
      1: return {ch1_phy_cs_n, ch1_phy_ras_n, ch1_phy_cas_n, ch1_phy_we_n, ch1_phy_wrdata_en, ch1_phy_ba,
                 ch1_phy_addr, ch1_phy_cke, ch1_phy_rddata_en, 2'b00};
      2: return {ch2_phy_cs_n, ch2_phy_ras_n, ch2_phy_cas_n, ch2_phy_we_n, ch2_phy_wrdata_en, ch2_phy_ba,
                 ch2_phy_addr, ch2_phy_cke, ch2_phy_rddata_en, 2'b00};
      default: return {ch3_phy_cs_n, ch3_phy_ras_n, ch3_phy_cas_n, ch3_phy_we_n, ch3_phy_wrdata_en, ch3_phy_ba,
                       ch3_phy_addr, ch3_phy_cke, ch3_phy_rddata_en, 2'b00};
    endcase
  endfunction

  task automatic dram_clock(int c);
    logic [24:0] bus = command_of(c);
    logic        cs_n = bus[24];
    logic [2:0]  code = bus[23:21];
    logic        wrdata_en = bus[20];
    logic [1:0]  ba = bus[19:18];
    logic [13:0] addr = bus[17:4];
    dclk[c]++;
    if (write_due[c].exists(dclk[c])) begin
      if (wrdata_en !== 1'b1) fail($sformatf("ch%0d DRAM clock %0d: wrdata_en low with a write beat due", c, dclk[c]));
      write_due[c].delete(dclk[c]);
    end else if (wrdata_en === 1'b1) begin
      fail($sformatf("ch%0d DRAM clock %0d: wrdata_en high with no write beat due", c, dclk[c]));
    end
    if (cs_n !== 1'b0) return;
    case (code)
      3'b011: open_row[c][ba] = addr;
      3'b101: begin
        last_rd[c] = dclk[c];
        rd_count[c]++;
        for (int k = 0; k < 4; k++) begin
          // beat k in DRAM clock n + RL + k, in phase k of it
          schedule[c][edge_count + 4 * (RL + k) + k + 1] = dram_word(c, ba, open_row[c][ba], addr[8:0] + k);
        end
        if (burst_armed[c] && burst_first_wr[c] < 0) burst_last_rd[c] = dclk[c];
      end
      3'b100: begin
        wr_count[c]++;
        for (int k = 0; k < 4; k++) write_due[c][dclk[c] + WL + k] = 1;
        if (last_rd[c] > 0) begin
          if (dclk[c] - last_rd[c] < T_RTW) begin
            fail($sformatf("ch%0d DRAM clock %0d: WR %0d DRAM clocks after the RD at %0d, tRTW at reset is %0d",
                           c, dclk[c], dclk[c] - last_rd[c], last_rd[c], T_RTW));
          end
          if (dclk[c] - last_rd[c] <= T_RTW + 4) turnarounds[c]++;
        end
        if (burst_armed[c] && burst_first_wr[c] < 0 && burst_last_rd[c] > 0) burst_first_wr[c] = dclk[c];
      end
      default: begin
      end
    endcase
  endtask

  always @(negedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (phase_of(c) === 2'd0) dram_clock(c);
      if (schedule[c].exists(edge_count + 1)) begin
        rddata_valid[c] = 1'b1;
        rddata[c] = schedule[c][edge_count + 1];
        schedule[c].delete(edge_count + 1);
      end else begin
        rddata_valid[c] = 1'b0;
        rddata[c] = {8{16'hdead}};
      end
    end
  end

  always @* begin
    ch0_phy_rddata = rddata[0];
    ch0_phy_rddata_valid = rddata_valid[0];
    ch1_phy_rddata = rddata[1];
    ch1_phy_rddata_valid = rddata_valid[1];
    ch2_phy_rddata = rddata[2];
    ch2_phy_rddata_valid = rddata_valid[2];
    ch3_phy_rddata = rddata[3];
    ch3_phy_rddata_valid = rddata_valid[3];
  end

  // host ports
  function automatic logic ready_of(int host);
    case (host)
      0: return host0_ready;
      1: return host1_ready;
      2: return host2_ready;
      default: return host3_ready;
    endcase
  endfunction

  task automatic drive_host(int host, logic req_valid, logic [63:0] req, logic wdata_valid, logic [127:0] wdata);
    case (host)
      0: begin
        host0_req_valid = req_valid;
        host0_req = req;
        host0_wdata_valid = wdata_valid;
        host0_wdata = wdata;
      end
      1: begin
        host1_req_valid = req_valid;
        host1_req = req;
        host1_wdata_valid = wdata_valid;
        host1_wdata = wdata;
      end
      2: begin
        host2_req_valid = req_valid;
        host2_req = req;
        host2_wdata_valid = wdata_valid;
        host2_wdata = wdata;
      end
      default: begin
        host3_req_valid = req_valid;
        host3_req = req;
        host3_wdata_valid = wdata_valid;
        host3_wdata = wdata;
      end
    endcase
  endtask

  task automatic take_response(int host, logic valid, logic credit, logic [7:0] tag, logic [1:0] beat, logic [127:0] data);
    if (credit === 1'b1) credits[host]++;
    if (valid !== 1'b1) return;
    if ($isunknown({tag, beat}) || !waiting[host][tag] || beats_got[host][tag] >= 4) begin
      fail($sformatf("host%0d response beat %b for tag %b, which no outstanding read has", host, beat, tag));
    end else begin
      int k = beats_got[host][tag];
      if (beat != k || data !== expected[host][tag][k]) begin
        fail($sformatf("host%0d tag 0x%02x beat %0d (%0d due) carries %h, expected %h", host, tag, beat, k, data,
                       expected[host][tag][k]));
      end
      beats_got[host][tag]++;
      if (beats_got[host][tag] == 4) waiting[host][tag] = 1'b0;
    end
  endtask

  always @(negedge core_clk) begin
    take_response(0, host0_rsp_valid, host0_req_credit, host0_rsp_tag, host0_rsp_beat, host0_rsp_data);
    take_response(1, host1_rsp_valid, host1_req_credit, host1_rsp_tag, host1_rsp_beat, host1_rsp_data);
    take_response(2, host2_rsp_valid, host2_req_credit, host2_rsp_tag, host2_rsp_beat, host2_rsp_data);
    take_response(3, host3_rsp_valid, host3_req_credit, host3_rsp_tag, host3_rsp_beat, host3_rsp_data);
  end

  // one request, and for a write its four beats in the following cycles
  task automatic host_request(int host, int line, bit write, int tag);
    int channel = line & 3;
    int local_line = line >> 2;
    while (!(ready_of(host) === 1'b1 && credits[host] > 0)) @(negedge core_clk);
    credits[host]--;
    if (!write) begin
      for (int k = 0; k < 4; k++) begin
        expected[host][tag][k] = dram_word(channel, (local_line >> 7) & 3, local_line >> 9, ((local_line & 127) << 2) + k);
      end
      beats_got[host][tag] = 0;
      waiting[host][tag] = 1'b1;
    end
    drive_host(host, 1'b1, {23'd0, write, 8'(tag), 7'd0, 25'(line)}, write, write ? host_word(host, line, 0) : '0);
    @(negedge core_clk);
    drive_host(host, 1'b0, '0, 1'b0, '0);
    if (write) begin
      for (int k = 1; k < 4; k++) begin
        drive_host(host, 1'b0, '0, 1'b1, host_word(host, line, k));
        @(negedge core_clk);
      end
      drive_host(host, 1'b0, '0, 1'b0, '0);
    end
  endtask

  function automatic bit host_done(int host);
    for (int tag = 0; tag < 256; tag++) if (waiting[host][tag]) return 1'b0;
    return credits[host] == 4;
  endfunction

  task automatic wait_host_done(int host, string what);
    int cycles = 0;
    while (!host_done(host) && cycles < TRAFFIC_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!host_done(host)) begin
      fail($sformatf("host%0d has reads outstanding or %0d of 4 credits %0d cycles after %s", host, credits[host],
                     TRAFFIC_LIMIT, what));
    end
  endtask

  // host h to channel h, bank h, row 5: a read that opens the row and leaves the channel in
  // the read direction, then a burst of reads followed by a burst of writes to the open row
  task automatic host_traffic(int host);
    int c = host;
    host_request(host, line_of(c, host, 5, 0), 1'b0, 0);
    wait_host_done(host, "the read that opens the row");
    burst_armed[c] = 1'b1;
    for (int i = 0; i < BURST_READS; i++) host_request(host, line_of(c, host, 5, 1 + i), 1'b0, 1 + i);
    for (int i = 0; i < BURST_WRITES; i++) host_request(host, line_of(c, host, 5, 8 + i), 1'b1, 8 + i);
    wait_host_done(host, "the read and write bursts");
  endtask

  initial begin
    #(WATCHDOG * CORE_PERIOD);
    $display("FAIL %0t ps watchdog after %0d core cycles", $time, WATCHDOG);
    $display("CASE FAIL");
    $finish;
  end

  initial begin
    int cycles;
    static int nodes [6] = '{0, 1, 2, 3, 4, 7};

    for (int c = 0; c < 4; c++) begin
      last_rd[c] = -1000;
      burst_last_rd[c] = -1;
      burst_first_wr[c] = -1;
    end
    for (int host = 0; host < 4; host++) drive_host(host, 1'b0, '0, 1'b0, '0);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #RESET_HOLD;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // every index of every node, read back after both resets
    cycles = 0;
    while (ring_out_ready !== 1'b1 && cycles < 1000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (ring_out_ready !== 1'b1) fail("ring_out_ready low 1000 core cycles after both resets");
    foreach (nodes[n]) begin
      for (int index = 0; index < 256; index++) begin
        ring_word(2'd1, 3'(nodes[n]), 8'(index), 32'hffff_ffff, reset_value(nodes[n], index),
                  $sformatf("read of node %0d index 0x%02x (%s)", nodes[n], index, register_name(nodes[n], index)));
      end
    end
    ring_idle();
    cycles = 0;
    while (ring_sent.size() > 0 && cycles < 1000) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (ring_sent.size() > 0) fail($sformatf("%0d ring words never came out of ring_out", ring_sent.size()));
    $display("read-back: %0d words of nodes 0 to 4 and 7 checked against the reset values, %0d wrong",
             ring_checked, ring_wrong);

    // start-up at the reset values: CTRL.enable and CTRL.init in every node, and a commit
    ring_word(2'd0, 3'd7, 8'h00, 32'h3, 32'h3, "write of CTRL = 3 in every node");
    ring_word(2'd2, 3'd7, 8'h00, 32'h0, 32'h0, "commit");
    ring_idle();
    cycles = 0;
    while (!(host0_ready === 1'b1 && host1_ready === 1'b1 && host2_ready === 1'b1 && host3_ready === 1'b1)
           && cycles < STARTUP_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles >= STARTUP_LIMIT) begin
      fail($sformatf("hostN_ready low %0d core cycles after the start-up commit", STARTUP_LIMIT));
      $display("CASE FAIL");
      $finish;
    end
    credits = '{4, 4, 4, 4};
    $display("start-up at the reset values: every hostN_ready high %0d core cycles after the commit", cycles);
    repeat (20) @(negedge core_clk);

    fork
      host_traffic(0);
      host_traffic(1);
      host_traffic(2);
      host_traffic(3);
    join
    // a write's credit can come back before its WR is on the PHY
    cycles = 0;
    while (!(wr_count[0] == BURST_WRITES && wr_count[1] == BURST_WRITES && wr_count[2] == BURST_WRITES
             && wr_count[3] == BURST_WRITES) && cycles < TRAFFIC_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    repeat (4 * (WL + 4)) @(negedge core_clk);

    for (int c = 0; c < 4; c++) begin
      if (rd_count[c] != 1 + BURST_READS || wr_count[c] != BURST_WRITES) begin
        fail($sformatf("ch%0d: %0d RD and %0d WR on the PHY, %0d and %0d sent", c, rd_count[c], wr_count[c],
                       1 + BURST_READS, BURST_WRITES));
      end
      if (burst_last_rd[c] < 0 || burst_first_wr[c] < 0) begin
        fail($sformatf("ch%0d: no RD and WR of the bursts seen (%0d RD, %0d WR)", c, rd_count[c], wr_count[c]));
      end else if (burst_first_wr[c] - burst_last_rd[c] != T_RTW) begin
        fail($sformatf("ch%0d: the bursts' last RD at DRAM clock %0d and first WR at %0d, %0d apart; tRTW at reset is %0d",
                       c, burst_last_rd[c], burst_first_wr[c], burst_first_wr[c] - burst_last_rd[c], T_RTW));
      end else begin
        $display("ch%0d: bursts' last RD at DRAM clock %0d, first WR at %0d, tRTW = %0d apart; %0d RD, %0d WR",
                 c, burst_last_rd[c], burst_first_wr[c], T_RTW, rd_count[c], wr_count[c]);
      end
    end
    if (failures == 0) begin
      $display("CASE PASS");
    end else begin
      $display("CASE FAIL");
    end
    $finish;
  end

endmodule
