module miter #(
  parameter RING_LEVEL = 2
) (
  input wire        core_clk,
  input wire        ring_clk,
  input wire        core_rst_n,
  input wire        ring_rst_n,
  input wire        ring_in_valid,
  input wire [47:0] ring_in_data,
  input wire        return_valid,
  input wire [47:0] return_data
);

  // the top's reset pipeline and ring input, wired as in dmc_top
  wire        ring_hold;
  wire        ring_rst_early;
  wire        ring_rst_sync;
  wire        port_core_rst;
  wire        port_ring_rst;
  wire        port_in_valid;
  wire [47:0] port_in_data;

  reset u_reset (
    .core_clk (core_clk), .ring_clk (ring_clk), .core_rst_n (core_rst_n), .ring_rst_n (ring_rst_n),
    .host_block (), .port_core_rst (port_core_rst), .channel_core_head (), .channel_cold_head (),
    .ring_hold (ring_hold), .ring_rst_early (ring_rst_early), .ring_rst_sync (ring_rst_sync),
    .port_ring_rst (port_ring_rst), .channel_ring_rst ()
  );

  ring u_ring (
    .ring_clk (ring_clk), .ring_rst_early (ring_rst_early), .ring_rst_sync (ring_rst_sync),
    .port_ring_rst (port_ring_rst), .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_ready (), .port_in_valid (port_in_valid), .port_in_data (port_in_data),
    .return_valid (return_valid), .return_data (return_data), .ring_out_valid (), .ring_out_data ()
  );

  // the port's own copy of its core reset, as in dmc_port
  reg core_reset = 1'b0;
  always @(posedge core_clk) core_reset <= port_core_rst;

  wire        original_valid;
  wire [47:0] original_data;
  wire        original_enable;
  wire [4:0]  original_ch_shift;
  wire        mutant_valid;
  wire [47:0] mutant_data;
  wire        mutant_enable;
  wire [4:0]  mutant_ch_shift;

  original u_original (
    .ring_clk (ring_clk), .ring_rst (port_ring_rst), .core_clk (core_clk), .core_rst (core_reset),
    .ring_hold (ring_hold), .ring_in_valid (port_in_valid), .ring_in_data (port_in_data),
    .ring_out_valid (original_valid), .ring_out_data (original_data),
    .enable (original_enable), .ch_shift (original_ch_shift)
  );

  mutant u_mutant (
    .ring_clk (ring_clk), .ring_rst (port_ring_rst), .core_clk (core_clk), .core_rst (core_reset),
    .ring_hold (ring_hold), .ring_in_valid (port_in_valid), .ring_in_data (port_in_data),
    .ring_out_valid (mutant_valid), .ring_out_data (mutant_data),
    .enable (mutant_enable), .ch_shift (mutant_ch_shift)
  );

  // clocks: core_clk toggles in every step, ring_clk holds each level for
  // at least RING_LEVEL steps and may stop, so RING_LEVEL 2 gives a ring
  // period of at least two core cycles
  reg       last_core_clk = 1'b0;
  reg       last_ring_clk = 1'b0;
  reg [3:0] ring_steps = 4'd0;
  reg [2:0] core_edges = 3'd0;
  reg [2:0] ring_edges = 3'd0;
  wire      powered_up = (core_edges == 3'd4) && (ring_edges == 3'd4);

  always @($global_clock) begin
    last_core_clk <= core_clk;
    last_ring_clk <= ring_clk;
    if (ring_clk != last_ring_clk) ring_steps <= 4'd1;
    else if (ring_steps != 4'd15) ring_steps <= ring_steps + 4'd1;
    if (core_clk && !last_core_clk && core_edges != 3'd4) core_edges <= core_edges + 3'd1;
    if (ring_clk && !last_ring_clk && ring_edges != 3'd4) ring_edges <= ring_edges + 3'd1;
  end

  always @(*) begin
    assume (core_clk != last_core_clk);
    if (ring_clk != last_ring_clk) assume (ring_steps >= RING_LEVEL);
    // power-up: both resets asserted for four rising edges of each clock
    if (!powered_up) assume (!core_rst_n && !ring_rst_n);
    if (powered_up) begin
      assert (mutant_enable == original_enable);
      assert (mutant_ch_shift == original_ch_shift);
      assert (mutant_valid == original_valid);
      assert (mutant_data == original_data);
    end
  end

endmodule
