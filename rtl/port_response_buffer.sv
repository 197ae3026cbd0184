module port_response_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         xb_rsp_valid,
  input  logic [127:0] xb_rsp_data,
  input  logic [7:0]   xb_rsp_tag,
  input  logic [1:0]   xb_rsp_beat,
  input  logic [1:0]   xb_rsp_port,
  output logic         xb_rsp_credit,
  output logic         head_valid,
  output logic [1:0]   head_port,
  output logic [137:0] head_beat,
  input  logic         head_take
);

  // One line per channel. A channel delivers at most one beat per DRAM clock
  // and the credit loop through the stations is about eight cycles, so one
  // line of credit keeps every channel at full rate. Deeper buffers do not fit
  // the cell budget of the partition.
  localparam int DEPTH = 4;

  logic [137:0] stored_beat;

  // response buffer
  // The link inputs are written straight into the free slot, so each slot is
  // the response input register and a beat into an empty buffer is at the head
  // one edge later. The host port of each beat is also kept in a small queue
  // whose head is a register, for the host arbiters.
  port_control_queue #(.WIDTH(2), .DEPTH(DEPTH)) u_port_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (xb_rsp_valid),
    .push_data  (xb_rsp_port),
    .pop        (head_take),
    .head_valid (head_valid),
    .head_data  (head_port)
  );

  // the control queue gives the fill level, so the buffer's own empty flag has no reader
  /* verilator lint_off PINCONNECTEMPTY */
  port_fifo #(.WIDTH(138), .DEPTH(DEPTH)) u_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (xb_rsp_valid),
    .push       (xb_rsp_valid),
    .write_data ({xb_rsp_tag, xb_rsp_beat, xb_rsp_data}),
    .pop        (head_take),
    .head_data  (stored_beat),
    .empty      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign head_beat = stored_beat;

  // one credit back for every beat that leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      xb_rsp_credit <= 1'b0;
    end else begin
      xb_rsp_credit <= head_take;
    end
  end

endmodule
