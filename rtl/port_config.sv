module port_config (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ring_hold,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        enable,
  output logic [4:0]  ch_shift
);

  localparam logic [7:0] INDEX_CTRL = 8'h00;
  localparam logic [7:0] INDEX_CH_SHIFT = 8'h03;

  logic        reg_write;
  logic [7:0]  reg_index;
  // write data above the register fields is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] reg_rdata;
  logic        core_load;
  logic        stage_load;
  logic        stage_enable;
  logic [4:0]  stage_ch_shift;
  logic        ring_enable;
  logic [4:0]  ring_ch_shift;

  dmc_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ring_hold      (ring_hold),
    .node_id        (3'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_index      (reg_index),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .stage_load     (stage_load),
    .core_load      (core_load)
  );

  // ring side
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_enable <= 1'b0;
      ring_ch_shift <= 5'd0;
    end else if (reg_write) begin
      if (reg_index == INDEX_CTRL) begin
        ring_enable <= reg_wdata[0];
      end
      if (reg_index == INDEX_CH_SHIFT) begin
        ring_ch_shift <= reg_wdata[4:0];
      end
    end
  end

  always_comb begin
    reg_rdata = 32'd0;
    if (reg_index == INDEX_CTRL) begin
      reg_rdata[0] = ring_enable;
    end
    if (reg_index == INDEX_CH_SHIFT) begin
      reg_rdata[4:0] = ring_ch_shift;
    end
  end

  // core side, staged on the node's stage_load and loaded on its core_load
  always_ff @(posedge core_clk) begin
    if (stage_load) begin
      stage_enable <= ring_enable;
      stage_ch_shift <= ring_ch_shift;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      enable <= 1'b0;
      ch_shift <= 5'd0;
    end else if (core_load) begin
      enable <= stage_enable;
      ch_shift <= stage_ch_shift;
    end
  end

endmodule
