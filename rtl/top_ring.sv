module top_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_early,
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
  logic early_seen;

  // ready follows the port ring reset, which ends last
  // A pulse shorter than a ring_clk period lets ring_rst_early fall at the
  // second ring edge, before the port ring reset has risen at the third.
  // ready therefore also stays low while ring_rst_early, or its copy one edge
  // later, is high, so that ring_out_ready stays low from the assertion until
  // the port has left its reset, whatever the pulse's width.
  always_ff @(posedge ring_clk) begin
    early_seen <= ring_rst_early;
    ready <= !port_ring_rst && !ring_rst_early && !early_seen;
  end

  assign ring_out_ready = ready && !ring_rst_early;

  // ring input register
  always_ff @(posedge ring_clk) begin
    port_in_valid <= ring_in_valid && ring_out_ready;
    port_in_data <= ring_in_data;
  end

  // ring return register
  // Cleared from the first edge of a ring reset until the port leaves it, so
  // no word that was in flight at the reset comes out afterwards.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_early || port_ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= return_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= return_data;
  end

endmodule
