module top_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_early,
  input  logic        ring_rst_sync,
  input  logic        port_ring_rst,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_ready,
  output logic        port_in_valid,
  output logic [47:0] port_in_data,
  input  logic        return_valid,
  input  logic [47:0] return_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data
);

  logic ready;
  logic return_valid_q;
  logic reset_gate;

  // ring_rst_early is set without a clock, so no register takes it. It only
  // forces ring_out_ready and ring_out_valid low from the assertion until the
  // registered ring_rst_sync takes over at the second ring edge, whatever the
  // pulse's width.
  assign reset_gate = ring_rst_early || ring_rst_sync;

  // ready follows the port ring reset, which ends last
  always_ff @(posedge ring_clk) begin
    ready <= !ring_rst_sync && !port_ring_rst;
  end

  assign ring_out_ready = ready && !reset_gate;

  // ring input register
  // A word taken at the first two edges of a reset, which the host sees
  // refused, is lost with the other words in flight.
  always_ff @(posedge ring_clk) begin
    port_in_valid <= ring_in_valid && ready && !ring_rst_sync;
    port_in_data <= ring_in_data;
  end

  // ring return register
  // Cleared from ring_rst_sync until the port leaves its reset, so no word that
  // was in flight at the reset comes out afterwards.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_sync || port_ring_rst) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= return_valid;
    end
  end

  assign ring_out_valid = return_valid_q && !reset_gate;

  always_ff @(posedge ring_clk) begin
    ring_out_data <= return_data;
  end

endmodule
