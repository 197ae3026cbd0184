`timescale 1ns/1ps

// Stands in for the routed channel, which the fault run renames to
// dmc_channel_routed. Requests into u_ch2 (node 3) pass two extra registers
// and responses out of u_ch1 (node 2) three, so that both exceed their bounds.
module dmc_channel (
  input  wire         cold_rst,
  input  wire         core_clk,
  input  wire         core_rst,
  output wire         phy_cas_n,
  output wire         phy_cke,
  output wire         phy_cs_n,
  output wire         phy_ras_n,
  output wire         phy_rddata_en,
  input  wire         phy_rddata_valid,
  output wire         phy_we_n,
  output wire         phy_wrdata_en,
  input  wire         ring_clk,
  input  wire         ring_hold,
  input  wire         ring_in_valid,
  output wire         ring_out_valid,
  input  wire         ring_rst,
  input  wire         scan_en,
  output wire         xb_ready,
  output wire         xb_req_credit,
  input  wire         xb_req_valid,
  input  wire         xb_rsp_credit,
  output wire         xb_rsp_valid,
  output wire         xb_wb_credit,
  input  wire         xb_wdata_valid,
  input  wire [2:0]   node_id,
  output wire [13:0]  phy_addr,
  output wire [1:0]   phy_ba,
  output wire [1:0]   phy_phase,
  input  wire [127:0] phy_rddata,
  output wire [127:0] phy_wrdata,
  input  wire [47:0]  ring_in_data,
  output wire [47:0]  ring_out_data,
  input  wire [2:0]   scan_in,
  output wire [2:0]   scan_out,
  input  wire [33:0]  xb_req,
  output wire [1:0]   xb_rsp_beat,
  output wire [127:0] xb_rsp_data,
  output wire [1:0]   xb_rsp_port,
  output wire [7:0]   xb_rsp_tag,
  input  wire [127:0] xb_wdata
);

  wire late_request = node_id == 3'd3;
  wire late_response = node_id == 3'd2;

  // request side
  logic [34:0] request_stage [2];
  wire  [34:0] request;

  // Every stage changes 20 ps after the edge, as the flop models do, so that
  // the channel's flops behind their clock buffers sample the old value.
  always @(posedge core_clk) begin
    request_stage[0] <= #0.02 {xb_req_valid, xb_req};
    request_stage[1] <= #0.02 request_stage[0];
  end

  assign request = late_request ? request_stage[1] : {xb_req_valid, xb_req};

  // response side
  wire         routed_rsp_valid;
  wire [1:0]   routed_rsp_beat;
  wire [127:0] routed_rsp_data;
  wire [1:0]   routed_rsp_port;
  wire [7:0]   routed_rsp_tag;
  wire [140:0] response = {routed_rsp_valid, routed_rsp_beat, routed_rsp_data, routed_rsp_port,
                           routed_rsp_tag};
  logic [140:0] response_stage [3];

  always @(posedge core_clk) begin
    response_stage[0] <= #0.02 response;
    response_stage[1] <= #0.02 response_stage[0];
    response_stage[2] <= #0.02 response_stage[1];
  end

  assign {xb_rsp_valid, xb_rsp_beat, xb_rsp_data, xb_rsp_port, xb_rsp_tag} =
      late_response ? response_stage[2] : response;

  dmc_channel_routed routed (
    .cold_rst         (cold_rst),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .phy_cas_n        (phy_cas_n),
    .phy_cke          (phy_cke),
    .phy_cs_n         (phy_cs_n),
    .phy_ras_n        (phy_ras_n),
    .phy_rddata_en    (phy_rddata_en),
    .phy_rddata_valid (phy_rddata_valid),
    .phy_we_n         (phy_we_n),
    .phy_wrdata_en    (phy_wrdata_en),
    .ring_clk         (ring_clk),
    .ring_hold        (ring_hold),
    .ring_in_valid    (ring_in_valid),
    .ring_out_valid   (ring_out_valid),
    .ring_rst         (ring_rst),
    .scan_en          (scan_en),
    .xb_ready         (xb_ready),
    .xb_req_credit    (xb_req_credit),
    .xb_req_valid     (request[34]),
    .xb_rsp_credit    (xb_rsp_credit),
    .xb_rsp_valid     (routed_rsp_valid),
    .xb_wb_credit     (xb_wb_credit),
    .xb_wdata_valid   (xb_wdata_valid),
    .node_id          (node_id),
    .phy_addr         (phy_addr),
    .phy_ba           (phy_ba),
    .phy_phase        (phy_phase),
    .phy_rddata       (phy_rddata),
    .phy_wrdata       (phy_wrdata),
    .ring_in_data     (ring_in_data),
    .ring_out_data    (ring_out_data),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .xb_req           (request[33:0]),
    .xb_rsp_beat      (routed_rsp_beat),
    .xb_rsp_data      (routed_rsp_data),
    .xb_rsp_port      (routed_rsp_port),
    .xb_rsp_tag       (routed_rsp_tag),
    .xb_wdata         (xb_wdata)
  );

endmodule
