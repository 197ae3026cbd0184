module miter (
  input wire           clk,
  input wire           port_rst,
  input wire           channel_rst,
  input wire           scan_en,
  input wire [3:0]     host_request,
  input wire [3:0]     host_write,
  input wire [127:0]   host_payload,
  input wire [3:0]     beat_offer,
  input wire [3:0]     beat_last,
  input wire [511:0]   beat_data,
  input wire           queue_credit,
  input wire           buffer_credit,
  input wire           alloc,
  input wire [5:0]     alloc_entry,
  input wire           line_read,
  input wire [6:0]     line_read_address,
  input wire           line_free,
  input wire [4:0]     line_free_index,
  input wire [63:0]    rdata_lo,
  input wire [63:0]    rdata_hi
);

  // egress outputs other than xb_wdata
  wire [42:0]  original_outputs;
  wire [42:0]  mutant_outputs;
  wire [127:0] original_wdata;
  wire [127:0] mutant_wdata;

  original u_original (
    .clk (clk), .rst (port_rst), .scan_en (scan_en),
    .host_request (host_request), .host_write (host_write), .host_payload (host_payload),
    .host_grant (original_outputs[3:0]),
    .beat_offer (beat_offer), .beat_last (beat_last), .beat_data (beat_data),
    .beat_take (original_outputs[7:4]),
    .queue_credit (queue_credit), .buffer_credit (buffer_credit),
    .xb_req_valid (original_outputs[8]), .xb_req (original_outputs[42:9]),
    .xb_wdata_valid (original_valid), .xb_wdata (original_wdata)
  );

  mutant u_mutant (
    .clk (clk), .rst (port_rst), .scan_en (scan_en),
    .host_request (host_request), .host_write (host_write), .host_payload (host_payload),
    .host_grant (mutant_outputs[3:0]),
    .beat_offer (beat_offer), .beat_last (beat_last), .beat_data (beat_data),
    .beat_take (mutant_outputs[7:4]),
    .queue_credit (queue_credit), .buffer_credit (buffer_credit),
    .xb_req_valid (mutant_outputs[8]), .xb_req (mutant_outputs[42:9]),
    .xb_wdata_valid (mutant_valid), .xb_wdata (mutant_wdata)
  );

  wire original_valid;
  wire mutant_valid;

  // the top's link station toward the channel
  wire         original_station_valid;
  wire [127:0] original_station_wdata;
  wire         mutant_station_valid;
  wire [127:0] mutant_station_wdata;

  station u_original_station (
    .clk (clk), .d ({original_valid, original_wdata}), .q ({original_station_valid, original_station_wdata})
  );

  station u_mutant_station (
    .clk (clk), .d ({mutant_valid, mutant_wdata}), .q ({mutant_station_valid, mutant_station_wdata})
  );

  // the channel's write buffer behind each, with the register-file pins brought out
  wire [4:0]   original_next_line;
  wire [127:0] original_line_data;
  wire         original_done;
  wire [5:0]   original_done_index;
  wire         original_wen_lo, original_wen_hi, original_ren_lo, original_ren_hi;
  wire [6:0]   original_waddr_lo, original_waddr_hi, original_raddr_lo, original_raddr_hi;
  wire [63:0]  original_rf_wdata_lo, original_rf_wdata_hi;
  wire [4:0]   mutant_next_line;
  wire [127:0] mutant_line_data;
  wire         mutant_done;
  wire [5:0]   mutant_done_index;
  wire         mutant_wen_lo, mutant_wen_hi, mutant_ren_lo, mutant_ren_hi;
  wire [6:0]   mutant_waddr_lo, mutant_waddr_hi, mutant_raddr_lo, mutant_raddr_hi;
  wire [63:0]  mutant_rf_wdata_lo, mutant_rf_wdata_hi;

  buffer u_original_buffer (
    .clk (clk), .rst (channel_rst), .scan_en (scan_en),
    .xb_wdata_valid (original_station_valid), .xb_wdata (original_station_wdata),
    .alloc (alloc), .alloc_entry (alloc_entry), .next_line_q (original_next_line),
    .line_read (line_read), .line_read_address (line_read_address), .line_read_data (original_line_data),
    .line_free (line_free), .line_free_index (line_free_index),
    .data_done (original_done), .data_done_index (original_done_index),
    .\u_wbuf_lo.clk (), .\u_wbuf_lo.wen (original_wen_lo), .\u_wbuf_lo.waddr (original_waddr_lo),
    .\u_wbuf_lo.wdata (original_rf_wdata_lo), .\u_wbuf_lo.ren (original_ren_lo),
    .\u_wbuf_lo.raddr (original_raddr_lo), .\u_wbuf_lo.rdata (rdata_lo),
    .\u_wbuf_hi.clk (), .\u_wbuf_hi.wen (original_wen_hi), .\u_wbuf_hi.waddr (original_waddr_hi),
    .\u_wbuf_hi.wdata (original_rf_wdata_hi), .\u_wbuf_hi.ren (original_ren_hi),
    .\u_wbuf_hi.raddr (original_raddr_hi), .\u_wbuf_hi.rdata (rdata_hi)
  );

  buffer u_mutant_buffer (
    .clk (clk), .rst (channel_rst), .scan_en (scan_en),
    .xb_wdata_valid (mutant_station_valid), .xb_wdata (mutant_station_wdata),
    .alloc (alloc), .alloc_entry (alloc_entry), .next_line_q (mutant_next_line),
    .line_read (line_read), .line_read_address (line_read_address), .line_read_data (mutant_line_data),
    .line_free (line_free), .line_free_index (line_free_index),
    .data_done (mutant_done), .data_done_index (mutant_done_index),
    .\u_wbuf_lo.clk (), .\u_wbuf_lo.wen (mutant_wen_lo), .\u_wbuf_lo.waddr (mutant_waddr_lo),
    .\u_wbuf_lo.wdata (mutant_rf_wdata_lo), .\u_wbuf_lo.ren (mutant_ren_lo),
    .\u_wbuf_lo.raddr (mutant_raddr_lo), .\u_wbuf_lo.rdata (rdata_lo),
    .\u_wbuf_hi.clk (), .\u_wbuf_hi.wen (mutant_wen_hi), .\u_wbuf_hi.waddr (mutant_waddr_hi),
    .\u_wbuf_hi.wdata (mutant_rf_wdata_hi), .\u_wbuf_hi.ren (mutant_ren_hi),
    .\u_wbuf_hi.raddr (mutant_raddr_hi), .\u_wbuf_hi.rdata (rdata_hi)
  );

  // power-up: both resets high for the first four rising edges
  reg       last_clk = 1'b0;
  reg [2:0] edges = 3'd0;
  wire      powered_up = (edges == 3'd4);

  always @($global_clock) begin
    last_clk <= clk;
    if (clk && !last_clk && !powered_up) edges <= edges + 3'd1;
  end

  always @(*) begin
    assume (!scan_en);
    if (!powered_up) assume (port_rst && channel_rst);
    if (powered_up) begin
      assert (mutant_outputs == original_outputs);
      assert (mutant_valid == original_valid);
      if (original_valid) assert (mutant_wdata == original_wdata);
      assert (mutant_next_line == original_next_line);
      assert (mutant_line_data == original_line_data);
      assert (mutant_done == original_done);
      assert (mutant_done_index == original_done_index);
      assert ({mutant_wen_lo, mutant_waddr_lo, mutant_ren_lo, mutant_raddr_lo}
              == {original_wen_lo, original_waddr_lo, original_ren_lo, original_raddr_lo});
      assert ({mutant_wen_hi, mutant_waddr_hi, mutant_ren_hi, mutant_raddr_hi}
              == {original_wen_hi, original_waddr_hi, original_ren_hi, original_raddr_hi});
      if (original_wen_lo) assert (mutant_rf_wdata_lo == original_rf_wdata_lo);
      if (original_wen_hi) assert (mutant_rf_wdata_hi == original_rf_wdata_hi);
    end
  end

endmodule
