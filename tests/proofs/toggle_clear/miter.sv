module miter (
  input wire        ring_clk,
  input wire        ring_rst,
  input wire        core_clk,
  input wire        core_rst,
  input wire        ring_hold,
  input wire [2:0]  node_id,
  input wire        ring_in_valid,
  input wire [47:0] ring_in_data,
  input wire [31:0] reg_rdata
);

  wire        original_ring_out_valid;
  wire [47:0] original_ring_out_data;
  wire        original_reg_write;
  wire [7:0]  original_reg_index;
  wire [31:0] original_reg_wdata;
  wire        original_stage_load;
  wire        original_core_load;
  wire        mutant_ring_out_valid;
  wire [47:0] mutant_ring_out_data;
  wire        mutant_reg_write;
  wire [7:0]  mutant_reg_index;
  wire [31:0] mutant_reg_wdata;
  wire        mutant_stage_load;
  wire        mutant_core_load;

  original u_original (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ring_hold      (ring_hold),
    .node_id        (node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (original_ring_out_valid),
    .ring_out_data  (original_ring_out_data),
    .reg_write      (original_reg_write),
    .reg_index      (original_reg_index),
    .reg_wdata      (original_reg_wdata),
    .reg_rdata      (reg_rdata),
    .stage_load     (original_stage_load),
    .core_load      (original_core_load)
  );

  mutant u_mutant (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ring_hold      (ring_hold),
    .node_id        (node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (mutant_ring_out_valid),
    .ring_out_data  (mutant_ring_out_data),
    .reg_write      (mutant_reg_write),
    .reg_index      (mutant_reg_index),
    .reg_wdata      (mutant_reg_wdata),
    .reg_rdata      (reg_rdata),
    .stage_load     (mutant_stage_load),
    .core_load      (mutant_core_load)
  );

  // clocks: core_clk toggles in every step, ring_clk is free and may stop
  reg       last_core_clk = 1'b0;
  reg       last_ring_clk = 1'b0;
  reg [2:0] core_edges = 3'd0;
  reg [2:0] ring_edges = 3'd0;
  wire      powered_up = (core_edges == 3'd4) && (ring_edges == 3'd4);
  reg [2:0] flushed_edges = 3'd0;

  always @($global_clock) begin
    last_core_clk <= core_clk;
    last_ring_clk <= ring_clk;
    if (core_clk && !last_core_clk && !powered_up && core_edges != 3'd4) core_edges <= core_edges + 3'd1;
    if (ring_clk && !last_ring_clk && !powered_up && ring_edges != 3'd4) ring_edges <= ring_edges + 3'd1;
    if (core_clk && !last_core_clk && powered_up && flushed_edges != 3'd4) flushed_edges <= flushed_edges + 3'd1;
  end

  always @(*) begin
    assume (core_clk != last_core_clk);
    // power-up: both resets high together for four rising edges of each clock
    if (!powered_up) assume (core_rst && ring_rst);
    if (powered_up) begin
      assert (mutant_ring_out_valid == original_ring_out_valid);
      assert (mutant_ring_out_data == original_ring_out_data);
      assert (mutant_reg_write == original_reg_write);
      assert (mutant_reg_index == original_reg_index);
      assert (mutant_reg_wdata == original_reg_wdata);
      // stage_load has no reset, and the copies' start states reach it
      // through the synchronizer until four core edges after power-up
      if (flushed_edges == 3'd4) assert (mutant_stage_load == original_stage_load);
      assert (mutant_core_load == original_core_load);
    end
  end

endmodule
