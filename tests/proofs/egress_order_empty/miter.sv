module miter (
  input wire           clk,
  input wire           rst,
  input wire           scan_en,
  input wire [3:0]     host_request,
  input wire [3:0]     host_write,
  input wire [127:0]   host_payload,
  input wire [3:0]     beat_offer,
  input wire [3:0]     beat_last,
  input wire [511:0]   beat_data,
  input wire           queue_credit,
  input wire           buffer_credit
);

  wire [3:0]   grant;
  wire [3:0]   take;
  wire         send;
  wire [1:0]   head;
  wire [4:0]   count;

  mutant u_mutant (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .host_request (host_request), .host_write (host_write), .host_payload (host_payload),
    .host_grant (grant),
    .beat_offer (beat_offer), .beat_last (beat_last), .beat_data (beat_data),
    .beat_take (take),
    .queue_credit (queue_credit), .buffer_credit (buffer_credit),
    .xb_req_valid (), .xb_req (), .xb_wdata_valid (), .xb_wdata (),
    .beat_send (send), .order_head (head), .\u_order.count (count)
  );

  // writes granted to each host and not yet finished with their last beat
  reg [2:0] pending [0:3];
  reg       last_clk = 1'b0;
  reg [2:0] edges = 3'd0;
  wire      powered_up = (edges == 3'd4);
  integer   h;

  always @($global_clock) begin
    last_clk <= clk;
    if (clk && !last_clk && !powered_up) edges <= edges + 3'd1;
  end

  always @(posedge clk) begin
    for (h = 0; h < 4; h = h + 1) begin
      if (rst) pending[h] <= 3'd0;
      else pending[h] <= pending[h] + (grant[h] && host_write[h]) - (take[h] && beat_last[h]);
    end
  end

  always @(*) begin
    if (!powered_up) assume (rst);
    for (h = 0; h < 4; h = h + 1) begin
      // a host's credits cover at most four unfinished writes
      if (host_request[h] && host_write[h]) assume (pending[h] < 3'd4);
`ifndef NO_OFFER_RULE
      // a host offers beats only for a write that this channel granted (lemma ingress)
      if (beat_offer[h]) assume (pending[h] != 3'd0);
`endif
    end
    // the write-order queue holds one entry per unfinished write
    assert (count == pending[0] + pending[1] + pending[2] + pending[3]);
    // so the mutant sends exactly when the design would
    assert (send == (count != 5'd0 && beat_offer[head]));
  end

endmodule
