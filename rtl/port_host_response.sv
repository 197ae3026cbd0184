module port_host_response (
  input  logic              clk,
  input  logic              rst,
  input  logic [3:0]        channel_request,
  input  logic [3:0][137:0] channel_beat,
  output logic [3:0]        channel_take,
  output logic              host_rsp_valid,
  output logic [7:0]        host_rsp_tag,
  output logic [1:0]        host_rsp_beat,
  output logic [127:0]      host_rsp_data
);

  logic [137:0] selected;

  // round-robin pick over the channels
  port_arbiter u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (channel_request),
    .grant   (channel_take)
  );

  always_comb begin
    selected = 138'd0;
    for (int c = 0; c < 4; c++) begin
      selected = selected | (channel_beat[c] & {138{channel_take[c]}});
    end
  end

  // host response register
  always_ff @(posedge clk) begin
    if (rst) begin
      host_rsp_valid <= 1'b0;
    end else begin
      host_rsp_valid <= (channel_take != 4'b0000);
    end
  end

  always_ff @(posedge clk) begin
    {host_rsp_tag, host_rsp_beat, host_rsp_data} <= selected;
  end

endmodule
