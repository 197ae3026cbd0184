module port_channel_egress (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [3:0]            host_request,
  input  logic [3:0]            host_write,
  input  logic [3:0][31:0]      host_payload,
  output logic [3:0]            host_grant,
  input  logic [3:0]            beat_offer,
  input  logic [3:0]            beat_last,
  input  logic [3:0][127:0]     beat_data,
  output logic [3:0]            beat_take,
  input  logic                  queue_credit,
  input  logic                  buffer_credit,
  output logic                  xb_req_valid,
  output logic [33:0]           xb_req,
  output logic                  xb_wdata_valid,
  output logic [127:0]          xb_wdata
);

  logic [5:0]   queue_credits;
  logic [5:0]   queue_next;
  logic [5:0]   buffer_credits;
  logic [5:0]   buffer_next;
  logic         queue_available;
  logic         buffer_available;
  logic [3:0]   eligible;
  logic         granted;
  logic         granted_write;
  logic [1:0]   granted_host;
  logic [31:0]  granted_payload;
  logic [1:0]   order_head;
  logic         order_empty;
  logic         beat_send;
  logic [127:0] beat_selected;
  logic         wdata_clk;

  // credits from the channel
  // The nonzero flags are registered beside the counts to keep the compare
  // out of the arbitration path.
  always_comb begin
    queue_next = queue_credits;
    if (queue_credit && !granted) begin
      queue_next = queue_credits + 6'd1;
    end else if (granted && !queue_credit) begin
      queue_next = queue_credits - 6'd1;
    end
  end

  always_comb begin
    buffer_next = buffer_credits;
    if (buffer_credit && !granted_write) begin
      buffer_next = buffer_credits + 6'd1;
    end else if (granted_write && !buffer_credit) begin
      buffer_next = buffer_credits - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_credits <= 6'd0;
      queue_available <= 1'b0;
      buffer_credits <= 6'd0;
      buffer_available <= 1'b0;
    end else begin
      queue_credits <= queue_next;
      queue_available <= (queue_next != 6'd0);
      buffer_credits <= buffer_next;
      buffer_available <= (buffer_next != 6'd0);
    end
  end

  // round-robin grant over the hosts
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      eligible[h] = host_request[h] && queue_available && (buffer_available || !host_write[h]);
    end
  end

  port_arbiter u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (eligible),
    .grant   (host_grant)
  );

  assign granted = (host_grant != 4'b0000);
  assign granted_write = |(host_grant & host_write);

  always_comb begin
    granted_host = 2'd0;
    granted_payload = 32'd0;
    for (int h = 0; h < 4; h++) begin
      if (host_grant[h]) begin
        granted_host = granted_host | 2'(h);
      end
      granted_payload = granted_payload | (host_payload[h] & {32{host_grant[h]}});
    end
  end

  // request output register
  always_ff @(posedge clk) begin
    if (rst) begin
      xb_req_valid <= 1'b0;
    end else begin
      xb_req_valid <= granted;
    end
  end

  // the payload select is zero without a grant, so the register needs no enable
  always_ff @(posedge clk) begin
    xb_req <= {granted_host, granted_payload};
  end

  // hosts of granted writes, in grant order
  port_fifo #(.WIDTH(2), .DEPTH(16)) u_order (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (1'b1),
    .push       (granted_write),
    .write_data (granted_host),
    .pop        (beat_send && beat_last[order_head]),
    .head_data  (order_head),
    .empty      (order_empty)
  );

  // write beats in grant order
  assign beat_send = !order_empty && beat_offer[order_head];

  always_comb begin
    beat_take = 4'b0000;
    beat_take[order_head] = beat_send;
  end

  always_comb begin
    beat_selected = 128'd0;
    for (int h = 0; h < 4; h++) begin
      beat_selected = beat_selected | (beat_data[h] & {128{beat_take[h]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xb_wdata_valid <= 1'b0;
    end else begin
      xb_wdata_valid <= beat_send;
    end
  end

  dmc_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (beat_send),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    xb_wdata <= beat_selected;
  end

endmodule
