module port_host_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ready,
  input  logic [4:0]   ch_shift,
  input  logic         host_req_valid,
  input  logic [24:0]  host_req_line,
  input  logic [7:0]   host_req_tag,
  input  logic         host_req_write,
  input  logic         host_wdata_valid,
  input  logic [127:0] host_wdata,
  output logic         host_req_credit,
  output logic         head_valid,
  output logic [3:0]   head_channel,
  output logic         head_write,
  output logic [31:0]  head_payload,
  input  logic         head_pop,
  output logic         beat_valid,
  output logic [3:0]   beat_channel,
  output logic         beat_last,
  output logic [127:0] beat_data,
  input  logic         beat_pop
);

  logic         request_valid;
  logic [24:0]  request_line;
  logic [7:0]   request_tag;
  logic         request_write;
  logic         wdata_write;
  logic [1:0]   channel_index;
  logic [3:0]   channel_select;
  logic [22:0]  local_line;
  logic [35:0]  ingress_entry;
  logic         wdata_empty;
  logic         order_empty;
  logic [1:0]   beat_index;
  logic         read_done;
  logic         write_done;
  logic [2:0]   credits_owed;
  logic [2:0]   credits_due;

  // host request register
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= ready && host_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_line <= host_req_line;
    request_tag <= host_req_tag;
    request_write <= host_req_write;
  end

  // channel select and channel-local line address
  always_comb begin
    channel_index = 2'd0;
    for (int i = 0; i < 24; i++) begin
      if (ch_shift == 5'(i)) begin
        channel_index = request_line[i +: 2];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 23; i++) begin
      local_line[i] = (5'(i) < ch_shift) ? request_line[i] : request_line[i + 2];
    end
  end

  always_comb begin
    channel_select = 4'b0000;
    channel_select[channel_index] = 1'b1;
  end

  assign ingress_entry = {channel_select, request_write, request_tag, local_line};

  // ingress queue
  // The payload sits behind clock gates. The channel and direction of each
  // request are also kept in a small queue whose head is a register, so the
  // channel arbiters start from flops.
  port_control_queue #(.WIDTH(5), .DEPTH(4)) u_control (
    .clk        (clk),
    .rst        (rst),
    .push       (request_valid),
    .push_data  (ingress_entry[35:31]),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  ({head_channel, head_write})
  );

  // the control queue gives the fill level, so the queue's own empty flag has no reader
  /* verilator lint_off PINCONNECTEMPTY */
  port_fifo #(.WIDTH(32), .DEPTH(4)) u_ingress (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (request_valid),
    .push       (request_valid),
    .write_data (ingress_entry[31:0]),
    .pop        (head_pop),
    .head_data  (head_payload),
    .empty      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // write-data queue
  // Beats go from the host pins straight into the free slot, which serves as
  // the input register of the write data. The free slot is written every
  // cycle and kept only on a push, so the host's valid does not reach the
  // clock gate enables, whose clock comes ahead of the registers'.
  assign wdata_write = ready && host_wdata_valid;

  port_fifo #(.WIDTH(128), .DEPTH(16)) u_wdata (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (1'b1),
    .push       (wdata_write),
    .write_data (host_wdata),
    .pop        (beat_pop),
    .head_data  (beat_data),
    .empty      (wdata_empty)
  );

  // channels of granted writes, oldest first
  // The free slot is written every cycle and kept only on a push, so the
  // late grant does not reach the clock gate enables.
  port_fifo #(.WIDTH(4), .DEPTH(4)) u_order (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (1'b1),
    .push       (head_pop && head_write),
    .write_data (head_channel),
    .pop        (beat_pop && beat_last),
    .head_data  (beat_channel),
    .empty      (order_empty)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 2'd0;
    end else if (beat_pop) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  assign beat_valid = !wdata_empty && !order_empty;
  assign beat_last = (beat_index == 2'd3);

  // credit return, one pulse per cycle
  assign read_done = head_pop && !head_write;
  assign write_done = beat_pop && beat_last;
  assign credits_due = credits_owed + 3'(read_done) + 3'(write_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= 3'd0;
      host_req_credit <= 1'b0;
    end else begin
      credits_owed <= credits_due - 3'(credits_due != 3'd0);
      host_req_credit <= (credits_due != 3'd0);
    end
  end

endmodule
