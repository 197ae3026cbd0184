module chan_read_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         output_rst,
  input  logic         scan_en,

  input  logic         phy_rddata_valid,
  input  logic [127:0] phy_rddata,

  input  logic         reserve,
  output logic         space,
  input  logic [7:0]   payload_tag,
  input  logic [1:0]   payload_port,
  input  logic         read_issue,
  output logic         beats_expected,

  input  logic         xb_rsp_credit,
  output logic         xb_rsp_valid,
  output logic [127:0] xb_rsp_data,
  output logic [7:0]   xb_rsp_tag,
  output logic [1:0]   xb_rsp_beat,
  output logic [1:0]   xb_rsp_port
);

  logic         capture_valid_q;
  logic [127:0] capture_q;
  logic         capture_clk;
  logic [6:0]   expected_q;
  logic [1:0]   issue_q;
  logic         accept;
  logic [5:0]   write_pointer_q;
  logic [5:0]   read_pointer_q;
  logic [6:0]   held_q;
  logic         send;
  logic         sent_q;
  logic [5:0]   sent_pointer_q;
  logic [3:0]   credits_q;
  logic         credit_in_q;
  logic [4:0]   lines_used_q;
  logic [3:0]   reserve_pointer_q;
  logic         tag_pending_q;
  logic [3:0]   tag_line_q;
  logic [15:0][9:0] line_tag_q;
  logic [127:0] buffer_data;
  logic         response_clk;
  logic [9:0]   sent_tag;

  // PHY read register
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= phy_rddata_valid;
    end
  end

  dmc_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (phy_rddata_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= phy_rddata;
  end

  // expected beats
  // A beat that arrives while none is expected is dropped. A read is
  // outstanding from the edge after the one that puts its RD on the PHY, and a
  // beat captured at or before that edge came in ahead of it, so the read's four
  // beats are added two cycles after the RD.
  assign accept = capture_valid_q && (expected_q != 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q <= '0;
      expected_q <= '0;
    end else begin
      issue_q <= {issue_q[0], read_issue};
      expected_q <= expected_q + (issue_q[1] ? 7'd4 : 7'd0) - (accept ? 7'd1 : 7'd0);
    end
  end

  assign beats_expected = (issue_q != 2'b00) || (expected_q != 7'd0);

  // line reservation
  // Tag and port follow from the payload one cycle after the reservation.
  assign space = (lines_used_q != 5'd16);

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_used_q <= '0;
      reserve_pointer_q <= '0;
      tag_pending_q <= 1'b0;
    end else begin
      lines_used_q <= lines_used_q + (reserve ? 5'd1 : 5'd0) - ((send && (read_pointer_q[1:0] == 2'd3)) ? 5'd1 : 5'd0);
      if (reserve) begin
        reserve_pointer_q <= reserve_pointer_q + 4'd1;
      end
      tag_pending_q <= reserve;
    end
    if (reserve) begin
      tag_line_q <= reserve_pointer_q;
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_line
    logic       line_clk;
    logic [9:0] tag_r;

    dmc_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (tag_pending_q && (tag_line_q == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      tag_r <= {payload_port, payload_tag};
    end

    assign line_tag_q[k] = tag_r;
  end

  // beat buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in_q <= 1'b0;
    end else begin
      credit_in_q <= xb_rsp_credit;
    end
  end

  assign send = (held_q != 7'd0) && (credits_q != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      held_q <= '0;
      credits_q <= 4'd4;
      sent_q <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      if (send) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      held_q <= held_q + (accept ? 7'd1 : 7'd0) - (send ? 7'd1 : 7'd0);
      credits_q <= credits_q + (credit_in_q ? 4'd1 : 4'd0) - (send ? 4'd1 : 4'd0);
      sent_q <= send;
    end
    if (send) begin
      sent_pointer_q <= read_pointer_q;
    end
  end

  dmc_rf64x64 u_rbuf_lo (
    .clk   (clk),
    .wen   (accept),
    .waddr (write_pointer_q),
    .wdata (capture_q[63:0]),
    .ren   (send),
    .raddr (read_pointer_q),
    .rdata (buffer_data[63:0])
  );

  dmc_rf64x64 u_rbuf_hi (
    .clk   (clk),
    .wen   (accept),
    .waddr (write_pointer_q),
    .wdata (capture_q[127:64]),
    .ren   (send),
    .raddr (read_pointer_q),
    .rdata (buffer_data[127:64])
  );

  // response register
  assign sent_tag = line_tag_q[sent_pointer_q[5:2]];

  always_ff @(posedge clk) begin
    if (output_rst) begin
      xb_rsp_valid <= 1'b0;
    end else begin
      xb_rsp_valid <= sent_q;
    end
  end

  dmc_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (sent_q || rst),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    xb_rsp_data <= buffer_data;
    if (rst) begin
      xb_rsp_tag <= '0;
      xb_rsp_port <= '0;
      xb_rsp_beat <= '0;
    end else begin
      xb_rsp_tag <= sent_tag[7:0];
      xb_rsp_port <= sent_tag[9:8];
      xb_rsp_beat <= sent_pointer_q[1:0];
    end
  end

endmodule
