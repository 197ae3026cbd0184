`timescale 1ns/1ps

// stray read beats on channel 0 around an RD
module stray_beat_tb;

  localparam realtime CORE_PERIOD = 1.0ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime RESET_HOLD = 100ns;
  localparam int READ_LATENCY = 4;
  localparam int STARTUP_LIMIT = 20000;
  localparam int CASE_LIMIT = 600;
  localparam int WATCHDOG = 50000;

  `include "dmc_ports.svh"

  dmc_top dut (.*);

  realtime ring_phase = 3.3ns;
  int      edge_count;
  int      failures;
  int      credits;
  string   case_name;

  // per read, indexed by tag
  bit               is_read [256];
  int               rd_edge [256];
  int               stray_offsets [256][$];
  int               beat_phase [256][4];
  logic [127:0]     expected [256][$];
  int               taken [256];
  logic [127:0]     got [256][$];
  time              got_at [256][$];
  int               rd_order [$];

  // PHY schedule, indexed by the edge that samples the beat
  logic [127:0]     schedule [int];
  string            stray_label [int];
  int               stray_count;
  bit               stray_until_rd;
  int               early_strays;
  int               early_first;
  int               dropped;

  function automatic logic [127:0] dram_beat(int tag, int beat);
    return {8'hda, 8'(tag), 8'(beat), 8'h00, {3{8'(tag), 8'(beat), 16'ha5c3}}};
  endfunction

  function automatic logic [127:0] stray_beat(int id);
    return {8'h5a, 16'(id), 8'h00, {3{16'h5a5a, 16'(id)}}};
  endfunction

  function automatic string describe(logic [127:0] data);
    int tag = data[119:112];
    int beat = data[111:104];
    int id = data[119:104];
    if (data[127:120] == 8'hda && data === dram_beat(tag, beat)) begin
      return $sformatf("DRAM beat %0d of tag 0x%02x", beat, tag);
    end
    if (data[127:120] == 8'h5a && data === stray_beat(id) && stray_label.exists(id)) begin
      return stray_label[id];
    end
    return $sformatf("unknown data %h", data);
  endfunction

  function automatic bit is_rd();
    return ch0_phy_cs_n === 1'b0 && ch0_phy_ras_n === 1'b1 && ch0_phy_cas_n === 1'b0 && ch0_phy_we_n === 1'b1;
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

  // PHY of channel 0
  // Everything is driven at the falling edge, so a beat set up after edge E is
  // sampled at edge E + 1. A beat is entered into the reference model of the
  // Data timing rule when it is driven.
  task automatic take_beat(int sample_edge, logic [127:0] data);
    int oldest = -1;
    foreach (rd_order[i]) begin
      if (taken[rd_order[i]] < 4) begin
        oldest = rd_order[i];
        break;
      end
    end
    if (oldest >= 0 && sample_edge >= rd_edge[oldest] + 2) begin
      expected[oldest].push_back(data);
      taken[oldest]++;
    end else begin
      dropped++;
      if (!stray_until_rd) begin
        $display("case %s: %s, sampled at edge %0d, dropped by the rule", case_name, describe(data), sample_edge);
      end
    end
  endtask

  task automatic add_to_schedule(int sample_edge, logic [127:0] data);
    if (schedule.exists(sample_edge)) begin
      $display("FAIL %0t ps case %s: bench places two beats at edge %0d", $time, case_name, sample_edge);
      failures++;
    end
    schedule[sample_edge] = data;
  endtask

  always @(negedge core_clk) begin
    int sample_edge;
    sample_edge = edge_count + 1;

    if (ch0_phy_phase === 2'd0 && is_rd()) begin
      int tag;
      tag = ch0_phy_addr[8:2];
      if (ch0_phy_ba !== 2'd0 || !is_read[tag] || rd_edge[tag] >= 0) begin
        $display("FAIL %0t ps case %s: RD of bank %0d column word 0x%03x names no waiting read",
                 $time, case_name, ch0_phy_ba, ch0_phy_addr);
        failures++;
      end else begin
        rd_edge[tag] = edge_count;
        rd_order.push_back(tag);
        $display("case %s: RD of tag 0x%02x on the PHY from edge Q = %0d", case_name, tag, edge_count);
        if (stray_until_rd) begin
          $display("case %s: %0d strays sampled at edges %0d to Q, dropped by the rule", case_name, early_strays, early_first);
          stray_until_rd = 1'b0;
        end
        for (int i = 0; i < stray_offsets[tag].size(); i++) begin
          int offset;
          offset = stray_offsets[tag][i];
          stray_label[stray_count] = $sformatf("stray beat %0d (edge Q%s%0d of tag 0x%02x)",
                                               stray_count, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, tag);
          add_to_schedule(edge_count + offset, stray_beat(stray_count));
          stray_count++;
        end
        for (int k = 0; k < 4; k++) begin
          add_to_schedule(edge_count + 4 * (READ_LATENCY + k) + beat_phase[tag][k] + 1, dram_beat(tag, k));
        end
      end
    end

    if (stray_until_rd && !schedule.exists(sample_edge)) begin
      if (early_strays++ == 0) begin
        early_first = sample_edge;
      end
      stray_label[stray_count] = $sformatf("stray beat %0d (edge %0d, before the RD)", stray_count, sample_edge);
      schedule[sample_edge] = stray_beat(stray_count);
      stray_count++;
    end

    if (schedule.exists(sample_edge)) begin
      ch0_phy_rddata_valid = 1'b1;
      ch0_phy_rddata = schedule[sample_edge];
      take_beat(sample_edge, schedule[sample_edge]);
      schedule.delete(sample_edge);
    end else begin
      ch0_phy_rddata_valid = 1'b0;
      ch0_phy_rddata = {8{16'hdead}};
    end
  end

  // host 0 responses and credits
  always @(negedge core_clk) begin
    if (host0_req_credit === 1'b1) begin
      credits++;
    end
    if (host0_rsp_valid === 1'b1) begin
      int tag;
      int beat;
      tag = host0_rsp_tag;
      beat = host0_rsp_beat;
      if ($isunknown({host0_rsp_tag, host0_rsp_beat})) begin
        $display("FAIL %0t ps case %s: response beat with tag %b beat %b", $time, case_name, host0_rsp_tag, host0_rsp_beat);
        failures++;
      end else if (!is_read[tag]) begin
        $display("FAIL %0t ps case %s: response beat for tag 0x%02x, which no read has", $time, case_name, tag);
        failures++;
      end else if (got[tag].size() >= 4) begin
        $display("FAIL %0t ps case %s: tag 0x%02x beat %0d is a fifth beat, carrying %s",
                 $time, case_name, tag, beat, describe(host0_rsp_data));
        failures++;
      end else begin
        if (beat != got[tag].size()) begin
          $display("FAIL %0t ps case %s: tag 0x%02x beat number %0d where beat %0d is due", $time, case_name, tag, beat, got[tag].size());
          failures++;
        end
        got[tag].push_back(host0_rsp_data);
        got_at[tag].push_back($time);
      end
    end
  end

  // ring and host drivers
  task automatic ring_word(logic [1:0] operation, logic [2:0] node, logic [7:0] index, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'b00, 1'b0, operation, node, index, data};
  endtask

  task automatic add_read(int tag, int offsets [$], int phases [4]);
    is_read[tag] = 1'b1;
    rd_edge[tag] = -1;
    stray_offsets[tag] = offsets;
    beat_phase[tag] = phases;
  endtask

  // tag t reads line 4t: channel 0, bank 0, row 0, column t
  task automatic host_read(int tag);
    while (!(host0_ready === 1'b1 && credits > 0)) begin
      @(negedge core_clk);
    end
    credits--;
    host0_req_valid = 1'b1;
    host0_req = {23'd0, 1'b0, 8'(tag), 7'd0, 25'(4 * tag)};
    @(negedge core_clk);
    host0_req_valid = 1'b0;
    host0_req = '0;
  endtask

  task automatic finish_case(int tags [$], bit own_beats);
    int cycles = 0;
    bit done = 1'b0;
    while (!done && cycles < CASE_LIMIT) begin
      @(negedge core_clk);
      cycles++;
      done = 1'b1;
      foreach (tags[i]) begin
        done &= (got[tags[i]].size() == 4);
      end
    end

    // late or extra beats
    repeat (40) @(negedge core_clk);

    foreach (tags[i]) begin
      int tag = tags[i];
      string line = "";
      for (int k = 0; k < got[tag].size(); k++) begin
        if (k >= expected[tag].size()) begin
          $display("FAIL %0t ps case %s: tag 0x%02x beat %0d carries %s, but the rule takes only %0d beats for it",
                   got_at[tag][k], case_name, tag, k, describe(got[tag][k]), expected[tag].size());
          failures++;
        end else if (got[tag][k] !== expected[tag][k]) begin
          $display("FAIL %0t ps case %s: tag 0x%02x beat %0d carries %s, expected %s",
                   got_at[tag][k], case_name, tag, k, describe(got[tag][k]), describe(expected[tag][k]));
          failures++;
        end
        line = {line, k == 0 ? "" : ", ", describe(got[tag][k])};
      end
      if (got[tag].size() != 4) begin
        $display("FAIL %0t ps case %s: tag 0x%02x received %0d beats, not 4", $time, case_name, tag, got[tag].size());
        failures++;
      end
      $display("case %s: tag 0x%02x received %s", case_name, tag, line);
    end

    // cases a to c: every read has its own four beats by the rule
    if (own_beats) begin
      foreach (tags[i]) begin
        for (int k = 0; k < 4 && k < expected[tags[i]].size(); k++) begin
          if (expected[tags[i]][k] !== dram_beat(tags[i], k)) begin
            $display("FAIL %0t ps case %s: bench set-up, the rule gives tag 0x%02x %s as beat %0d",
                     $time, case_name, tags[i], describe(expected[tags[i]][k]), k);
            failures++;
          end
        end
      end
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

    quiet_inputs();
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #RESET_HOLD;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // start-up: RL, T_INIT, then init and enable in every node
    wait (ring_out_ready === 1'b1);
    ring_word(2'd0, 3'd7, 8'h10, 32'(READ_LATENCY));
    ring_word(2'd0, 3'd7, 8'h20, 32'd20);
    ring_word(2'd0, 3'd7, 8'h00, 32'h3);
    ring_word(2'd2, 3'd7, 8'h00, 32'h0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    cycles = 0;
    while (host0_ready !== 1'b1 && cycles < STARTUP_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (host0_ready !== 1'b1) begin
      $display("FAIL %0t ps host0_ready low %0d core cycles after the start-up commit", $time, STARTUP_LIMIT);
      $display("CASE FAIL");
      $finish;
    end
    credits = 4;
    $display("start-up: host0_ready high %0d core cycles after the commit, RL %0d", cycles, READ_LATENCY);
    repeat (20) @(negedge core_clk);

    // a: stray at Q+1 with no read outstanding
    case_name = "a";
    add_read(1, '{1}, '{0, 0, 0, 0});
    host_read(1);
    finish_case('{1}, 1'b1);

    // b: the same, then a second read issued before the first one's last beat
    case_name = "b";
    add_read(2, '{1}, '{1, 2, 3, 3});
    add_read(3, {}, '{0, 1, 2, 3});
    host_read(2);
    host_read(3);
    finish_case('{2, 3}, 1'b1);
    if (rd_edge[3] > rd_edge[2] + 4 * (READ_LATENCY + 3) + beat_phase[2][3]) begin
      $display("FAIL %0t ps case b: RD of tag 0x03 came after the last beat of tag 0x02", $time);
      failures++;
    end

    // c: strays sampled at every edge from the request up to Q
    case_name = "c";
    add_read(4, {}, '{3, 0, 2, 1});
    stray_until_rd = 1'b1;
    host_read(4);
    finish_case('{4}, 1'b1);

    // d: stray at the first edge at which a read is outstanding (Q+2)
    case_name = "d1";
    add_read(5, '{2}, '{3, 3, 3, 3});
    host_read(5);
    finish_case('{5}, 1'b0);

    // d: stray at Q+1 of a second read while the first is still outstanding
    case_name = "d2";
    add_read(6, {}, '{2, 2, 2, 2});
    add_read(7, '{1}, '{2, 2, 2, 2});
    host_read(6);
    host_read(7);
    finish_case('{6, 7}, 1'b0);
    if (rd_edge[7] + 1 > rd_edge[6] + 4 * READ_LATENCY + beat_phase[6][0]) begin
      $display("FAIL %0t ps case d2: RD of tag 0x07 came after the first beat of tag 0x06", $time);
      failures++;
    end

    $display("%0d beats dropped by the rule, %0d strays driven", dropped, stray_count);
    if (failures == 0) begin
      $display("CASE PASS");
    end else begin
      $display("CASE FAIL");
    end
    $finish;
  end

endmodule
