`timescale 1ns/1ps

module ring_pulse_tb;

  localparam realtime CORE_HALF = 0.5ns;
  localparam realtime RING_HALF = 5ns;
  localparam realtime RESET_HOLD = 100ns;
  localparam int READY_EDGE = 8;
  localparam int ANSWER_LIMIT = 60;
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [2:0] NODE = 3'd1;
  localparam logic [7:0] PD_IDLE = 8'h02;
  localparam logic [31:0] PD_IDLE_RESET = 32'd16;

  `include "dmc_ports.svh"

  dmc_top dut (.*);

  realtime ring_phase = 0.23ns;
  int      edge_count;
  realtime edge_time;
  int      latency;
  int      failures;
  int      trials;
  string   label;

  // window from the fall until the new word is out
  bit      window;
  int      anchor;

  initial begin
    core_clk = 1'b0;
    forever #CORE_HALF core_clk = !core_clk;
  end

  // the edge count moves ahead of the edge, so every process that wakes on it reads the new count
  initial begin
    ring_clk = 1'b0;
    void'($value$plusargs("ring_phase=%f", ring_phase));
    #ring_phase;
    forever begin
      #RING_HALF;
      edge_count++;
      edge_time = $realtime;
      ring_clk = 1'b1;
      #RING_HALF;
      ring_clk = 1'b0;
    end
  end

  function automatic logic [47:0] word(logic [1:0] operation, logic [31:0] data);
    return {2'b00, 1'b0, operation, NODE, PD_IDLE, data};
  endfunction

  function automatic logic [47:0] answer(logic [47:0] sent, logic [31:0] data);
    return {sent[47:46], 1'b1, sent[44:32], data};
  endfunction

  function automatic string at_edge(int n);
    return n >= anchor ? $sformatf("K+%0d", n - anchor) : $sformatf("K-%0d", anchor - n);
  endfunction

  task automatic fail(string what);
    $display("FAIL %0t %s: %s", $time, label, what);
    failures++;
  endtask

  // between ring edges ring_out_valid may fall but never rise
  always @(posedge ring_out_valid) begin
    if (window && $realtime != edge_time)
      fail($sformatf("ring_out_valid rose between ring edges, after edge %s", at_edge(edge_count)));
  end

  // one word at the edge after the call, which must take it
  task automatic present(logic [47:0] data, output int taken);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    @(posedge ring_clk);
    taken = edge_count;
    if (ring_out_ready !== 1'b1) fail($sformatf("ring_out_ready low at edge %0d when %012h was presented", taken, data));
    #1ns;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic expect_quiet(int count, string what);
    repeat (count) begin
      @(posedge ring_clk);
      if (ring_out_valid !== 1'b0)
        fail($sformatf("%s: ring_out_valid is %b at edge %0d with word %012h", what, ring_out_valid, edge_count,
                       ring_out_data));
    end
  endtask

  task automatic wait_ring_ready(int limit);
    int start = edge_count;
    while (ring_out_ready !== 1'b1) begin
      @(posedge ring_clk);
      if (edge_count - start > limit) begin
        fail("ring_out_ready never rose");
        $display("CASE FAIL");
        $finish;
      end
    end
    @(posedge ring_clk);
    #1ns;
  endtask

  // a write and a read of PD_IDLE in flight, then a ring_rst_n pulse that falls
  // position after edge K-lead, where K takes the read from ring_out
  task automatic trial(int lead, realtime position, realtime width, bit offer = 0);
    logic [31:0] value;
    logic [47:0] old_write;
    logic [47:0] old_read;
    logic [47:0] held_data;
    logic [47:0] fresh;
    logic        held_valid;
    int          write_edge;
    int          read_edge;
    int          fall_edge;
    int          rise_edge;
    int          fresh_edge;
    int          out_edge;
    bit          rise_seen;
    bit          fresh_sent;
    bit          answered;
    bit          held_taken;
    int          failures_before = failures;

    trials++;
    label = $sformatf("fall K-%0d+%.2fns width %.2fns%s", lead, position, width, offer ? " with a write offered" : "");
    value = 32'h40 + trials;
    old_write = word(OP_WRITE, value);
    old_read = word(OP_READ, 32'h0);
    wait_ring_ready(40);

    present(old_write, write_edge);
    present(old_read, read_edge);
    anchor = read_edge + latency;
    while (edge_count < anchor - lead) @(posedge ring_clk);
    if ($realtime > edge_time + position) fail("fall position already past");
    #(edge_time + position - $realtime);

    ring_rst_n = 1'b0;
    fall_edge = edge_count;

    // a write offered from the fall until ring_out_ready rises must be dropped
    if (offer) begin
      ring_in_valid = 1'b1;
      ring_in_data = word(OP_WRITE, 32'h77);
    end

    held_valid = ring_out_valid === 1'b1;
    held_data = ring_out_data;
    window = 1;
    rise_seen = 0;
    fresh_sent = 0;
    answered = 0;
    held_taken = 0;

    fork
      begin
        #width;
        ring_rst_n = 1'b1;
        rise_edge = edge_count;
        rise_seen = 1;
        @(posedge ring_out_ready);
        #1ns;
        fresh = word(OP_READ, 32'h0);
        present(fresh, fresh_edge);
        fresh_sent = 1;
      end
      begin
        // ring_out_ready never rises before the eighth edge after the rise
        forever begin
          @(posedge ring_out_ready);
          if (!rise_seen || edge_count < rise_edge + READY_EDGE)
            fail($sformatf("ring_out_ready rose after edge %s, %0d edges after the rise", at_edge(edge_count),
                           rise_seen ? edge_count - rise_edge : -1));
        end
      end
    join_none

    while (!answered) begin
      @(posedge ring_clk);
      if (!rise_seen || edge_count <= rise_edge + READY_EDGE) begin
        if (ring_out_ready !== 1'b0)
          fail($sformatf("ring_out_ready high at edge %s, before the eighth edge after the rise", at_edge(edge_count)));
      end else if (edge_count == rise_edge + READY_EDGE + 1) begin
        if (ring_out_ready !== 1'b1)
          fail($sformatf("ring_out_ready low at edge %s, the ninth after the rise", at_edge(edge_count)));
      end

      if (ring_out_valid === 1'b1) begin
        if (edge_count == fall_edge + 1 && held_valid && ring_out_data === held_data) begin
          held_taken = 1;
        end else if (fresh_sent && edge_count == fresh_edge + latency) begin
          if (ring_out_data !== answer(fresh, PD_IDLE_RESET))
            fail($sformatf("new read answered %012h, expected %012h", ring_out_data, answer(fresh, PD_IDLE_RESET)));
          answered = 1;
          out_edge = edge_count;
        end else begin
          fail($sformatf("ring_out_valid high after edge %s with word %012h%s%s", at_edge(edge_count - 1),
                         ring_out_data, ring_out_data[45] ? " (done set)" : "",
                         ring_out_data == answer(old_read, value) || ring_out_data == answer(old_write, value) ?
                         ", a word sent before the reset" : ""));
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b at edge %s", ring_out_valid, at_edge(edge_count)));
      end

      if (rise_seen && edge_count > rise_edge + READY_EDGE + ANSWER_LIMIT) begin
        fail("no answer to the read sent after the reset");
        answered = 1;
      end
    end
    disable fork;
    window = 0;
    ring_in_valid = 1'b0;

    if (failures == failures_before)
      $display("%s: ring_out_valid low until the new read at edge %s, ring_out_ready back %0d edges after the rise%s",
               label, at_edge(out_edge), READY_EDGE, held_taken ? ", word on ring_out at the fall taken" : "");
    expect_quiet(6, "after the new read");
  endtask

  realtime positions [] = '{0.05ns, 0.5ns, 1.25ns, 2.5ns, 3.75ns, 5.0ns, 6.25ns, 7.5ns, 8.75ns, 9.5ns};
  realtime widths [] = '{0.3ns, 0.8ns, 1.5ns, 2.3ns, 3.1ns, 3.8ns, 4.4ns};
  int      others [] = '{1, 2, 5, 6};

  initial begin
    int taken;
    int out_edge;
    logic [47:0] sent;

    failures = 0;
    trials = 0;
    label = "start";
    window = 0;
    anchor = 0;
    scan_en = 1'b0;
    scan_in = '0;
    quiet_inputs();

    // both resets together, then the ring alone
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #RESET_HOLD;
    core_rst_n = 1'b1;
    #3.3ns;
    ring_rst_n = 1'b1;
    wait_ring_ready(40);

    // latency of a read without a reset
    label = "latency";
    sent = word(OP_READ, 32'h0);
    present(sent, taken);
    out_edge = 0;
    while (out_edge == 0 && edge_count < taken + ANSWER_LIMIT) begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1) out_edge = edge_count;
    end
    if (out_edge == 0) begin
      fail("the read never came out");
      $display("CASE FAIL");
      $finish;
    end
    latency = out_edge - taken;
    if (ring_out_data !== answer(sent, PD_IDLE_RESET))
      fail($sformatf("read answered %012h, expected %012h", ring_out_data, answer(sent, PD_IDLE_RESET)));
    $display("latency: read taken at edge %0d comes out at edge %0d (K = taken + %0d), ring_clk phase %.2fns", taken, out_edge,
             latency, ring_phase);
    expect_quiet(6, "after the latency read");

    // falls in the ring period before K-3, rises before K-3
    foreach (positions[p])
      foreach (widths[w])
        if (positions[p] + widths[w] < 2 * RING_HALF - 0.1ns)
          trial(4, positions[p], widths[w]);

    // longer pulses
    trial(4, 0.5ns, 20ns);
    trial(4, 6.0ns, 35ns);

    // a host that keeps offering a write through the reset
    trial(4, 0.05ns, 0.3ns, 1);
    trial(4, 5.0ns, 4.4ns, 1);
    trial(4, 9.5ns, 0.3ns, 1);
    trial(4, 3.0ns, 20ns, 1);
    trial(1, 2.0ns, 0.3ns, 1);

    // falls at other edges before K
    foreach (others[o]) begin
      trial(others[o], 2.0ns, 0.3ns);
      trial(others[o], 7.7ns, 4.4ns);
      trial(others[o], 3.0ns, 20ns);
    end
    trial(latency, 4.0ns, 1.0ns);
    trial(latency, 4.0ns, 20ns);

    $display("%0d ring reset pulses, %0d failures", trials, failures);
    if (failures == 0) $display("CASE PASS");
    else $display("CASE FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL %0t: time-out", $time);
    $display("CASE FAIL");
    $finish;
  end

endmodule
