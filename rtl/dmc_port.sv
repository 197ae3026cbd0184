module dmc_port (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst,
  input  logic         ring_rst,
  input  logic         ring_hold,
  input  logic         scan_en,
  // the chains are stitched in the layout, so scan_in has no reader here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]   scan_out,
  output logic         host0_ready,
  output logic         host0_req_credit,
  input  logic         host0_req_valid,
  // reserved request bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  host0_req,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         host0_wdata_valid,
  input  logic [127:0] host0_wdata,
  output logic         host0_rsp_valid,
  output logic [7:0]   host0_rsp_tag,
  output logic [1:0]   host0_rsp_beat,
  output logic [127:0] host0_rsp_data,
  output logic         host1_ready,
  output logic         host1_req_credit,
  input  logic         host1_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  host1_req,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         host1_wdata_valid,
  input  logic [127:0] host1_wdata,
  output logic         host1_rsp_valid,
  output logic [7:0]   host1_rsp_tag,
  output logic [1:0]   host1_rsp_beat,
  output logic [127:0] host1_rsp_data,
  output logic         host2_ready,
  output logic         host2_req_credit,
  input  logic         host2_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  host2_req,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         host2_wdata_valid,
  input  logic [127:0] host2_wdata,
  output logic         host2_rsp_valid,
  output logic [7:0]   host2_rsp_tag,
  output logic [1:0]   host2_rsp_beat,
  output logic [127:0] host2_rsp_data,
  output logic         host3_ready,
  output logic         host3_req_credit,
  input  logic         host3_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  host3_req,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         host3_wdata_valid,
  input  logic [127:0] host3_wdata,
  output logic         host3_rsp_valid,
  output logic [7:0]   host3_rsp_tag,
  output logic [1:0]   host3_rsp_beat,
  output logic [127:0] host3_rsp_data,
  output logic         xb0_req_valid,
  output logic [33:0]  xb0_req,
  output logic         xb0_wdata_valid,
  output logic [127:0] xb0_wdata,
  output logic         xb0_rsp_credit,
  input  logic         xb0_rsp_valid,
  input  logic [127:0] xb0_rsp_data,
  input  logic [7:0]   xb0_rsp_tag,
  input  logic [1:0]   xb0_rsp_beat,
  input  logic [1:0]   xb0_rsp_port,
  input  logic         xb0_req_credit,
  input  logic         xb0_wb_credit,
  input  logic         xb0_ready,
  output logic         xb1_req_valid,
  output logic [33:0]  xb1_req,
  output logic         xb1_wdata_valid,
  output logic [127:0] xb1_wdata,
  output logic         xb1_rsp_credit,
  input  logic         xb1_rsp_valid,
  input  logic [127:0] xb1_rsp_data,
  input  logic [7:0]   xb1_rsp_tag,
  input  logic [1:0]   xb1_rsp_beat,
  input  logic [1:0]   xb1_rsp_port,
  input  logic         xb1_req_credit,
  input  logic         xb1_wb_credit,
  input  logic         xb1_ready,
  output logic         xb2_req_valid,
  output logic [33:0]  xb2_req,
  output logic         xb2_wdata_valid,
  output logic [127:0] xb2_wdata,
  output logic         xb2_rsp_credit,
  input  logic         xb2_rsp_valid,
  input  logic [127:0] xb2_rsp_data,
  input  logic [7:0]   xb2_rsp_tag,
  input  logic [1:0]   xb2_rsp_beat,
  input  logic [1:0]   xb2_rsp_port,
  input  logic         xb2_req_credit,
  input  logic         xb2_wb_credit,
  input  logic         xb2_ready,
  output logic         xb3_req_valid,
  output logic [33:0]  xb3_req,
  output logic         xb3_wdata_valid,
  output logic [127:0] xb3_wdata,
  output logic         xb3_rsp_credit,
  input  logic         xb3_rsp_valid,
  input  logic [127:0] xb3_rsp_data,
  input  logic [7:0]   xb3_rsp_tag,
  input  logic [1:0]   xb3_rsp_beat,
  input  logic [1:0]   xb3_rsp_port,
  input  logic         xb3_req_credit,
  input  logic         xb3_wb_credit,
  input  logic         xb3_ready,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  logic [3:0]             host_req_valid;
  logic [3:0][24:0]       host_req_line;
  logic [3:0][7:0]        host_req_tag;
  logic [3:0]             host_req_write;
  logic [3:0]             host_wdata_valid;
  logic [3:0][127:0]      host_wdata;
  logic [3:0]             host_req_credit;
  logic [3:0]             host_rsp_valid;
  logic [3:0][7:0]        host_rsp_tag;
  logic [3:0][1:0]        host_rsp_beat;
  logic [3:0][127:0]      host_rsp_data;
  logic [3:0]             xb_req_valid;
  logic [3:0][33:0]       xb_req;
  logic [3:0]             xb_wdata_valid;
  logic [3:0][127:0]      xb_wdata;
  logic [3:0]             xb_rsp_credit;
  logic [3:0]             xb_rsp_valid;
  logic [3:0][127:0]      xb_rsp_data;
  logic [3:0][7:0]        xb_rsp_tag;
  logic [3:0][1:0]        xb_rsp_beat;
  logic [3:0][1:0]        xb_rsp_port;
  logic [3:0]             xb_req_credit;
  logic [3:0]             xb_wb_credit;
  logic [3:0]             xb_ready;

  logic                   core_reset;
  logic                   enable;
  logic [4:0]             ch_shift;
  logic [3:0]             queue_credit;
  logic [3:0]             buffer_credit;
  logic [3:0]             channel_ready;
  logic                   ready;

  logic [3:0]             head_valid;
  logic [3:0][3:0]        head_channel;
  logic [3:0]             head_write;
  logic [3:0][31:0]       head_payload;
  logic [3:0]             head_pop;
  logic [3:0]             beat_valid;
  logic [3:0][3:0]        beat_channel;
  logic [3:0]             beat_last;
  logic [3:0][127:0]      beat_data;
  logic [3:0]             beat_pop;
  logic [3:0][3:0]        host_request;
  logic [3:0][3:0]        host_grant;
  logic [3:0][3:0]        beat_offer;
  logic [3:0][3:0]        beat_take;

  logic [3:0]             rsp_head_valid;
  logic [3:0][1:0]        rsp_head_port;
  logic [3:0][137:0]      rsp_head_beat;
  logic [3:0]             rsp_head_take;
  logic [3:0][3:0]        channel_request;
  logic [3:0][3:0]        channel_take;

  // host ports
  assign host_req_valid[0] = host0_req_valid;
  assign host_req_line[0] = host0_req[24:0];
  assign host_req_tag[0] = host0_req[39:32];
  assign host_req_write[0] = host0_req[40];
  assign host_wdata_valid[0] = host0_wdata_valid;
  assign host_wdata[0] = host0_wdata;
  assign host0_ready = ready;
  assign host0_req_credit = host_req_credit[0];
  assign host0_rsp_valid = host_rsp_valid[0];
  assign host0_rsp_tag = host_rsp_tag[0];
  assign host0_rsp_beat = host_rsp_beat[0];
  assign host0_rsp_data = host_rsp_data[0];

  assign host_req_valid[1] = host1_req_valid;
  assign host_req_line[1] = host1_req[24:0];
  assign host_req_tag[1] = host1_req[39:32];
  assign host_req_write[1] = host1_req[40];
  assign host_wdata_valid[1] = host1_wdata_valid;
  assign host_wdata[1] = host1_wdata;
  assign host1_ready = ready;
  assign host1_req_credit = host_req_credit[1];
  assign host1_rsp_valid = host_rsp_valid[1];
  assign host1_rsp_tag = host_rsp_tag[1];
  assign host1_rsp_beat = host_rsp_beat[1];
  assign host1_rsp_data = host_rsp_data[1];

  assign host_req_valid[2] = host2_req_valid;
  assign host_req_line[2] = host2_req[24:0];
  assign host_req_tag[2] = host2_req[39:32];
  assign host_req_write[2] = host2_req[40];
  assign host_wdata_valid[2] = host2_wdata_valid;
  assign host_wdata[2] = host2_wdata;
  assign host2_ready = ready;
  assign host2_req_credit = host_req_credit[2];
  assign host2_rsp_valid = host_rsp_valid[2];
  assign host2_rsp_tag = host_rsp_tag[2];
  assign host2_rsp_beat = host_rsp_beat[2];
  assign host2_rsp_data = host_rsp_data[2];

  assign host_req_valid[3] = host3_req_valid;
  assign host_req_line[3] = host3_req[24:0];
  assign host_req_tag[3] = host3_req[39:32];
  assign host_req_write[3] = host3_req[40];
  assign host_wdata_valid[3] = host3_wdata_valid;
  assign host_wdata[3] = host3_wdata;
  assign host3_ready = ready;
  assign host3_req_credit = host_req_credit[3];
  assign host3_rsp_valid = host_rsp_valid[3];
  assign host3_rsp_tag = host_rsp_tag[3];
  assign host3_rsp_beat = host_rsp_beat[3];
  assign host3_rsp_data = host_rsp_data[3];

  // channel links
  assign xb0_req_valid = xb_req_valid[0];
  assign xb0_req = xb_req[0];
  assign xb0_wdata_valid = xb_wdata_valid[0];
  assign xb0_wdata = xb_wdata[0];
  assign xb0_rsp_credit = xb_rsp_credit[0];
  assign xb_rsp_valid[0] = xb0_rsp_valid;
  assign xb_rsp_data[0] = xb0_rsp_data;
  assign xb_rsp_tag[0] = xb0_rsp_tag;
  assign xb_rsp_beat[0] = xb0_rsp_beat;
  assign xb_rsp_port[0] = xb0_rsp_port;
  assign xb_req_credit[0] = xb0_req_credit;
  assign xb_wb_credit[0] = xb0_wb_credit;
  assign xb_ready[0] = xb0_ready;

  assign xb1_req_valid = xb_req_valid[1];
  assign xb1_req = xb_req[1];
  assign xb1_wdata_valid = xb_wdata_valid[1];
  assign xb1_wdata = xb_wdata[1];
  assign xb1_rsp_credit = xb_rsp_credit[1];
  assign xb_rsp_valid[1] = xb1_rsp_valid;
  assign xb_rsp_data[1] = xb1_rsp_data;
  assign xb_rsp_tag[1] = xb1_rsp_tag;
  assign xb_rsp_beat[1] = xb1_rsp_beat;
  assign xb_rsp_port[1] = xb1_rsp_port;
  assign xb_req_credit[1] = xb1_req_credit;
  assign xb_wb_credit[1] = xb1_wb_credit;
  assign xb_ready[1] = xb1_ready;

  assign xb2_req_valid = xb_req_valid[2];
  assign xb2_req = xb_req[2];
  assign xb2_wdata_valid = xb_wdata_valid[2];
  assign xb2_wdata = xb_wdata[2];
  assign xb2_rsp_credit = xb_rsp_credit[2];
  assign xb_rsp_valid[2] = xb2_rsp_valid;
  assign xb_rsp_data[2] = xb2_rsp_data;
  assign xb_rsp_tag[2] = xb2_rsp_tag;
  assign xb_rsp_beat[2] = xb2_rsp_beat;
  assign xb_rsp_port[2] = xb2_rsp_port;
  assign xb_req_credit[2] = xb2_req_credit;
  assign xb_wb_credit[2] = xb2_wb_credit;
  assign xb_ready[2] = xb2_ready;

  assign xb3_req_valid = xb_req_valid[3];
  assign xb3_req = xb_req[3];
  assign xb3_wdata_valid = xb_wdata_valid[3];
  assign xb3_wdata = xb_wdata[3];
  assign xb3_rsp_credit = xb_rsp_credit[3];
  assign xb_rsp_valid[3] = xb3_rsp_valid;
  assign xb_rsp_data[3] = xb3_rsp_data;
  assign xb_rsp_tag[3] = xb3_rsp_tag;
  assign xb_rsp_beat[3] = xb3_rsp_beat;
  assign xb_rsp_port[3] = xb3_rsp_port;
  assign xb_req_credit[3] = xb3_req_credit;
  assign xb_wb_credit[3] = xb3_wb_credit;
  assign xb_ready[3] = xb3_ready;

  // scan chains are stitched in the layout
  assign scan_out = 7'b0000000;

  // local copy of the core reset, so its tree starts at a register
  always_ff @(posedge core_clk) begin
    core_reset <= core_rst;
  end

  // ring node 0 and its registers
  port_config u_config (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_reset),
    .ring_hold      (ring_hold),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .enable         (enable),
    .ch_shift       (ch_shift)
  );

  // credit and ready input registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      queue_credit <= 4'b0000;
      buffer_credit <= 4'b0000;
      channel_ready <= 4'b0000;
    end else begin
      queue_credit <= xb_req_credit;
      buffer_credit <= xb_wb_credit;
      channel_ready <= xb_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= enable && (channel_ready == 4'b1111);
    end
  end

  // request side
  for (genvar h = 0; h < 4; h++) begin : g_ingress
    port_host_ingress u_ingress (
      .clk              (core_clk),
      .rst              (core_reset),
      .scan_en          (scan_en),
      .ready            (ready),
      .ch_shift         (ch_shift),
      .host_req_valid   (host_req_valid[h]),
      .host_req_line    (host_req_line[h]),
      .host_req_tag     (host_req_tag[h]),
      .host_req_write   (host_req_write[h]),
      .host_wdata_valid (host_wdata_valid[h]),
      .host_wdata       (host_wdata[h]),
      .host_req_credit  (host_req_credit[h]),
      .head_valid       (head_valid[h]),
      .head_channel     (head_channel[h]),
      .head_write       (head_write[h]),
      .head_payload     (head_payload[h]),
      .head_pop         (head_pop[h]),
      .beat_valid       (beat_valid[h]),
      .beat_channel     (beat_channel[h]),
      .beat_last        (beat_last[h]),
      .beat_data        (beat_data[h]),
      .beat_pop         (beat_pop[h])
    );
  end

  // crossbar toward the channels
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int h = 0; h < 4; h++) begin
        host_request[c][h] = head_valid[h] && head_channel[h][c];
        beat_offer[c][h] = beat_valid[h] && beat_channel[h][c];
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      head_pop[h] = 1'b0;
      beat_pop[h] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        head_pop[h] = head_pop[h] || host_grant[c][h];
        beat_pop[h] = beat_pop[h] || beat_take[c][h];
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_egress
    port_channel_egress u_egress (
      .clk            (core_clk),
      .rst            (core_reset),
      .scan_en        (scan_en),
      .host_request   (host_request[c]),
      .host_write     (head_write),
      .host_payload   (head_payload),
      .host_grant     (host_grant[c]),
      .beat_offer     (beat_offer[c]),
      .beat_last      (beat_last),
      .beat_data      (beat_data),
      .beat_take      (beat_take[c]),
      .queue_credit   (queue_credit[c]),
      .buffer_credit  (buffer_credit[c]),
      .xb_req_valid   (xb_req_valid[c]),
      .xb_req         (xb_req[c]),
      .xb_wdata_valid (xb_wdata_valid[c]),
      .xb_wdata       (xb_wdata[c])
    );
  end

  // response side
  for (genvar c = 0; c < 4; c++) begin : g_response
    port_response_buffer u_buffer (
      .clk           (core_clk),
      .rst           (core_reset),
      .scan_en       (scan_en),
      .xb_rsp_valid  (xb_rsp_valid[c]),
      .xb_rsp_data   (xb_rsp_data[c]),
      .xb_rsp_tag    (xb_rsp_tag[c]),
      .xb_rsp_beat   (xb_rsp_beat[c]),
      .xb_rsp_port   (xb_rsp_port[c]),
      .xb_rsp_credit (xb_rsp_credit[c]),
      .head_valid    (rsp_head_valid[c]),
      .head_port     (rsp_head_port[c]),
      .head_beat     (rsp_head_beat[c]),
      .head_take     (rsp_head_take[c])
    );
  end

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      for (int c = 0; c < 4; c++) begin
        channel_request[h][c] = rsp_head_valid[c] && (rsp_head_port[c] == 2'(h));
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rsp_head_take[c] = 1'b0;
      for (int h = 0; h < 4; h++) begin
        rsp_head_take[c] = rsp_head_take[c] || channel_take[h][c];
      end
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_host_response
    port_host_response u_response (
      .clk             (core_clk),
      .rst             (core_reset),
      .channel_request (channel_request[h]),
      .channel_beat    (rsp_head_beat),
      .channel_take    (channel_take[h]),
      .host_rsp_valid  (host_rsp_valid[h]),
      .host_rsp_tag    (host_rsp_tag[h]),
      .host_rsp_beat   (host_rsp_beat[h]),
      .host_rsp_data   (host_rsp_data[h])
    );
  end

endmodule
