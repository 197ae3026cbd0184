module top_reset (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  output logic host_block,
  output logic port_core_rst,
  output logic channel_core_head,
  output logic channel_cold_head,
  output logic ring_hold,
  output logic ring_rst_early,
  output logic ring_rst_sync,
  output logic port_ring_rst,
  output logic channel_ring_rst
);

  logic       core_rst_early;
  logic       core_rst_delay;
  logic       core_rst_sync;
  logic [1:0] core_rst_stage;
  logic [1:0] port_rst_trail;
  logic       cold_rst_early;
  logic       cold_rst_delay;
  logic       cold_ring_sync;
  logic       ring_rst_delay;
  logic [1:0] ring_rst_stage;

  // core reset
  dmc_reset_sync u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst_early)
  );

  always_ff @(posedge core_clk) begin
    core_rst_delay <= core_rst_early;
    core_rst_sync <= core_rst_delay;
    core_rst_stage <= {core_rst_stage[0], core_rst_sync};
  end

  // every channel takes core_rst_sync through two stages of its own
  assign channel_core_head = core_rst_sync;

  // the port reset spans both stages, so it starts first and ends last
  always_ff @(posedge core_clk) begin
    port_core_rst <= core_rst_sync || core_rst_stage[0] || core_rst_stage[1];
    port_rst_trail <= {port_rst_trail[0], port_core_rst};
  end

  // a reset pulse shorter than a cycle releases the synchronizer before the
  // port's own registered reset has cleared its ready, so host ready stays
  // blocked until the port reset has reached the ready register
  assign host_block = core_rst_early || core_rst_delay || core_rst_sync || (core_rst_stage != 2'b00) || port_core_rst || (port_rst_trail != 2'b00);

  // both resets together
  dmc_reset_sync u_cold_sync (
    .clk   (core_clk),
    .rst_n (ring_rst_n),
    .rst   (cold_rst_early)
  );

  always_ff @(posedge core_clk) begin
    cold_rst_delay <= cold_rst_early;
    cold_ring_sync <= cold_rst_delay;
  end

  assign channel_cold_head = cold_ring_sync && core_rst_sync;

  // ring reset seen on core_clk, ahead of the ring-side reset
  assign ring_hold = cold_ring_sync;

  // ring reset
  dmc_reset_sync u_ring_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst_early)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst_delay <= ring_rst_early;
    ring_rst_sync <= ring_rst_delay;
    ring_rst_stage <= {ring_rst_stage[0], ring_rst_sync};
  end

  assign channel_ring_rst = ring_rst_stage[1];

  always_ff @(posedge ring_clk) begin
    port_ring_rst <= ring_rst_sync || ring_rst_stage[0] || ring_rst_stage[1];
  end

endmodule
