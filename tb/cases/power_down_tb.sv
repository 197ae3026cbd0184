`timescale 1ns/1ps

// power-down entry and exit on every channel after host traffic
module power_down_tb;

  localparam realtime CORE_PERIOD = 1.0ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime RESET_HOLD = 100ns;
  localparam int STARTUP_LIMIT = 20000;
  localparam int TRAFFIC_LIMIT = 4000;
  localparam int WATCHDOG = 60000;
  localparam int T_INIT = 20;
  localparam int PD_IDLE_FIRST = 3;

  // the 250 MHz set, with tREFI cut to 160 so that refresh closes the rows soon
  localparam int TIMING [16] = '{3, 1, 5, 5, 11, 16, 5, 3, 4, 5, 7, 4, 33, 160, 4, 3};
  localparam int RL = TIMING[0];
  localparam int WL = TIMING[1];

  // request path: queue entry written at edge 6, picked by edge 9, on the PHY from edge 13
  localparam int EXIT_EDGES = 12;

  `include "dmc_ports.svh"

  dmc_top dut (.*);

  realtime ring_phase = 3.3ns;
  int      edge_count;
  int      failures;
  int      credits [4];
  int      sent [4];
  bit      judge;

  int           entries [4];
  int           phy_failures [4];
  int           exit_edge [4];
  int           refresh_exits [4];
  logic [127:0] rddata [4];
  logic         rddata_valid [4];

  // per host and tag
  bit           waiting [4][256];
  logic [127:0] expected [4][256][4];
  int           beats_got [4][256];
  logic [127:0] written [int][4];

  function automatic int pd_idle(int channel);
    return PD_IDLE_FIRST + channel;
  endfunction

  // line = {row, bank, column, channel}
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
    real phase_ns;
    if ($value$plusargs("ring_phase_ns=%f", phase_ns)) begin
      ring_phase = phase_ns * 1ns;
    end
    ring_clk = 1'b0;
    #(ring_phase);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // PHY inputs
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

  power_down_phy #(.CHANNEL(0), .TIMING(TIMING), .PD_IDLE(PD_IDLE_FIRST)) phy0 (
    .core_clk (core_clk), .edge_count (edge_count), .sent (sent[0]), .judge (judge),
    .phase (ch0_phy_phase), .cke (ch0_phy_cke), .cs_n (ch0_phy_cs_n), .ras_n (ch0_phy_ras_n),
    .cas_n (ch0_phy_cas_n), .we_n (ch0_phy_we_n), .ba (ch0_phy_ba), .addr (ch0_phy_addr),
    .wrdata (ch0_phy_wrdata), .wrdata_en (ch0_phy_wrdata_en), .rddata_en (ch0_phy_rddata_en),
    .rddata (rddata[0]), .rddata_valid (rddata_valid[0]),
    .entries (entries[0]), .failures (phy_failures[0]), .exit_edge (exit_edge[0]),
    .refresh_exits (refresh_exits[0])
  );

  power_down_phy #(.CHANNEL(1), .TIMING(TIMING), .PD_IDLE(PD_IDLE_FIRST + 1)) phy1 (
    .core_clk (core_clk), .edge_count (edge_count), .sent (sent[1]), .judge (judge),
    .phase (ch1_phy_phase), .cke (ch1_phy_cke), .cs_n (ch1_phy_cs_n), .ras_n (ch1_phy_ras_n),
    .cas_n (ch1_phy_cas_n), .we_n (ch1_phy_we_n), .ba (ch1_phy_ba), .addr (ch1_phy_addr),
    .wrdata (ch1_phy_wrdata), .wrdata_en (ch1_phy_wrdata_en), .rddata_en (ch1_phy_rddata_en),
    .rddata (rddata[1]), .rddata_valid (rddata_valid[1]),
    .entries (entries[1]), .failures (phy_failures[1]), .exit_edge (exit_edge[1]),
    .refresh_exits (refresh_exits[1])
  );

  power_down_phy #(.CHANNEL(2), .TIMING(TIMING), .PD_IDLE(PD_IDLE_FIRST + 2)) phy2 (
    .core_clk (core_clk), .edge_count (edge_count), .sent (sent[2]), .judge (judge),
    .phase (ch2_phy_phase), .cke (ch2_phy_cke), .cs_n (ch2_phy_cs_n), .ras_n (ch2_phy_ras_n),
    .cas_n (ch2_phy_cas_n), .we_n (ch2_phy_we_n), .ba (ch2_phy_ba), .addr (ch2_phy_addr),
    .wrdata (ch2_phy_wrdata), .wrdata_en (ch2_phy_wrdata_en), .rddata_en (ch2_phy_rddata_en),
    .rddata (rddata[2]), .rddata_valid (rddata_valid[2]),
    .entries (entries[2]), .failures (phy_failures[2]), .exit_edge (exit_edge[2]),
    .refresh_exits (refresh_exits[2])
  );

  power_down_phy #(.CHANNEL(3), .TIMING(TIMING), .PD_IDLE(PD_IDLE_FIRST + 3)) phy3 (
    .core_clk (core_clk), .edge_count (edge_count), .sent (sent[3]), .judge (judge),
    .phase (ch3_phy_phase), .cke (ch3_phy_cke), .cs_n (ch3_phy_cs_n), .ras_n (ch3_phy_ras_n),
    .cas_n (ch3_phy_cas_n), .we_n (ch3_phy_we_n), .ba (ch3_phy_ba), .addr (ch3_phy_addr),
    .wrdata (ch3_phy_wrdata), .wrdata_en (ch3_phy_wrdata_en), .rddata_en (ch3_phy_rddata_en),
    .rddata (rddata[3]), .rddata_valid (rddata_valid[3]),
    .entries (entries[3]), .failures (phy_failures[3]), .exit_edge (exit_edge[3]),
    .refresh_exits (refresh_exits[3])
  );

  function automatic logic cke_of(int channel);
    case (channel)
      0: return ch0_phy_cke;
      1: return ch1_phy_cke;
      2: return ch2_phy_cke;
      default: return ch3_phy_cke;
    endcase
  endfunction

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
    if (credit === 1'b1) begin
      credits[host]++;
    end
    if (valid !== 1'b1) begin
      return;
    end
    if ($isunknown({tag, beat})) begin
      $display("FAIL %0t ps host%0d response beat with tag %b beat %b", $time, host, tag, beat);
      failures++;
    end else if (!waiting[host][tag] || beats_got[host][tag] >= 4) begin
      $display("FAIL %0t ps host%0d response beat %0d for tag 0x%02x, which no outstanding read has", $time, host, beat, tag);
      failures++;
    end else begin
      int k = beats_got[host][tag];
      if (beat != k) begin
        $display("FAIL %0t ps host%0d tag 0x%02x beat number %0d where beat %0d is due", $time, host, tag, beat, k);
        failures++;
      end
      if (data !== expected[host][tag][k]) begin
        $display("FAIL %0t ps host%0d tag 0x%02x beat %0d carries %h, expected %h", $time, host, tag, k, data, expected[host][tag][k]);
        failures++;
      end
      beats_got[host][tag]++;
      if (beats_got[host][tag] == 4) begin
        waiting[host][tag] = 1'b0;
      end
    end
  endtask

  always @(negedge core_clk) begin
    take_response(0, host0_rsp_valid, host0_req_credit, host0_rsp_tag, host0_rsp_beat, host0_rsp_data);
    take_response(1, host1_rsp_valid, host1_req_credit, host1_rsp_tag, host1_rsp_beat, host1_rsp_data);
    take_response(2, host2_rsp_valid, host2_req_credit, host2_rsp_tag, host2_rsp_beat, host2_rsp_data);
    take_response(3, host3_rsp_valid, host3_req_credit, host3_rsp_tag, host3_rsp_beat, host3_rsp_data);
  end

  // one request, and for a write its four beats in the following cycles; returns the
  // edge that registers the request
  task automatic host_request(int host, int line, bit write, int tag, output int registered);
    int channel = line & 3;
    while (!(ready_of(host) === 1'b1 && credits[host] > 0)) begin
      @(negedge core_clk);
    end
    credits[host]--;
    if (!write) begin
      int local_line = line >> 2;
      for (int k = 0; k < 4; k++) begin
        expected[host][tag][k] = written.exists(line)
                                 ? written[line][k]
                                 : dram_word(channel, (local_line >> 7) & 3, local_line >> 9, ((local_line & 127) << 2) + k);
      end
      beats_got[host][tag] = 0;
      waiting[host][tag] = 1'b1;
    end else begin
      for (int k = 0; k < 4; k++) begin
        written[line][k] = host_word(host, line, k);
      end
    end
    registered = edge_count + 1;
    sent[channel]++;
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
    for (int tag = 0; tag < 256; tag++) begin
      if (waiting[host][tag]) begin
        return 1'b0;
      end
    end
    return credits[host] == 4;
  endfunction

  function automatic bit settled(int channel, int earlier);
    return entries[channel] >= earlier + 2 && refresh_exits[channel] > 0;
  endfunction

  task automatic wait_hosts_done(int limit, string what);
    int cycles = 0;
    while (!(host_done(0) && host_done(1) && host_done(2) && host_done(3)) && cycles < limit) begin
      @(negedge core_clk);
      cycles++;
    end
    for (int host = 0; host < 4; host++) begin
      if (!host_done(host)) begin
        $display("FAIL %0t ps host%0d has reads outstanding or %0d of 4 credits %0d cycles after %s",
                 $time, host, credits[host], limit, what);
        failures++;
      end
    end
  endtask

  // traffic of one host: to every channel a write, a read of it and a read of an unwritten
  // line in another row of the same bank
  task automatic host_traffic(int host);
    int registered;
    for (int channel = 0; channel < 4; channel++) begin
      int line = line_of(channel, host, 1, 4 * host + channel);
      host_request(host, line, 1'b1, 3 * channel, registered);
      host_request(host, line, 1'b0, 3 * channel + 1, registered);
      host_request(host, line_of(channel, host, 2, channel), 1'b0, 3 * channel + 2, registered);
    end
  endtask

  // ring
  task automatic ring_word(logic [1:0] operation, logic [2:0] node, logic [7:0] index, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'b00, 1'b0, operation, node, index, data};
  endtask

  // a channel in power-down is woken by a write or a read from its own host
  task automatic wake(int channel, int limit);
    int registered;
    int waited = 0;
    int line = line_of(channel, channel, 3, 8 + channel);
    while (!(entries[channel] > 0 && cke_of(channel) === 1'b0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (cke_of(channel) !== 1'b0) begin
      $display("FAIL %0t ps ch%0d not in power-down %0d cycles after the traffic, no exit checked", $time, channel, limit);
      failures++;
      return;
    end
    repeat (8) @(negedge core_clk);
    if (channel % 2 == 0) begin
      host_request(channel, line, 1'b1, 100, registered);
    end else begin
      host_request(channel, line_of(channel, 0, 1, channel), 1'b0, 100, registered);
    end
    waited = 0;
    while (exit_edge[channel] < registered && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (exit_edge[channel] < registered) begin
      $display("FAIL %0t ps ch%0d: cke still low 200 cycles after a request at edge %0d", $time, channel, registered);
      failures++;
    end else if (exit_edge[channel] - registered > EXIT_EDGES) begin
      $display("FAIL %0t ps ch%0d: request registered at edge %0d, cke high only from edge %0d (bound %0d)",
               $time, channel, registered, exit_edge[channel], registered + EXIT_EDGES);
      failures++;
    end else begin
      $display("ch%0d: %s in power-down registered at edge %0d, cke high from edge %0d",
               channel, channel % 2 == 0 ? "write" : "read", registered, exit_edge[channel]);
    end
    if (channel % 2 == 0) begin
      host_request(channel, line, 1'b0, 101, registered);
    end
  endtask

  initial begin
    #(WATCHDOG * CORE_PERIOD);
    $display("FAIL %0t ps watchdog after %0d core cycles", $time, WATCHDOG);
    $display("CASE FAIL");
    $finish;
  end

  initial begin
    int cycles;
    int earlier [4];
    int limit;

    for (int host = 0; host < 4; host++) begin
      drive_host(host, 1'b0, '0, 1'b0, '0);
    end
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

    // start-up with power-down enabled and PD_IDLE 3 to 6 on channels 0 to 3
    wait (ring_out_ready === 1'b1);
    for (int i = 0; i < 16; i++) begin
      ring_word(2'd0, 3'd7, 8'h10 + 8'(i), 32'(TIMING[i]));
    end
    ring_word(2'd0, 3'd7, 8'h20, 32'(T_INIT));
    for (int channel = 0; channel < 4; channel++) begin
      ring_word(2'd0, 3'(channel + 1), 8'h02, 32'(pd_idle(channel)));
    end
    ring_word(2'd0, 3'd7, 8'h00, 32'h7);
    ring_word(2'd2, 3'd7, 8'h00, 32'h0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    cycles = 0;
    while (!(host0_ready === 1'b1 && host1_ready === 1'b1 && host2_ready === 1'b1 && host3_ready === 1'b1)
           && cycles < STARTUP_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles >= STARTUP_LIMIT) begin
      $display("FAIL %0t ps hostN_ready low %0d core cycles after the start-up commit", $time, STARTUP_LIMIT);
      $display("CASE FAIL");
      $finish;
    end
    credits = '{4, 4, 4, 4};
    $display("start-up: every hostN_ready high %0d core cycles after the commit", cycles);
    repeat (20) @(negedge core_clk);

    // traffic from every host to every channel
    fork
      host_traffic(0);
      host_traffic(1);
      host_traffic(2);
      host_traffic(3);
    join
    judge = 1'b1;
    wait_hosts_done(TRAFFIC_LIMIT, "the traffic");
    $display("traffic: %0d, %0d, %0d, %0d requests on channels 0 to 3 served, read data checked", sent[0], sent[1], sent[2], sent[3]);

    // entry after the traffic, then a request in power-down; the wait of two tREFI
    // exceeds every channel's entry bound
    limit = 4 * 2 * TIMING[13];
    fork
      wake(0, limit);
      wake(1, limit);
      wake(2, limit);
      wake(3, limit);
    join
    wait_hosts_done(TRAFFIC_LIMIT, "the requests in power-down");

    // entry again once refresh has closed the rows that the wake-up opened, and after
    // the refresh that falls due in power-down
    earlier = entries;
    cycles = 0;
    while (!(settled(0, earlier[0]) && settled(1, earlier[1]) && settled(2, earlier[2]) && settled(3, earlier[3]))
           && cycles < 2 * limit) begin
      @(negedge core_clk);
      cycles++;
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (!settled(channel, earlier[channel])) begin
        $display("FAIL %0t ps ch%0d: %0d power-down entries and %0d refresh exits in %0d cycles after the wake-up, 2 and 1 expected",
                 $time, channel, entries[channel] - earlier[channel], refresh_exits[channel], 2 * limit);
        failures++;
      end
    end

    for (int channel = 0; channel < 4; channel++) begin
      $display("ch%0d: %0d power-down entries and %0d refresh exits checked", channel, entries[channel], refresh_exits[channel]);
      failures += phy_failures[channel];
    end
    if (failures == 0) begin
      $display("CASE PASS");
    end else begin
      $display("CASE FAIL");
    end
    $finish;
  end

endmodule

// a PHY and DRAM for one channel that answers reads at RL, and the power-down rule at its ports
module power_down_phy #(
  parameter int CHANNEL = 0,
  parameter int TIMING [16] = '{3, 1, 4, 4, 9, 13, 4, 2, 3, 4, 7, 4, 28, 828, 3, 2},
  parameter int PD_IDLE = 16
) (
  input  logic         core_clk,
  input  int           edge_count,
  input  int           sent,
  input  bit           judge,
  input  logic [1:0]   phase,
  input  logic         cke,
  input  logic         cs_n,
  input  logic         ras_n,
  input  logic         cas_n,
  input  logic         we_n,
  input  logic [1:0]   ba,
  input  logic [13:0]  addr,
  input  logic [127:0] wrdata,
  input  logic         wrdata_en,
  input  logic         rddata_en,
  output logic [127:0] rddata,
  output logic         rddata_valid,
  output int           entries,
  output int           failures,
  output int           exit_edge,
  output int           refresh_exits
);

  localparam int RL = TIMING[0];
  localparam int WL = TIMING[1];
  localparam int T_RP = TIMING[3];
  localparam int T_RAS = TIMING[4];
  localparam int T_WR = TIMING[6];
  localparam int T_RTP = TIMING[7];
  localparam int T_RFC = TIMING[12];
  localparam int T_REFI = TIMING[13];
  localparam int T_XP = TIMING[14];
  localparam int NEVER = -1000000;

  // Longest wait from the last column command to entry. The rows stay open until a
  // refresh, which falls due within tREFI and waits for the PREA that tRAS, tRTP and tWR
  // allow, then tRP. The first idle clock follows tRFC after the REF, or 16 clocks after
  // the column command, and entry PD_IDLE + 1 clocks later. Two clocks are added for picks.
  localparam int CLOSE_WAIT = (T_RAS > T_RTP ? (T_RAS > WL + 3 + T_WR ? T_RAS : WL + 3 + T_WR)
                                             : (T_RTP > WL + 3 + T_WR ? T_RTP : WL + 3 + T_WR));
  localparam int ENTRY_BOUND = T_REFI + CLOSE_WAIT + T_RP + T_RFC + 16 + PD_IDLE + 1 + 2;

  typedef enum int {NONE, NOP, ACT, RD, WR, PRE, PREA, REF, MRS} command_t;

  int           dclk;
  logic         cke_prev;
  bit           open [4];
  int           open_row [4];
  int           columns;
  int           last_column = NEVER;
  int           last_ref = NEVER;
  int           rise = NEVER;
  bit           refresh_pending;
  bit           refresh_wake;
  bit           judging;
  bit           known;
  bit           prev_idle;
  int           series_start = -1;
  int           late_at = -1;
  int           entry_deadline = -1;

  logic [127:0] memory [int];
  logic [127:0] schedule [int];
  int           write_bank [int];
  int           write_row [int];
  int           write_word [int];

  initial begin
    entries = 0;
    failures = 0;
    exit_edge = -1;
    refresh_exits = 0;
    rddata = '0;
    rddata_valid = 1'b0;
  end

  function automatic int key(int bank, int row, int word);
    return (bank << 24) | (row << 9) | word;
  endfunction

  function automatic logic [127:0] dram_word(int bank, int row, int word);
    return {8'hd0, 8'(CHANNEL), 8'(bank), 16'(row), 16'(word), 8'h00, 64'h0123_4567_89ab_cdef};
  endfunction

  function automatic command_t decode();
    if (cs_n !== 1'b0) return NONE;
    case ({ras_n, cas_n, we_n})
      3'b111: return NOP;
      3'b011: return ACT;
      3'b101: return RD;
      3'b100: return WR;
      3'b010: return addr[10] ? PREA : PRE;
      3'b001: return REF;
      default: return MRS;
    endcase
  endfunction

  task automatic fail(string message);
    $display("FAIL %0t ps ch%0d DRAM clock %0d: %s", $time, CHANNEL, dclk, message);
    failures++;
  endtask

  task automatic entry(bit deselect);
    if (!deselect) begin
      fail("cke fell with a command, not with deselect");
    end
    if (!judging) begin
      $display("ch%0d: power-down entry at DRAM clock %0d, ahead of the checked part", CHANNEL, dclk);
    end else if (!prev_idle || series_start < 0) begin
      fail($sformatf("cke fell without PD_IDLE + 1 = %0d idle DRAM clocks before it", PD_IDLE + 1));
    end else if (dclk != series_start + PD_IDLE + 1) begin
      fail($sformatf("cke fell %0d DRAM clocks after the first idle one (%0d), PD_IDLE + 1 is %0d",
                     dclk - series_start, series_start, PD_IDLE + 1));
    end else begin
      entries++;
      $display("ch%0d: power-down entry at DRAM clock %0d, %0d after the first idle one, %0d after REF",
               CHANNEL, dclk, PD_IDLE + 1, dclk - last_ref);
    end
  endtask

  task automatic clock_step();
    command_t kind = decode();
    bit idle;

    // entry and exit
    if (cke_prev === 1'b1 && cke === 1'b0) begin
      entry(kind == NONE);
    end
    if (cke_prev === 1'b0 && cke === 1'b1) begin
      rise = dclk;
      if (judging && sent == columns) begin
        refresh_pending = 1'b1;
        refresh_wake = 1'b1;
      end else if (judging) begin
        exit_edge = edge_count;
      end
    end
    if (kind != NONE && cke !== 1'b1) begin
      fail($sformatf("%s while cke is low", kind.name()));
    end
    if (kind != NONE && dclk < rise + T_XP) begin
      fail($sformatf("%s %0d DRAM clocks after cke rose, tXP is %0d", kind.name(), dclk - rise, T_XP));
    end
    if (kind != NONE && refresh_wake) begin
      refresh_wake = 1'b0;
      if (kind == REF) begin
        refresh_exits++;
        $display("ch%0d: cke rose at DRAM clock %0d with no request queued, REF %0d DRAM clocks later",
                 CHANNEL, rise, dclk - rise);
      end else begin
        fail($sformatf("cke rose at DRAM clock %0d with no request queued, and %s came before a REF", rise, kind.name()));
      end
    end

    // a missed entry, or the refresh that may take its place one clock late
    if (late_at >= 0) begin
      if (kind == REF) begin
        $display("ch%0d: REF at DRAM clock %0d after %0d idle DRAM clocks, entry checked after it",
                 CHANNEL, dclk, dclk - 1 - series_start);
      end else if (!(cke_prev === 1'b1 && cke === 1'b0)) begin
        fail($sformatf("cke still high, PD_IDLE + 1 = %0d after the first idle DRAM clock (%0d)",
                       PD_IDLE + 1, series_start));
      end
      late_at = -1;
    end
    if (judging && prev_idle && series_start >= 0 && cke === 1'b1 && dclk == series_start + PD_IDLE + 1) begin
      if (kind == REF) begin
        $display("ch%0d: REF at DRAM clock %0d after %0d idle DRAM clocks, entry checked after it",
                 CHANNEL, dclk, PD_IDLE + 1);
      end else begin
        late_at = dclk;
      end
    end

    // idle DRAM clocks as seen at the ports
    idle = judging && cke === 1'b1 && kind == NONE && !(open[0] || open[1] || open[2] || open[3])
           && dclk - last_column >= 16 && wrdata_en !== 1'b1 && rddata_en !== 1'b1
           && dclk + 1 >= last_ref + T_RFC && sent == columns && !refresh_pending;
    if (idle) begin
      if (!prev_idle) begin
        series_start = known ? dclk : -1;
      end
    end else if (judging) begin
      known = 1'b1;
    end
    prev_idle = idle;

    // the checked part starts once every request of the traffic has had its column command
    if (judge && !judging && sent == columns) begin
      judging = 1'b1;
      entry_deadline = last_column + ENTRY_BOUND;
      $display("ch%0d: queue empty from DRAM clock %0d, last column command at %0d, entry due by %0d",
               CHANNEL, dclk, last_column, entry_deadline);
    end
    if (judging && entry_deadline >= 0) begin
      if (entries > 0) begin
        entry_deadline = -1;
      end else if (dclk > entry_deadline) begin
        fail($sformatf("never entered power-down within %0d DRAM clocks of its last column command", ENTRY_BOUND));
        entry_deadline = -1;
      end
    end

    // commands
    case (kind)
      ACT: begin
        if (open[ba]) fail($sformatf("ACT to open bank %0d", ba));
        open[ba] = 1'b1;
        open_row[ba] = addr;
      end
      RD, WR: begin
        int word = addr[8:0];
        if (!open[ba]) fail($sformatf("%s to closed bank %0d", kind.name(), ba));
        columns++;
        last_column = dclk;
        for (int k = 0; k < 4; k++) begin
          if (kind == RD) begin
            int slot = key(ba, open_row[ba], word + k);
            // beat k in DRAM clock n + RL + k, in phase k
            schedule[edge_count + 4 * (RL + k) + k + 1] = memory.exists(slot) ? memory[slot]
                                                                               : dram_word(ba, open_row[ba], word + k);
          end else begin
            write_bank[dclk + WL + k] = ba;
            write_row[dclk + WL + k] = open_row[ba];
            write_word[dclk + WL + k] = word + k;
          end
        end
      end
      PRE: begin
        open[ba] = 1'b0;
      end
      PREA: begin
        open = '{4{1'b0}};
        refresh_pending = judging;
      end
      REF: begin
        if (open[0] || open[1] || open[2] || open[3]) fail("REF with a bank open");
        last_ref = dclk;
        refresh_pending = 1'b0;
      end
      default: begin
      end
    endcase

    // write beats
    if (write_bank.exists(dclk)) begin
      if (wrdata_en !== 1'b1) begin
        fail("wrdata_en low in the DRAM clock of a write beat");
      end
      memory[key(write_bank[dclk], write_row[dclk], write_word[dclk])] = wrdata;
      write_bank.delete(dclk);
    end else if (wrdata_en === 1'b1) begin
      fail("wrdata_en high with no write beat due");
    end

    cke_prev = cke;
  endtask

  // Everything is driven at the falling edge, so a beat set up after edge E is
  // sampled at edge E + 1.
  always @(negedge core_clk) begin
    if (phase === 2'd0) begin
      dclk++;
      clock_step();
    end
    if (schedule.exists(edge_count + 1)) begin
      rddata_valid = 1'b1;
      rddata = schedule[edge_count + 1];
      schedule.delete(edge_count + 1);
    end else begin
      rddata_valid = 1'b0;
      rddata = {8{16'hdead}};
    end
  end

endmodule
