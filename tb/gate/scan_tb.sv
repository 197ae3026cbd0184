`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 15;
  localparam int RING_CHAIN = 14;
  localparam int EXTRA_CYCLES = 64;
  localparam int REPORT_LIMIT = 8;

  `include "dmc_ports.svh"

  dmc_top dut (.*);

  int  length [CHAINS];
  bit  inverted [CHAINS];
  bit  done [CHAINS];
  int  failures;
  int  command_samples;
  int  commands_driven;
  int  commands_unknown;
  bit  shifting;

  // shift clock 100 MHz on both, the ring clock offset as in the top-level bench
  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", c), length[c])
          || !$value$plusargs($sformatf("chain_inverted%0d=%%d", c), inverted[c])) begin
        $display("FAIL chain %0d: no traced length or polarity given", c);
        $fatal(1, "scan_tb needs +chain_lengthN and +chain_invertedN for every chain");
      end
    end
  end

  initial begin
    quiet_inputs();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    // unknown until the pattern starts, so the first known scan_out bit measures the length
    scan_in = 'x;
    shifting = 1'b1;
  end

  // DRAM command outputs, at both core clock edges and at any change while shifting
  task automatic check_commands(string when);
    logic [3:0] cs_n;
    logic [3:0] cke;
    cs_n = {ch3_phy_cs_n, ch2_phy_cs_n, ch1_phy_cs_n, ch0_phy_cs_n};
    cke = {ch3_phy_cke, ch2_phy_cke, ch1_phy_cke, ch0_phy_cke};
    for (int n = 0; n < 4; n++) begin
      if (cs_n[n] !== 1'b1 || cke[n] !== 1'b0) begin
        bit report;
        if (cs_n[n] === 1'b0 || cke[n] === 1'b1) begin
          report = ++commands_driven <= REPORT_LIMIT;
        end else begin
          report = ++commands_unknown <= REPORT_LIMIT;
        end
        if (report) begin
          $display("FAIL ch%0d_phy_cs_n %b ch%0d_phy_cke %b while scan_en is high, %s at %0t ps",
                   n, cs_n[n], n, cke[n], when, $time);
        end
      end
    end
  endtask

  always @(posedge core_clk or negedge core_clk) begin
    if (shifting && $time > 0) begin
      command_samples++;
      check_commands("clock edge");
    end
  end

  always @(ch0_phy_cs_n, ch1_phy_cs_n, ch2_phy_cs_n, ch3_phy_cs_n,
           ch0_phy_cke, ch1_phy_cke, ch2_phy_cke, ch3_phy_cke) begin
    if (shifting && $time > 0) begin
      check_commands("change");
    end
  end

  // one shifter and checker a chain, on the chain's own clock
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    wire clock = (c == RING_CHAIN) ? ring_clk : core_clk;

    initial begin
      bit         pattern [];
      logic       sampled [];
      int         cycles;
      int         compared;
      int         mismatches;
      int         unknown;
      int         first_known;
      bit [31:0]  lfsr;

      #0.1;
      cycles = 2 * length[c] + EXTRA_CYCLES;
      pattern = new[cycles + 1];
      sampled = new[cycles + 1];

      // a walking one ahead of a pseudo-random sequence
      lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (c + 1));
      for (int k = 1; k <= cycles; k++) begin
        if (k <= 16) begin
          pattern[k] = (k == 4);
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern[k] = lfsr[0];
        end
      end

      // the bit for edge k is driven at the falling edge before it, where
      // scan_out is sampled too
      first_known = 0;
      for (int k = 1; k <= cycles; k++) begin
        @(negedge clock);
        sampled[k] = scan_out[c];
        if (first_known == 0 && !$isunknown(sampled[k])) begin
          first_known = k;
        end
        scan_in[c] = pattern[k];
      end
      @(negedge clock);

      compared = 0;
      mismatches = 0;
      unknown = 0;
      for (int k = length[c] + 1; k <= cycles; k++) begin
        compared++;
        if ($isunknown(sampled[k])) begin
          unknown++;
          if (unknown <= REPORT_LIMIT) begin
            $display("FAIL chain %0d: scan_out is %b at shift cycle %0d, after the flush", c, sampled[k], k);
          end
        end else if (sampled[k] !== (pattern[k - length[c]] ^ inverted[c])) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("FAIL chain %0d: scan_out %b at shift cycle %0d, expected %b (input bit %0d)",
                     c, sampled[k], k, pattern[k - length[c]] ^ inverted[c], k - length[c]);
          end
        end
      end

      $display("chain %0d: %0d flops %s, clock %s, %0d bits compared, %0d wrong, %0d unknown, measured length %0d",
               c, length[c], inverted[c] ? "inverted" : "true", c == RING_CHAIN ? "ring_clk" : "core_clk",
               compared, mismatches, unknown, first_known - 1);
      if (first_known - 1 != length[c]) begin
        $display("FAIL chain %0d: first known scan_out bit after %0d cycles, traced length %0d",
                 c, first_known - 1, length[c]);
      end
      if (mismatches > 0 || unknown > 0 || first_known - 1 != length[c]) begin
        failures++;
        report_offset(c, pattern, sampled, cycles);
      end
      done[c] = 1'b1;
    end
  end

  // where a chain does not match, find the delay and polarity at which it does
  task automatic report_offset(int c, bit pattern [], logic sampled [], int cycles);
    for (int delay = 1; delay < cycles - EXTRA_CYCLES; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit matched = 1'b1;
        for (int k = delay + 1; k <= cycles && matched; k++) begin
          if (sampled[k] !== (pattern[k - delay] ^ polarity[0])) begin
            matched = 1'b0;
          end
        end
        if (matched) begin
          $display("FAIL chain %0d: the pattern comes out after %0d cycles %s, traced %0d %s",
                   c, delay, polarity ? "inverted" : "true", length[c], inverted[c] ? "inverted" : "true");
          return;
        end
      end
    end
    $display("FAIL chain %0d: the pattern comes out at no delay", c);
  endtask

  // a run longer than the longest chain needs is a failure
  initial begin
    int longest;
    #0.2;
    longest = 0;
    foreach (length[c]) begin
      longest = (length[c] > longest) ? length[c] : longest;
    end
    #((2 * longest + EXTRA_CYCLES + 16) * 10.0 * 1.5);
    $display("FAIL shift did not end in time");
    $display("SCAN FAIL");
    $fatal(1, "scan shift timed out");
  end

  initial begin
    wait (done.and());
    shifting = 1'b0;
    $display("commands: %0d samples of cs_n and cke, %0d with cs_n low or cke high, %0d unknown",
             command_samples, commands_driven, commands_unknown);
    if (commands_driven > 0 || commands_unknown > 0) begin
      failures++;
    end
    if (failures > 0) begin
      $display("SCAN FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
