`timescale 1ns/1ps

module xstate_tb;

  localparam realtime CORE_PERIOD = 1.0ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime RESET_HOLD = 100ns;
  localparam int IDLE_CYCLES = 200;
  localparam int STARTUP_LIMIT = 4000;
  localparam int REPORT_LIMIT = 8;

  localparam int CORE_OUTPUTS = 4 * 3 + 4 * 9;

  `include "dmc_ports.svh"

  dmc_top dut (.*);

  logic [CORE_OUTPUTS-1:0] core_outputs;
  string                   core_names [CORE_OUTPUTS];
  logic [1:0]              ring_outputs;
  string                   ring_names [2] = '{"ring_out_valid", "ring_out_ready"};
  realtime                 core_known_at [CORE_OUTPUTS];
  realtime                 ring_known_at [2];
  int                      core_unknown [CORE_OUTPUTS];
  int                      ring_unknown [2];
  realtime                 asserted_at;
  bit                      checking;
  int                      samples;
  int                      failures;

  // control outputs named in the interface
  assign core_outputs = {
    host3_ready, host3_req_credit, host3_rsp_valid,
    host2_ready, host2_req_credit, host2_rsp_valid,
    host1_ready, host1_req_credit, host1_rsp_valid,
    host0_ready, host0_req_credit, host0_rsp_valid,
    ch3_phy_phase, ch3_phy_cke, ch3_phy_cs_n, ch3_phy_ras_n, ch3_phy_cas_n, ch3_phy_we_n, ch3_phy_wrdata_en, ch3_phy_rddata_en,
    ch2_phy_phase, ch2_phy_cke, ch2_phy_cs_n, ch2_phy_ras_n, ch2_phy_cas_n, ch2_phy_we_n, ch2_phy_wrdata_en, ch2_phy_rddata_en,
    ch1_phy_phase, ch1_phy_cke, ch1_phy_cs_n, ch1_phy_ras_n, ch1_phy_cas_n, ch1_phy_we_n, ch1_phy_wrdata_en, ch1_phy_rddata_en,
    ch0_phy_phase, ch0_phy_cke, ch0_phy_cs_n, ch0_phy_ras_n, ch0_phy_cas_n, ch0_phy_we_n, ch0_phy_wrdata_en, ch0_phy_rddata_en
  };
  assign ring_outputs = {ring_out_ready, ring_out_valid};

  initial begin
    static string phy [7] = '{"rddata_en", "wrdata_en", "we_n", "cas_n", "ras_n", "cs_n", "cke"};
    static string host [3] = '{"rsp_valid", "req_credit", "ready"};
    static int index = 0;
    for (int n = 0; n < 4; n++) begin
      for (int b = 0; b < 9; b++) begin
        core_names[index++] = $sformatf("ch%0d_phy_%s", n, b < 7 ? phy[b] : $sformatf("phase[%0d]", b - 7));
      end
    end
    for (int n = 0; n < 4; n++) begin
      for (int b = 0; b < 3; b++) begin
        core_names[index++] = $sformatf("host%0d_%s", n, host[b]);
      end
    end
  end

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // outputs sampled mid-cycle, each clock for its own outputs
  always @(negedge core_clk) begin
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      if ($isunknown(core_outputs[i])) begin
        if (checking) begin
          core_unknown[i]++;
          if (core_unknown[i] <= REPORT_LIMIT) begin
            $display("FAIL %s is %b at %0t ps, after reset", core_names[i], core_outputs[i], $time);
          end
        end
        core_known_at[i] = 0;
      end else if (core_known_at[i] == 0 && asserted_at > 0) begin
        core_known_at[i] = $realtime;
      end
    end
    samples += checking;
  end

  always @(negedge ring_clk) begin
    for (int i = 0; i < 2; i++) begin
      if ($isunknown(ring_outputs[i])) begin
        if (checking) begin
          ring_unknown[i]++;
          if (ring_unknown[i] <= REPORT_LIMIT) begin
            $display("FAIL %s is %b at %0t ps, after reset", ring_names[i], ring_outputs[i], $time);
          end
        end
        ring_known_at[i] = 0;
      end else if (ring_known_at[i] == 0 && asserted_at > 0) begin
        ring_known_at[i] = $realtime;
      end
    end
  end

  task automatic ring_word(logic [1:0] operation, logic [2:0] node, logic [7:0] index, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'b00, 1'b0, operation, node, index, data};
  endtask

  initial begin
    int cycles;

    // power-up: state and resets unknown while the clocks run
    quiet_inputs();
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'bx;
    ring_rst_n = 1'bx;
    #20ns;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    asserted_at = $realtime;
    #RESET_HOLD;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("resets asserted at %.3f ns, released at %.3f ns", asserted_at, $realtime);

    repeat (IDLE_CYCLES) @(posedge core_clk);

    // start-up through the ring: T_INIT, then init and enable in every node
    wait (ring_out_ready === 1'b1);
    ring_word(2'd0, 3'd7, 8'h20, 32'd20);
    ring_word(2'd0, 3'd7, 8'h00, 32'h3);
    ring_word(2'd2, 3'd7, 8'h00, 32'h0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    cycles = 0;
    while (!(host0_ready === 1'b1 && host1_ready === 1'b1 && host2_ready === 1'b1 && host3_ready === 1'b1)
           && cycles < STARTUP_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= STARTUP_LIMIT) begin
      $display("FAIL hostN_ready not all high %0d core cycles after the start-up commit", STARTUP_LIMIT);
      failures++;
    end else begin
      $display("start-up: every hostN_ready high %0d core cycles after the commit", cycles);
    end
    repeat (IDLE_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $display("output\tknown after assertion (ns)\tunknown samples after release");
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      $display("%s\t%s\t%0d", core_names[i],
               core_known_at[i] == 0 ? "never" : $sformatf("%.3f", core_known_at[i] - asserted_at), core_unknown[i]);
      failures += (core_unknown[i] > 0);
    end
    for (int i = 0; i < 2; i++) begin
      $display("%s\t%s\t%0d", ring_names[i],
               ring_known_at[i] == 0 ? "never" : $sformatf("%.3f", ring_known_at[i] - asserted_at), ring_unknown[i]);
      failures += (ring_unknown[i] > 0);
    end
    $display("%0d core cycles checked", samples);

    if (failures > 0) begin
      $display("XSTATE FAIL");
      $error("unknown control outputs after reset");
    end else begin
      $display("XSTATE PASS");
    end
    $finish;
  end

endmodule
