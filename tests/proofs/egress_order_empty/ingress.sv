module ingress_lemma (
  input wire         clk,
  input wire         rst,
  input wire         ready,
  input wire [4:0]   ch_shift,
  input wire         req_valid,
  input wire [24:0]  req_line,
  input wire [7:0]   req_tag,
  input wire         req_write,
  input wire         wdata_valid,
  input wire         head_pop,
  input wire         beat_pop
);

  wire       credit;
  wire       head_valid;
  wire [3:0] head_channel;
  wire       head_write;
  wire       beat_valid;
  wire [3:0] beat_channel;
  wire       beat_last;
  wire [2:0] order_count;

  ingress u_ingress (
    .clk (clk), .rst (rst), .scan_en (1'b0), .ready (ready), .ch_shift (ch_shift),
    .host_req_valid (req_valid), .host_req_line (req_line), .host_req_tag (req_tag),
    .host_req_write (req_write), .host_wdata_valid (wdata_valid), .host_wdata (128'd0),
    .host_req_credit (credit),
    .head_valid (head_valid), .head_channel (head_channel), .head_write (head_write), .head_payload (),
    .head_pop (head_pop),
    .beat_valid (beat_valid), .beat_channel (beat_channel), .beat_last (beat_last), .beat_data (),
    .beat_pop (beat_pop),
    .\u_order.count (order_count)
  );

  // requests without a credit back, and granted writes per channel not yet finished
  reg [2:0] outstanding = 3'd0;
  reg [2:0] pending [0:3];
  reg       last_clk = 1'b0;
  reg [2:0] edges = 3'd0;
  wire      powered_up = (edges == 3'd4);
  integer   c;

  always @($global_clock) begin
    last_clk <= clk;
    if (clk && !last_clk && !powered_up) edges <= edges + 3'd1;
  end

  always @(posedge clk) begin
    outstanding <= rst ? 3'd0 : outstanding + (ready && req_valid) - (credit && outstanding != 3'd0);
    for (c = 0; c < 4; c = c + 1) begin
      if (rst) pending[c] <= 3'd0;
      else pending[c] <= pending[c] + (head_pop && head_write && head_channel[c])
                                    - (beat_pop && beat_last && beat_channel[c]);
    end
  end

  always @(*) begin
    if (!powered_up) assume (rst);
    // the host keeps to its four credits
    if (ready && req_valid) assume (outstanding < 3'd4);
    // the channel arbiters grant only a valid head and take only an offered beat
    if (head_pop) assume (head_valid);
    if (beat_pop) assume (beat_valid);
    if (powered_up) begin
      // the channel queue holds one entry per unfinished granted write
      assert (order_count == pending[0] + pending[1] + pending[2] + pending[3]);
      for (c = 0; c < 4; c = c + 1)
        if (beat_valid && beat_channel[c]) assert (pending[c] != 3'd0);
    end
  end

endmodule
