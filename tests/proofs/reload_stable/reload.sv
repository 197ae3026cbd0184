module reload_check #(
  parameter RELOAD_BOUND = 75
) (
  input wire        ring_clk,
  input wire        core_rst,
  input wire        ring_rst,
  input wire        ring_hold,
  input wire        ring_in_valid,
  input wire [47:0] ring_in_data
);

  (* anyconst *) reg [2:0] node_id;

  reg         core_clk = 1'b0;
  wire        reg_write;
  wire [7:0]  reg_index;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        stage_load;
  wire        core_load;
  wire        stage_clk;
  wire        core_reg_clk;

  // the channel's node and registers, wired as in dmc_channel
  node u_ring_node (
    .ring_clk (ring_clk), .ring_rst (ring_rst), .core_clk (core_clk), .core_rst (core_rst),
    .ring_hold (ring_hold), .node_id (node_id), .ring_in_valid (ring_in_valid),
    .ring_in_data (ring_in_data), .ring_out_valid (), .ring_out_data (),
    .reg_write (reg_write), .reg_index (reg_index), .reg_wdata (reg_wdata), .reg_rdata (reg_rdata),
`ifndef DIRECT_COPY
    .stage_load (stage_load),
`endif
    .core_load (core_load)
  );

  regs u_regs (
    .ring_clk (ring_clk), .ring_rst (ring_rst), .core_clk (core_clk), .core_rst (core_rst),
    .scan_en (1'b0), .reg_write (reg_write), .reg_index (reg_index), .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
`ifndef DIRECT_COPY
    .stage_load (stage_load), .stage_clk (stage_clk),
`endif
    .core_load (core_load), .core_reg_clk (core_reg_clk)
  );

  // clocks
  // One step is one core_clk edge, rising or falling, so a ring_clk rise
  // falls with a core_clk rise or half a core period before it. A ring edge
  // with a core rise is not seen by that rise and one half a period earlier
  // is, which stands for either way out of the synchronizer. ring_clk rises
  // after at least eight core_clk rises since its last rise: a 10 ns ring_clk
  // against core_clk of 1.000 ns to 1.176 ns gives eight and a half or more.
  reg       last_core_clk = 1'b1;
  reg       last_ring_clk = 1'b0;
  reg       last_core_rst = 1'b1;
  reg       last_ring_rst = 1'b1;
  reg       last_ring_hold = 1'b1;
  reg [3:0] core_rises = 4'd8;
  reg [2:0] core_edges = 3'd0;
  reg [2:0] ring_edges = 3'd0;

  wire       core_rise = core_clk && !last_core_clk;
  wire       ring_rise = ring_clk && !last_ring_clk;
  wire [3:0] rises_now = (core_rise && core_rises != 4'd15) ? core_rises + 4'd1 : core_rises;
  wire       powered_up = (core_edges == 3'd4) && (ring_edges == 3'd4);

  always @($global_clock) begin
    core_clk <= !core_clk;
    last_core_clk <= core_clk;
    last_ring_clk <= ring_clk;
    last_core_rst <= core_rst;
    last_ring_rst <= ring_rst;
    last_ring_hold <= ring_hold;
    core_rises <= ring_rise ? 4'd0 : rises_now;
    if (core_rise && core_edges != 3'd4) core_edges <= core_edges + 3'd1;
    if (ring_rise && ring_edges != 3'd4) ring_edges <= ring_edges + 3'd1;
  end

  always @(*) begin
    if (ring_rise) assume (rises_now >= 4'd8);
`ifdef RELOAD_CHECK
    // ring_clk keeps running, at most ten core_clk rises apart
    assume (rises_now <= 4'd10);
`endif
    // core_rst and ring_hold are core_clk registers and ring_rst a ring_clk
    // register, as in the top
    if (!core_rise) assume (core_rst == last_core_rst && ring_hold == last_ring_hold);
    if (!ring_rise) assume (ring_rst == last_ring_rst);
    // power-up: both resets and the hold for four rises of each clock
    if (!powered_up) assume (core_rst && ring_rst && ring_hold);
  end

`ifndef RELOAD_CHECK
  // samples of the ring-side registers by core_clk registers
`ifdef DIRECT_COPY
  wire ring_sample = core_reg_clk && !last_core_reg_clk && !last_core_rst;
`else
  wire ring_sample = stage_clk && !last_stage_clk;
`endif
  reg       last_stage_clk = 1'b0;
  reg       last_core_reg_clk = 1'b0;
  reg       ring_sampled = 1'b0;
  reg [2:0] ring_age = 3'd7;

  always @($global_clock) begin
    last_stage_clk <= stage_clk;
    last_core_reg_clk <= core_reg_clk;
    ring_sampled <= ring_sample;
    ring_age <= ring_rise ? 3'd1 : (ring_age == 3'd7) ? 3'd7 : ring_age + 3'd1;
  end

  // No ring_clk rise from the core_clk rise before the sample to half a
  // period after it, so the sampled bits are stable for a full core period
  // before the sampling edge and through it.
  always @(*) begin
    if (powered_up) begin
      if (ring_sample) assert (!ring_rise && ring_age >= 3'd3);
      if (ring_sampled) assert (!ring_rise);
    end
  end
`else
  // reload after a core reset
  // The core side copies within RELOAD_BOUND core_clk rises after the last
  // step with the core reset, the ring reset or the hold.
  reg       last_core_reg_clk = 1'b0;
  reg       reload_pending = 1'b1;
  reg [7:0] reload_wait = 8'd0;
  wire      copy = core_reg_clk && !last_core_reg_clk && !last_core_rst;

  always @($global_clock) begin
    last_core_reg_clk <= core_reg_clk;
    if (core_rst) reload_pending <= 1'b1;
    else if (copy) reload_pending <= 1'b0;
    if (core_rst || ring_rst || ring_hold || !reload_pending) reload_wait <= 8'd0;
    else if (core_rise && reload_wait != 8'd255) reload_wait <= reload_wait + 8'd1;
  end

  always @(*) begin
    if (powered_up) assert (reload_wait <= RELOAD_BOUND);
  end
`endif

endmodule
