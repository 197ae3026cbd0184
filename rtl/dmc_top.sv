module dmc_top (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  // the chains are stitched in the layout, so scan_in has no reader here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [14:0]  scan_out,
  output logic         host0_ready,
  output logic         host0_req_credit,
  input  logic         host0_req_valid,
  input  logic [63:0]  host0_req,
  input  logic         host0_wdata_valid,
  input  logic [127:0] host0_wdata,
  output logic         host0_rsp_valid,
  output logic [7:0]   host0_rsp_tag,
  output logic [1:0]   host0_rsp_beat,
  output logic [127:0] host0_rsp_data,
  output logic         host1_ready,
  output logic         host1_req_credit,
  input  logic         host1_req_valid,
  input  logic [63:0]  host1_req,
  input  logic         host1_wdata_valid,
  input  logic [127:0] host1_wdata,
  output logic         host1_rsp_valid,
  output logic [7:0]   host1_rsp_tag,
  output logic [1:0]   host1_rsp_beat,
  output logic [127:0] host1_rsp_data,
  output logic         host2_ready,
  output logic         host2_req_credit,
  input  logic         host2_req_valid,
  input  logic [63:0]  host2_req,
  input  logic         host2_wdata_valid,
  input  logic [127:0] host2_wdata,
  output logic         host2_rsp_valid,
  output logic [7:0]   host2_rsp_tag,
  output logic [1:0]   host2_rsp_beat,
  output logic [127:0] host2_rsp_data,
  output logic         host3_ready,
  output logic         host3_req_credit,
  input  logic         host3_req_valid,
  input  logic [63:0]  host3_req,
  input  logic         host3_wdata_valid,
  input  logic [127:0] host3_wdata,
  output logic         host3_rsp_valid,
  output logic [7:0]   host3_rsp_tag,
  output logic [1:0]   host3_rsp_beat,
  output logic [127:0] host3_rsp_data,
  output logic [1:0]   ch0_phy_phase,
  output logic         ch0_phy_cke,
  output logic         ch0_phy_cs_n,
  output logic         ch0_phy_ras_n,
  output logic         ch0_phy_cas_n,
  output logic         ch0_phy_we_n,
  output logic [1:0]   ch0_phy_ba,
  output logic [13:0]  ch0_phy_addr,
  output logic [127:0] ch0_phy_wrdata,
  output logic         ch0_phy_wrdata_en,
  output logic         ch0_phy_rddata_en,
  input  logic [127:0] ch0_phy_rddata,
  input  logic         ch0_phy_rddata_valid,
  output logic [1:0]   ch1_phy_phase,
  output logic         ch1_phy_cke,
  output logic         ch1_phy_cs_n,
  output logic         ch1_phy_ras_n,
  output logic         ch1_phy_cas_n,
  output logic         ch1_phy_we_n,
  output logic [1:0]   ch1_phy_ba,
  output logic [13:0]  ch1_phy_addr,
  output logic [127:0] ch1_phy_wrdata,
  output logic         ch1_phy_wrdata_en,
  output logic         ch1_phy_rddata_en,
  input  logic [127:0] ch1_phy_rddata,
  input  logic         ch1_phy_rddata_valid,
  output logic [1:0]   ch2_phy_phase,
  output logic         ch2_phy_cke,
  output logic         ch2_phy_cs_n,
  output logic         ch2_phy_ras_n,
  output logic         ch2_phy_cas_n,
  output logic         ch2_phy_we_n,
  output logic [1:0]   ch2_phy_ba,
  output logic [13:0]  ch2_phy_addr,
  output logic [127:0] ch2_phy_wrdata,
  output logic         ch2_phy_wrdata_en,
  output logic         ch2_phy_rddata_en,
  input  logic [127:0] ch2_phy_rddata,
  input  logic         ch2_phy_rddata_valid,
  output logic [1:0]   ch3_phy_phase,
  output logic         ch3_phy_cke,
  output logic         ch3_phy_cs_n,
  output logic         ch3_phy_ras_n,
  output logic         ch3_phy_cas_n,
  output logic         ch3_phy_we_n,
  output logic [1:0]   ch3_phy_ba,
  output logic [13:0]  ch3_phy_addr,
  output logic [127:0] ch3_phy_wrdata,
  output logic         ch3_phy_wrdata_en,
  output logic         ch3_phy_rddata_en,
  input  logic [127:0] ch3_phy_rddata,
  input  logic         ch3_phy_rddata_valid,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  output logic         ring_out_ready
);

  logic                   host_block;
  logic                   port_core_rst;
  logic                   channel_core_head;
  logic                   channel_cold_head;
  logic [3:0]             channel_core_rst;
  logic [3:0]             channel_cold_rst;
  logic [3:0]             reset_core_mid;
  logic [3:0]             reset_cold_mid;
  logic                   ring_hold;
  logic                   ring_rst_early;
  logic                   ring_rst_sync;
  logic                   port_ring_rst;
  logic                   channel_ring_rst;
  logic [3:0]             port_ready;
  logic                   port_in_valid;
  logic [47:0]            port_in_data;
  logic [4:0]             ring_valid;
  logic [4:0][47:0]       ring_data;

  // link signals, port side (port_) and channel side (channel_) of the stations
  logic [3:0]             port_req_valid;
  logic [3:0][33:0]       port_req;
  logic [3:0]             port_wdata_valid;
  logic [3:0][127:0]      port_wdata;
  logic [3:0]             port_rsp_credit;
  logic [3:0]             port_rsp_valid;
  logic [3:0][127:0]      port_rsp_data;
  logic [3:0][7:0]        port_rsp_tag;
  logic [3:0][1:0]        port_rsp_beat;
  logic [3:0][1:0]        port_rsp_port;
  logic [3:0]             port_req_credit;
  logic [3:0]             port_wb_credit;
  logic [3:0]             port_xb_ready;
  logic [3:0]             channel_req_valid;
  logic [3:0][33:0]       channel_req;
  logic [3:0]             channel_wdata_valid;
  logic [3:0][127:0]      channel_wdata;
  logic [3:0]             channel_rsp_credit;
  logic [3:0]             channel_rsp_valid;
  logic [3:0][127:0]      channel_rsp_data;
  logic [3:0][7:0]        channel_rsp_tag;
  logic [3:0][1:0]        channel_rsp_beat;
  logic [3:0][1:0]        channel_rsp_port;
  logic [3:0]             channel_req_credit;
  logic [3:0]             channel_wb_credit;
  logic [3:0]             channel_xb_ready;

  assign scan_out = 15'd0;

  // resets
  top_reset u_reset (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .host_block       (host_block),
    .port_core_rst    (port_core_rst),
    .channel_core_head (channel_core_head),
    .channel_cold_head (channel_cold_head),
    .ring_hold        (ring_hold),
    .ring_rst_early   (ring_rst_early),
    .ring_rst_sync    (ring_rst_sync),
    .port_ring_rst    (port_ring_rst),
    .channel_ring_rst (channel_ring_rst)
  );

  // host ready drops in the cycle of a core reset, ahead of the reset pipeline,
  // and stays low until the port's own reset has taken effect
  assign host0_ready = port_ready[0] && !host_block;
  assign host1_ready = port_ready[1] && !host_block;
  assign host2_ready = port_ready[2] && !host_block;
  assign host3_ready = port_ready[3] && !host_block;

  // ring input and return
  top_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_early (ring_rst_early),
    .ring_rst_sync  (ring_rst_sync),
    .port_ring_rst  (port_ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_ready (ring_out_ready),
    .port_in_valid  (port_in_valid),
    .port_in_data   (port_in_data),
    .return_valid   (ring_valid[4]),
    .return_data    (ring_data[4]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // one station each way on every link
  // Each channel's resets take two stages of their own, the first halfway
  // along the spine and the last beside the channel, so that one register
  // does not drive the reset across the strip.
  for (genvar c = 0; c < 4; c++) begin : g_link
    top_station #(.WIDTH(2)) u_reset_mid (
      .clk (core_clk),
      .d   ({channel_core_head, channel_cold_head}),
      .q   ({reset_core_mid[c], reset_cold_mid[c]})
    );

    top_station #(.WIDTH(2)) u_reset_last (
      .clk (core_clk),
      .d   ({reset_core_mid[c], reset_cold_mid[c]}),
      .q   ({channel_core_rst[c], channel_cold_rst[c]})
    );

    top_station #(.WIDTH(165)) u_to_channel (
      .clk (core_clk),
      .d   ({port_req_valid[c], port_req[c], port_wdata_valid[c], port_wdata[c], port_rsp_credit[c]}),
      .q   ({channel_req_valid[c], channel_req[c], channel_wdata_valid[c], channel_wdata[c], channel_rsp_credit[c]})
    );

    top_station #(.WIDTH(144)) u_to_port (
      .clk (core_clk),
      .d   ({channel_rsp_valid[c], channel_rsp_data[c], channel_rsp_tag[c], channel_rsp_beat[c], channel_rsp_port[c],
             channel_req_credit[c], channel_wb_credit[c], channel_xb_ready[c]}),
      .q   ({port_rsp_valid[c], port_rsp_data[c], port_rsp_tag[c], port_rsp_beat[c], port_rsp_port[c],
             port_req_credit[c], port_wb_credit[c], port_xb_ready[c]})
    );
  end

  // partition scan ports stay open until the chains are stitched in the layout
  /* verilator lint_off PINCONNECTEMPTY */

  // port partition
  dmc_port u_port (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst          (port_core_rst),
    .ring_rst          (port_ring_rst),
    .ring_hold         (ring_hold),
    .scan_en           (scan_en),
    .scan_in           (7'b0000000),
    .scan_out          (),
    .host0_ready       (port_ready[0]),
    .host0_req_credit  (host0_req_credit),
    .host0_req_valid   (host0_req_valid),
    .host0_req         (host0_req),
    .host0_wdata_valid (host0_wdata_valid),
    .host0_wdata       (host0_wdata),
    .host0_rsp_valid   (host0_rsp_valid),
    .host0_rsp_tag     (host0_rsp_tag),
    .host0_rsp_beat    (host0_rsp_beat),
    .host0_rsp_data    (host0_rsp_data),
    .host1_ready       (port_ready[1]),
    .host1_req_credit  (host1_req_credit),
    .host1_req_valid   (host1_req_valid),
    .host1_req         (host1_req),
    .host1_wdata_valid (host1_wdata_valid),
    .host1_wdata       (host1_wdata),
    .host1_rsp_valid   (host1_rsp_valid),
    .host1_rsp_tag     (host1_rsp_tag),
    .host1_rsp_beat    (host1_rsp_beat),
    .host1_rsp_data    (host1_rsp_data),
    .host2_ready       (port_ready[2]),
    .host2_req_credit  (host2_req_credit),
    .host2_req_valid   (host2_req_valid),
    .host2_req         (host2_req),
    .host2_wdata_valid (host2_wdata_valid),
    .host2_wdata       (host2_wdata),
    .host2_rsp_valid   (host2_rsp_valid),
    .host2_rsp_tag     (host2_rsp_tag),
    .host2_rsp_beat    (host2_rsp_beat),
    .host2_rsp_data    (host2_rsp_data),
    .host3_ready       (port_ready[3]),
    .host3_req_credit  (host3_req_credit),
    .host3_req_valid   (host3_req_valid),
    .host3_req         (host3_req),
    .host3_wdata_valid (host3_wdata_valid),
    .host3_wdata       (host3_wdata),
    .host3_rsp_valid   (host3_rsp_valid),
    .host3_rsp_tag     (host3_rsp_tag),
    .host3_rsp_beat    (host3_rsp_beat),
    .host3_rsp_data    (host3_rsp_data),
    .xb0_req_valid     (port_req_valid[0]),
    .xb0_req           (port_req[0]),
    .xb0_wdata_valid   (port_wdata_valid[0]),
    .xb0_wdata         (port_wdata[0]),
    .xb0_rsp_credit    (port_rsp_credit[0]),
    .xb0_rsp_valid     (port_rsp_valid[0]),
    .xb0_rsp_data      (port_rsp_data[0]),
    .xb0_rsp_tag       (port_rsp_tag[0]),
    .xb0_rsp_beat      (port_rsp_beat[0]),
    .xb0_rsp_port      (port_rsp_port[0]),
    .xb0_req_credit    (port_req_credit[0]),
    .xb0_wb_credit     (port_wb_credit[0]),
    .xb0_ready         (port_xb_ready[0]),
    .xb1_req_valid     (port_req_valid[1]),
    .xb1_req           (port_req[1]),
    .xb1_wdata_valid   (port_wdata_valid[1]),
    .xb1_wdata         (port_wdata[1]),
    .xb1_rsp_credit    (port_rsp_credit[1]),
    .xb1_rsp_valid     (port_rsp_valid[1]),
    .xb1_rsp_data      (port_rsp_data[1]),
    .xb1_rsp_tag       (port_rsp_tag[1]),
    .xb1_rsp_beat      (port_rsp_beat[1]),
    .xb1_rsp_port      (port_rsp_port[1]),
    .xb1_req_credit    (port_req_credit[1]),
    .xb1_wb_credit     (port_wb_credit[1]),
    .xb1_ready         (port_xb_ready[1]),
    .xb2_req_valid     (port_req_valid[2]),
    .xb2_req           (port_req[2]),
    .xb2_wdata_valid   (port_wdata_valid[2]),
    .xb2_wdata         (port_wdata[2]),
    .xb2_rsp_credit    (port_rsp_credit[2]),
    .xb2_rsp_valid     (port_rsp_valid[2]),
    .xb2_rsp_data      (port_rsp_data[2]),
    .xb2_rsp_tag       (port_rsp_tag[2]),
    .xb2_rsp_beat      (port_rsp_beat[2]),
    .xb2_rsp_port      (port_rsp_port[2]),
    .xb2_req_credit    (port_req_credit[2]),
    .xb2_wb_credit     (port_wb_credit[2]),
    .xb2_ready         (port_xb_ready[2]),
    .xb3_req_valid     (port_req_valid[3]),
    .xb3_req           (port_req[3]),
    .xb3_wdata_valid   (port_wdata_valid[3]),
    .xb3_wdata         (port_wdata[3]),
    .xb3_rsp_credit    (port_rsp_credit[3]),
    .xb3_rsp_valid     (port_rsp_valid[3]),
    .xb3_rsp_data      (port_rsp_data[3]),
    .xb3_rsp_tag       (port_rsp_tag[3]),
    .xb3_rsp_beat      (port_rsp_beat[3]),
    .xb3_rsp_port      (port_rsp_port[3]),
    .xb3_req_credit    (port_req_credit[3]),
    .xb3_wb_credit     (port_wb_credit[3]),
    .xb3_ready         (port_xb_ready[3]),
    .ring_in_valid     (port_in_valid),
    .ring_in_data      (port_in_data),
    .ring_out_valid    (ring_valid[0]),
    .ring_out_data     (ring_data[0])
  );

  // channel partitions
  dmc_channel u_ch0 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst         (channel_core_rst[0]),
    .cold_rst         (channel_cold_rst[0]),
    .ring_rst         (channel_ring_rst),
    .ring_hold        (ring_hold),
    .node_id          (3'd1),
    .scan_en          (scan_en),
    .scan_in          (3'b000),
    .scan_out         (),
    .xb_req_valid     (channel_req_valid[0]),
    .xb_req           (channel_req[0]),
    .xb_wdata_valid   (channel_wdata_valid[0]),
    .xb_wdata         (channel_wdata[0]),
    .xb_rsp_credit    (channel_rsp_credit[0]),
    .xb_rsp_valid     (channel_rsp_valid[0]),
    .xb_rsp_data      (channel_rsp_data[0]),
    .xb_rsp_tag       (channel_rsp_tag[0]),
    .xb_rsp_beat      (channel_rsp_beat[0]),
    .xb_rsp_port      (channel_rsp_port[0]),
    .xb_req_credit    (channel_req_credit[0]),
    .xb_wb_credit     (channel_wb_credit[0]),
    .xb_ready         (channel_xb_ready[0]),
    .ring_in_valid    (ring_valid[0]),
    .ring_in_data     (ring_data[0]),
    .ring_out_valid   (ring_valid[1]),
    .ring_out_data    (ring_data[1]),
    .phy_phase        (ch0_phy_phase),
    .phy_cke          (ch0_phy_cke),
    .phy_cs_n         (ch0_phy_cs_n),
    .phy_ras_n        (ch0_phy_ras_n),
    .phy_cas_n        (ch0_phy_cas_n),
    .phy_we_n         (ch0_phy_we_n),
    .phy_ba           (ch0_phy_ba),
    .phy_addr         (ch0_phy_addr),
    .phy_wrdata       (ch0_phy_wrdata),
    .phy_wrdata_en    (ch0_phy_wrdata_en),
    .phy_rddata_en    (ch0_phy_rddata_en),
    .phy_rddata       (ch0_phy_rddata),
    .phy_rddata_valid (ch0_phy_rddata_valid)
  );

  dmc_channel u_ch1 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst         (channel_core_rst[1]),
    .cold_rst         (channel_cold_rst[1]),
    .ring_rst         (channel_ring_rst),
    .ring_hold        (ring_hold),
    .node_id          (3'd2),
    .scan_en          (scan_en),
    .scan_in          (3'b000),
    .scan_out         (),
    .xb_req_valid     (channel_req_valid[1]),
    .xb_req           (channel_req[1]),
    .xb_wdata_valid   (channel_wdata_valid[1]),
    .xb_wdata         (channel_wdata[1]),
    .xb_rsp_credit    (channel_rsp_credit[1]),
    .xb_rsp_valid     (channel_rsp_valid[1]),
    .xb_rsp_data      (channel_rsp_data[1]),
    .xb_rsp_tag       (channel_rsp_tag[1]),
    .xb_rsp_beat      (channel_rsp_beat[1]),
    .xb_rsp_port      (channel_rsp_port[1]),
    .xb_req_credit    (channel_req_credit[1]),
    .xb_wb_credit     (channel_wb_credit[1]),
    .xb_ready         (channel_xb_ready[1]),
    .ring_in_valid    (ring_valid[1]),
    .ring_in_data     (ring_data[1]),
    .ring_out_valid   (ring_valid[2]),
    .ring_out_data    (ring_data[2]),
    .phy_phase        (ch1_phy_phase),
    .phy_cke          (ch1_phy_cke),
    .phy_cs_n         (ch1_phy_cs_n),
    .phy_ras_n        (ch1_phy_ras_n),
    .phy_cas_n        (ch1_phy_cas_n),
    .phy_we_n         (ch1_phy_we_n),
    .phy_ba           (ch1_phy_ba),
    .phy_addr         (ch1_phy_addr),
    .phy_wrdata       (ch1_phy_wrdata),
    .phy_wrdata_en    (ch1_phy_wrdata_en),
    .phy_rddata_en    (ch1_phy_rddata_en),
    .phy_rddata       (ch1_phy_rddata),
    .phy_rddata_valid (ch1_phy_rddata_valid)
  );

  dmc_channel u_ch2 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst         (channel_core_rst[2]),
    .cold_rst         (channel_cold_rst[2]),
    .ring_rst         (channel_ring_rst),
    .ring_hold        (ring_hold),
    .node_id          (3'd3),
    .scan_en          (scan_en),
    .scan_in          (3'b000),
    .scan_out         (),
    .xb_req_valid     (channel_req_valid[2]),
    .xb_req           (channel_req[2]),
    .xb_wdata_valid   (channel_wdata_valid[2]),
    .xb_wdata         (channel_wdata[2]),
    .xb_rsp_credit    (channel_rsp_credit[2]),
    .xb_rsp_valid     (channel_rsp_valid[2]),
    .xb_rsp_data      (channel_rsp_data[2]),
    .xb_rsp_tag       (channel_rsp_tag[2]),
    .xb_rsp_beat      (channel_rsp_beat[2]),
    .xb_rsp_port      (channel_rsp_port[2]),
    .xb_req_credit    (channel_req_credit[2]),
    .xb_wb_credit     (channel_wb_credit[2]),
    .xb_ready         (channel_xb_ready[2]),
    .ring_in_valid    (ring_valid[2]),
    .ring_in_data     (ring_data[2]),
    .ring_out_valid   (ring_valid[3]),
    .ring_out_data    (ring_data[3]),
    .phy_phase        (ch2_phy_phase),
    .phy_cke          (ch2_phy_cke),
    .phy_cs_n         (ch2_phy_cs_n),
    .phy_ras_n        (ch2_phy_ras_n),
    .phy_cas_n        (ch2_phy_cas_n),
    .phy_we_n         (ch2_phy_we_n),
    .phy_ba           (ch2_phy_ba),
    .phy_addr         (ch2_phy_addr),
    .phy_wrdata       (ch2_phy_wrdata),
    .phy_wrdata_en    (ch2_phy_wrdata_en),
    .phy_rddata_en    (ch2_phy_rddata_en),
    .phy_rddata       (ch2_phy_rddata),
    .phy_rddata_valid (ch2_phy_rddata_valid)
  );

  dmc_channel u_ch3 (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst         (channel_core_rst[3]),
    .cold_rst         (channel_cold_rst[3]),
    .ring_rst         (channel_ring_rst),
    .ring_hold        (ring_hold),
    .node_id          (3'd4),
    .scan_en          (scan_en),
    .scan_in          (3'b000),
    .scan_out         (),
    .xb_req_valid     (channel_req_valid[3]),
    .xb_req           (channel_req[3]),
    .xb_wdata_valid   (channel_wdata_valid[3]),
    .xb_wdata         (channel_wdata[3]),
    .xb_rsp_credit    (channel_rsp_credit[3]),
    .xb_rsp_valid     (channel_rsp_valid[3]),
    .xb_rsp_data      (channel_rsp_data[3]),
    .xb_rsp_tag       (channel_rsp_tag[3]),
    .xb_rsp_beat      (channel_rsp_beat[3]),
    .xb_rsp_port      (channel_rsp_port[3]),
    .xb_req_credit    (channel_req_credit[3]),
    .xb_wb_credit     (channel_wb_credit[3]),
    .xb_ready         (channel_xb_ready[3]),
    .ring_in_valid    (ring_valid[3]),
    .ring_in_data     (ring_data[3]),
    .ring_out_valid   (ring_valid[4]),
    .ring_out_data    (ring_data[4]),
    .phy_phase        (ch3_phy_phase),
    .phy_cke          (ch3_phy_cke),
    .phy_cs_n         (ch3_phy_cs_n),
    .phy_ras_n        (ch3_phy_ras_n),
    .phy_cas_n        (ch3_phy_cas_n),
    .phy_we_n         (ch3_phy_we_n),
    .phy_ba           (ch3_phy_ba),
    .phy_addr         (ch3_phy_addr),
    .phy_wrdata       (ch3_phy_wrdata),
    .phy_wrdata_en    (ch3_phy_wrdata_en),
    .phy_rddata_en    (ch3_phy_rddata_en),
    .phy_rddata       (ch3_phy_rddata),
    .phy_rddata_valid (ch3_phy_rddata_valid)
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
