module channel_lemma (
  input wire         clk,
  input wire         core_rst,
  input wire         rddata_valid,
  input wire         reserve,
  input wire [7:0]   payload_tag,
  input wire [1:0]   payload_port,
  input wire         read_issue,
  input wire         rsp_credit,
  input wire [63:0]  rdata_lo,
  input wire [63:0]  rdata_hi
);

  reg        core_reset = 1'b1;
  wire       output_reset = core_rst || core_reset;
  wire       rsp_valid;
  wire [1:0] rsp_port;
  wire       station_valid;
  wire [1:0] station_port;

  always @(posedge clk) core_reset <= core_rst;

  channel u_channel (
    .clk (clk), .rst (core_reset), .output_rst (output_reset), .scan_en (1'b0),
    .phy_rddata_valid (rddata_valid), .phy_rddata (128'd0),
    .reserve (reserve), .space (), .payload_tag (payload_tag), .payload_port (payload_port),
    .read_issue (read_issue), .beats_expected (),
    .xb_rsp_credit (rsp_credit), .xb_rsp_valid (rsp_valid), .xb_rsp_data (), .xb_rsp_tag (),
    .xb_rsp_beat (), .xb_rsp_port (rsp_port),
    .\u_rbuf_lo.clk (), .\u_rbuf_lo.wen (), .\u_rbuf_lo.waddr (), .\u_rbuf_lo.wdata (),
    .\u_rbuf_lo.ren (), .\u_rbuf_lo.raddr (), .\u_rbuf_lo.rdata (rdata_lo),
    .\u_rbuf_hi.clk (), .\u_rbuf_hi.wen (), .\u_rbuf_hi.waddr (), .\u_rbuf_hi.wdata (),
    .\u_rbuf_hi.ren (), .\u_rbuf_hi.raddr (), .\u_rbuf_hi.rdata (rdata_hi)
  );

  station u_station (.clk (clk), .d ({rsp_valid, rsp_port}), .q ({station_valid, station_port}));

  reg       last_clk = 1'b0;
  reg [2:0] edges = 3'd0;
  reg [1:0] last_port = 2'd0;
  reg [1:0] reset_seen = 2'b11;

  always @($global_clock) begin
    last_clk <= clk;
    if (clk && !last_clk) begin
      if (edges != 3'd4) edges <= edges + 3'd1;
      last_port <= station_port;
      reset_seen <= {reset_seen[0], core_reset};
    end
  end

  // the port at the far end of the link changes only with a beat, or just after a reset
  always @(*) begin
    if (edges != 3'd4) assume (core_rst);
    if (edges == 3'd4 && station_port != last_port) assert (station_valid || core_reset || reset_seen != 2'b00);
  end

endmodule

module arbiter_lemma (
  input wire       clk,
  input wire       rst,
  input wire [3:0] request
);

  wire [3:0] grant;
  reg  [2:0] edges = 3'd0;

  arbiter u_arbiter (.clk (clk), .rst (rst), .request (request), .grant (grant));

  always @(posedge clk) if (edges != 3'd4) edges <= edges + 3'd1;

  // a head is taken only when it asks
  always @(*) begin
    if (edges != 3'd4) assume (rst);
    if (edges == 3'd4) assert ((grant & ~request) == 4'b0000);
  end

endmodule
