module egress_lemma (
  input wire         clk,
  input wire         rst,
  input wire [3:0]   host_request,
  input wire [3:0]   host_write,
  input wire [127:0] host_payload,
  input wire [3:0]   beat_offer,
  input wire [3:0]   beat_last,
  input wire [7:0]   beat_data,
  input wire [7:0]   other_data,
  input wire         queue_credit,
  input wire         buffer_credit
);

  wire [3:0]   grant;
  wire [3:0]   take;
  wire         req_valid;
  wire [33:0]  req;
  wire         wdata_valid;
  wire [127:0] wdata;
  wire [3:0]   other_grant;
  wire [3:0]   other_take;
  wire         other_req_valid;
  wire [33:0]  other_req;
  wire         other_wdata_valid;
  wire [127:0] other_wdata;
  reg  [7:0]   mixed_data;
  wire [511:0] lanes;
  wire [511:0] other_lanes;
  integer      h;

  // the second copy sees other data on every lane that is not offered
  always @(*) begin
    for (h = 0; h < 4; h = h + 1) begin
`ifdef OFFERED_LANES
      mixed_data[2*h +: 2] = beat_offer[h] ? other_data[2*h +: 2] : beat_data[2*h +: 2];
`else
      mixed_data[2*h +: 2] = beat_offer[h] ? beat_data[2*h +: 2] : other_data[2*h +: 2];
`endif
    end
  end

  genvar lane;
  for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
    assign lanes[128*lane +: 128] = {126'd0, beat_data[2*lane +: 2]};
    assign other_lanes[128*lane +: 128] = {126'd0, mixed_data[2*lane +: 2]};
  end

  egress u_egress (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .host_request (host_request), .host_write (host_write), .host_payload (host_payload),
    .host_grant (grant),
    .beat_offer (beat_offer), .beat_last (beat_last), .beat_data (lanes),
    .beat_take (take),
    .queue_credit (queue_credit), .buffer_credit (buffer_credit),
    .xb_req_valid (req_valid), .xb_req (req), .xb_wdata_valid (wdata_valid), .xb_wdata (wdata)
  );

  egress u_other (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .host_request (host_request), .host_write (host_write), .host_payload (host_payload),
    .host_grant (other_grant),
    .beat_offer (beat_offer), .beat_last (beat_last), .beat_data (other_lanes),
    .beat_take (other_take),
    .queue_credit (queue_credit), .buffer_credit (buffer_credit),
    .xb_req_valid (other_req_valid), .xb_req (other_req),
    .xb_wdata_valid (other_wdata_valid), .xb_wdata (other_wdata)
  );

  reg       last_clk = 1'b0;
  reg [2:0] edges = 3'd0;
  wire      powered_up = (edges == 3'd4);

  always @($global_clock) begin
    last_clk <= clk;
    if (clk && !last_clk && !powered_up) edges <= edges + 3'd1;
  end

  always @(*) begin
    if (!powered_up) assume (rst);
    if (powered_up) begin
      // a head is granted only when it asks, and a beat taken only when offered
      assert ((grant & ~host_request) == 4'b0000);
      assert ((take & ~beat_offer) == 4'b0000);

      // data of a lane that is not offered reaches no output
      assert (other_grant == grant);
      assert (other_take == take);
      assert (other_req_valid == req_valid);
      assert (other_req == req);
      assert (other_wdata_valid == wdata_valid);
      assert (other_wdata == wdata);
    end
  end

endmodule
