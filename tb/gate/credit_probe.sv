`timescale 1ns/1ps

// Link probe of the credits run: each channel's link ports, read at the
// channel instances' own ports, drive the bench's link wires. It binds to
// dmc_tb, so that the bench itself reaches nothing inside the design.
module credit_probe (
  output wire [3:0] link_reset,
  output wire [3:0] link_arrive,
  output wire [3:0] link_write,
  output wire [3:0] link_queue_credit,
  output wire [3:0] link_line_credit,
  output wire [3:0] link_ready
);

  assign link_reset = {dmc_tb.dut.u_ch3.core_rst, dmc_tb.dut.u_ch2.core_rst, dmc_tb.dut.u_ch1.core_rst,
                       dmc_tb.dut.u_ch0.core_rst};
  assign link_arrive = {dmc_tb.dut.u_ch3.xb_req_valid, dmc_tb.dut.u_ch2.xb_req_valid,
                        dmc_tb.dut.u_ch1.xb_req_valid, dmc_tb.dut.u_ch0.xb_req_valid};
  assign link_write = {dmc_tb.dut.u_ch3.xb_req[31], dmc_tb.dut.u_ch2.xb_req[31], dmc_tb.dut.u_ch1.xb_req[31],
                       dmc_tb.dut.u_ch0.xb_req[31]};
  assign link_queue_credit = {dmc_tb.dut.u_ch3.xb_req_credit, dmc_tb.dut.u_ch2.xb_req_credit,
                              dmc_tb.dut.u_ch1.xb_req_credit, dmc_tb.dut.u_ch0.xb_req_credit};
  assign link_line_credit = {dmc_tb.dut.u_ch3.xb_wb_credit, dmc_tb.dut.u_ch2.xb_wb_credit,
                             dmc_tb.dut.u_ch1.xb_wb_credit, dmc_tb.dut.u_ch0.xb_wb_credit};
  assign link_ready = {dmc_tb.dut.u_ch3.xb_ready, dmc_tb.dut.u_ch2.xb_ready, dmc_tb.dut.u_ch1.xb_ready,
                       dmc_tb.dut.u_ch0.xb_ready};

endmodule

bind dmc_tb credit_probe probe_links (
  .link_reset        (link_reset),
  .link_arrive       (link_arrive),
  .link_write        (link_write),
  .link_queue_credit (link_queue_credit),
  .link_line_credit  (link_line_credit),
  .link_ready        (link_ready)
);
