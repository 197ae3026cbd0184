module miter (
  input wire         clk,
  input wire         rst,
  input wire         output_rst,
  input wire         scan_en,
  input wire         phy_rddata_valid,
  input wire [127:0] phy_rddata,
  input wire         reserve,
  input wire [7:0]   payload_tag,
  input wire [1:0]   payload_port,
  input wire         read_issue,
  input wire         xb_rsp_credit,
  input wire [63:0]  rdata_lo,
  input wire [63:0]  rdata_hi
);

  wire [4:0]   lines_used;
  wire [14:0]  original_outputs;
  wire [14:0]  mutant_outputs;
  wire [127:0] original_data;
  wire [127:0] mutant_data;
  wire [1:0]   original_wen;
  wire [1:0]   mutant_wen;
  wire [1:0]   original_ren;
  wire [1:0]   mutant_ren;
  wire [23:0]  original_addresses;
  wire [23:0]  mutant_addresses;
  wire [127:0] original_wdata;
  wire [127:0] mutant_wdata;

  original u_original (
    .clk (clk), .rst (rst), .output_rst (output_rst), .scan_en (scan_en),
    .phy_rddata_valid (phy_rddata_valid), .phy_rddata (phy_rddata),
    .reserve (reserve), .space (original_outputs[0]),
    .payload_tag (payload_tag), .payload_port (payload_port),
    .read_issue (read_issue), .beats_expected (original_outputs[1]),
    .xb_rsp_credit (xb_rsp_credit), .xb_rsp_valid (original_outputs[2]),
    .xb_rsp_data (original_data), .xb_rsp_tag (original_outputs[10:3]),
    .xb_rsp_beat (original_outputs[12:11]), .xb_rsp_port (original_outputs[14:13]),
    .lines_used_q (lines_used),
    .\u_rbuf_lo.clk (), .\u_rbuf_lo.wen (original_wen[0]), .\u_rbuf_lo.waddr (original_addresses[5:0]),
    .\u_rbuf_lo.wdata (original_wdata[63:0]), .\u_rbuf_lo.ren (original_ren[0]),
    .\u_rbuf_lo.raddr (original_addresses[11:6]), .\u_rbuf_lo.rdata (rdata_lo),
    .\u_rbuf_hi.clk (), .\u_rbuf_hi.wen (original_wen[1]), .\u_rbuf_hi.waddr (original_addresses[17:12]),
    .\u_rbuf_hi.wdata (original_wdata[127:64]), .\u_rbuf_hi.ren (original_ren[1]),
    .\u_rbuf_hi.raddr (original_addresses[23:18]), .\u_rbuf_hi.rdata (rdata_hi)
  );

  mutant u_mutant (
    .clk (clk), .rst (rst), .output_rst (output_rst), .scan_en (scan_en),
    .phy_rddata_valid (phy_rddata_valid), .phy_rddata (phy_rddata),
    .reserve (reserve), .space (mutant_outputs[0]),
    .payload_tag (payload_tag), .payload_port (payload_port),
    .read_issue (read_issue), .beats_expected (mutant_outputs[1]),
    .xb_rsp_credit (xb_rsp_credit), .xb_rsp_valid (mutant_outputs[2]),
    .xb_rsp_data (mutant_data), .xb_rsp_tag (mutant_outputs[10:3]),
    .xb_rsp_beat (mutant_outputs[12:11]), .xb_rsp_port (mutant_outputs[14:13]),
    .\u_rbuf_lo.clk (), .\u_rbuf_lo.wen (mutant_wen[0]), .\u_rbuf_lo.waddr (mutant_addresses[5:0]),
    .\u_rbuf_lo.wdata (mutant_wdata[63:0]), .\u_rbuf_lo.ren (mutant_ren[0]),
    .\u_rbuf_lo.raddr (mutant_addresses[11:6]), .\u_rbuf_lo.rdata (rdata_lo),
    .\u_rbuf_hi.clk (), .\u_rbuf_hi.wen (mutant_wen[1]), .\u_rbuf_hi.waddr (mutant_addresses[17:12]),
    .\u_rbuf_hi.wdata (mutant_wdata[127:64]), .\u_rbuf_hi.ren (mutant_ren[1]),
    .\u_rbuf_hi.raddr (mutant_addresses[23:18]), .\u_rbuf_hi.rdata (rdata_hi)
  );

  reg [2:0] edges = 3'd0;
  wire      powered_up = (edges == 3'd4);

  always @(posedge clk) if (!powered_up) edges <= edges + 3'd1;

  always @(*) begin
    // power-up reset
    if (!powered_up) assume (rst && output_rst);
    // lemma fill: the design never has 16 lines in use
`ifdef FULL_AT_17
    assume (lines_used <= 5'd16);
`else
    assume (lines_used < 5'd16);
`endif
    if (powered_up) begin
      assert (mutant_outputs == original_outputs);
      assert (mutant_data == original_data);
      assert (mutant_wen == original_wen);
      assert (mutant_ren == original_ren);
      assert (mutant_addresses == original_addresses);
      if (original_wen != 2'b00) assert (mutant_wdata == original_wdata);
    end
  end

endmodule
